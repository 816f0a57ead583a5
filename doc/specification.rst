Specification of rv40_recon
===========================

``rv40_recon`` is the RealVideo 9/10 (RV40) reconstruction unit of an HD video decoder. It takes the macroblocks (MBs) that the decoder's entropy unit has parsed, rebuilds 4:2:0 pictures of up to 1280x720 from their residuals and predictions, filters them with the RV40 loop filter, and sends the final pixels out in tiles. It is built in IHP SG13G2 for a 133 MHz core clock, with 52,652 standard cells after synthesis in releases 1.3 and 1.4 against an estimate of about 32,000 (see Cell count) and 14 single-port SRAMs. You find the ports, stream formats and registers in the interface document (:doc:`interface`).

Macroblock pipeline
-------------------

A 720p30 stream is 3,600 MBs a picture, which leaves 1,231 core cycles for each MB. The block is designed for at most 800 cycles an MB in the worst case, a bidirectional MB with a vector for each 8x8 quadrant in both directions, every vector at a quarter-pel position in x and y, and every block coded. Three stages work on three MBs at once:

============  ==========================================================================  ====================================================
stage         work on MB n                                                                units
============  ==========================================================================  ====================================================
syntax        receive MB n+1, build its record, write its coefficients to a bank          ``syntax_input``
reconstruct   dequantize and transform MB n, predict it, add, clip, write an MB buffer    ``inverse_transform``, ``interpolator``, ``intra_predictor``, ``reconstruct``
deblock       filter MB n-1 in the other MB buffer, send its tile                         ``deblocking_filter``, ``pixel_output``
============  ==========================================================================  ====================================================

The reference input fills the reference store with the windows of later MBs while the interpolator reads the current MB's windows. The sequencer (``mb_sequencer``) runs the three stages in lockstep steps. A step starts when every active stage of the previous step is done, so the step length is that of the slowest stage. Each stage is designed to finish the worst-case MB in at most 760 cycles, which leaves 40 cycles for the step overhead and the per-row flush passes. The top level builds the interpolator with 4 luma lanes (``INTERP_LANES = 4``), because the reference store's single read port bounds its cycle count at every width from 4 to 8. The workload run of the top-level testbench measures the sustained cycles an MB (:doc:`verification`).

Each MB's record (type, QP, coded-block bits, modes and vectors) is built by the syntax stage and moves with its MB: the sequencer copies it into the reconstruction record and then into the deblocking record at step boundaries, so three records are live and none is overwritten while its stage holds it. The deblocking filter keeps the record of its left neighbor, and the line buffers keep the records of the MB row above.

Steps and passes
~~~~~~~~~~~~~~~~

The deblocking stage works in passes over a grid of ``(W+1) x (H+1)`` positions in raster order, one pass a step. Pass ``(x, y)`` with ``x < W`` and ``y < H`` is a normal pass on MB ``(x, y)``. Pass ``(W, y)`` is a right flush, passes ``(x, H)`` are the bottom flush, and ``(W, H)`` is the corner. Each pass sends tile ``(x, y)`` of the pixel stream. In a step whose pass is a flush, the syntax and reconstruction stages are idle. In the first two steps of a picture the deblocking stage is idle, and the syntax stage is idle once every MB has been received.

=======================  ==================================================================
signal                   meaning
=======================  ==================================================================
``picture_start``        one-cycle pulse before the first step of a picture
``picture_active``       high from ``picture_start`` until the picture's last beat has left
``step_start``           one-cycle pulse that starts a step, after which the descriptors below hold until the next
``syn_active``           the syntax stage receives an MB in this step
``syn_bank``             coefficient bank that the syntax stage writes
``rec_active``           the reconstruction stage works on ``rec_record``'s MB
``rec_coef_bank``        coefficient bank of that MB (the other bank from ``syn_bank``)
``rec_mb_buffer``        MB buffer that the reconstruction stage writes
``dbk_active``           the deblocking stage runs a pass
``dbk_kind``             0 normal, 1 right flush, 2 bottom flush, 3 corner
``dbk_x``, ``dbk_y``     pass position
``dbk_mb_buffer``        MB buffer of the normal pass's MB (the other buffer from ``rec_mb_buffer``)
``syn_done``             level, held until the next ``step_start``: the MB is received and ``syn_record`` is valid
``rec_done``             level: every block of the MB is in the MB buffer and its bottom row in the above-row buffers
``dbk_done``             level: every beat of the pass's tile has been taken by the pixel output
=======================  ==================================================================

A stage that is not active in a step raises its done signal in the step's first cycles. The sequencer fills ``mb_x`` and ``mb_y`` of each record.

Reconstruction stage
~~~~~~~~~~~~~~~~~~~~

Within the reconstruction stage the units pass 4x4 blocks with valid and ready handshakes. A block's pixel ``(r, c)`` is at index ``4r+c`` of its bus.

- ``inverse_transform`` delivers exactly 24 residual blocks an MB, blocks 0 to 23 in order, each pixel a signed 9-bit value. A block with no coefficients, and every block of a skip MB, is all zero. The residual is clamped to -256 to 255, which changes no result, since the prediction lies in 0 to 255 and the sum is clipped to that range.
- ``interpolator`` writes the whole MB's prediction into the MB buffer (through ``reconstruct``) and then raises ``interp_done``. For intra MBs it raises ``interp_done`` at once.
- ``reconstruct`` reads the above-row context at the start of the MB and hands it with the left context to ``intra_predictor``. For an intra MB it passes each residual block to the intra predictor and writes the reconstructed block that comes back. For an inter MB it waits for ``interp_done``, then reads each block's prediction, adds the residual, clips and writes it back. Last it writes the MB's unfiltered bottom rows to the above-row buffers and keeps its right columns as the next MB's left context.
- ``intra_predictor`` predicts one 4x4 block a cycle, adds the residual and clips. The reconstructed pixels of one block reach the next block's prediction within 3 cycles.

The left context exists for ``x > 0``, the above context for ``y > 0``, the above-left for both, and the above-right MB for ``y > 0`` and ``x < W-1``. Rules for unavailable neighbors are in the intra prediction section.

Memories
--------

All memories are single-port IHP macros behind the wrappers ``sram_256x64``, ``sram_256x32`` and ``sram_64x64``. The wrappers tie the BIST pins inactive and A_DLY to 1. The bit mask is a port of ``sram_64x64`` and ``sram_256x64`` with one bit a pixel (``pixel_mask``, 8 bits, release 1.3): the wrapper joins bit n to the 8 mask pins of byte n beside the pin edge, since a write changes whole pixels only. The MB buffers take it from the unit that writes them (``mbr_wmask``, ``mbd_wmask``), the six line banks from the deblocking filter's mask registers ``line_wmask``, one for each pair of banks (release 1.1, a pair each in 1.3), and the other 256x64 instances tie it high. ``sram_256x32`` ties it high. A read's data appears after the clock edge that samples the address, about 5.2 ns later at the slow corner, and is captured in a register with no logic ahead of it. So a read issued by a unit's registers in cycle t is usable from cycle t+2 on. The address, data and enables of every macro come from registers, through at most a two-way select by a bank or buffer number that is static during a step.

====================================  ===============================  =====================================================================
instances                             macro                            content
====================================  ===============================  =====================================================================
``u_coef_bank0``, ``u_coef_bank1``    RM_IHPSG13_1P_256x32_c2_bm_bist  coefficients of one MB each, alternating between syntax and transform
``u_ref_bank0``, ``u_ref_bank1``      RM_IHPSG13_1P_256x64_c2_bm_bist  the 512-word reference store
``u_above_luma``                      RM_IHPSG13_1P_256x64_c2_bm_bist  unfiltered bottom luma row of the MB row above
``u_above_chroma``                    RM_IHPSG13_1P_256x64_c2_bm_bist  unfiltered bottom Cb and Cr rows of the MB row above
``u_mb_buffer0``, ``u_mb_buffer1``    RM_IHPSG13_1P_64x64_c2_bm_bist   one MB each, alternating between reconstruction and deblocking
``u_line_bank0`` to ``u_line_bank5``  RM_IHPSG13_1P_256x64_c2_bm_bist  bottom rows and records of the MB row above, and the left MB's columns, for the filter
====================================  ===============================  =====================================================================

Coefficient banks
~~~~~~~~~~~~~~~~~

Block ``b`` (0 to 24) occupies words ``8b`` to ``8b+7``, so an MB uses 200 words. Word ``8b+k`` holds coefficients ``2k`` in bits 15:0 and ``2k+1`` in bits 31:16, in raster order within the block. Words of uncoded blocks are not written, and the transform does not read them.

Reference store
~~~~~~~~~~~~~~~

The two reference banks form one 512-word circular store. Word ``p`` (0 to 511) is in bank ``p[8]`` at address ``p[7:0]``. The reference input writes beats in stream order at its write pointer, and the interpolator reads each MB's windows in the order in which they arrive, starting where the previous MB's windows ended. Pointers count words modulo 1024, so that a full store and an empty one differ.

- The reference input keeps the write pointer and a four-entry list of MB ends (the pointer after each MB's tlast beat).
- The interpolator reads a word only once the write pointer has passed it, and after each window moves its release pointer past it.
- The reference input stops (``ref_tready`` low) while the write pointer is 512 words ahead of the release pointer, while the MB-end list is full, and for a beat whose bank the interpolator reads in the same cycle.
- The interpolator knows each MB's window count from its type (0, 144 or 288 words). If the MB's end in the list differs from that count, it raises ``ref_error`` and moves its read pointer to the listed end, so one faulty MB does not shift the windows of the next.

The worst-case MB needs 288 words, so the next MB's first windows can arrive while the current MB is read, and the rest follow as words are released.

Above-row buffers
~~~~~~~~~~~~~~~~~

``u_above_luma`` word ``2x+k`` holds pixels ``8k`` to ``8k+7`` of luma row 15 of MB ``x`` of the row above (160 words). ``u_above_chroma`` word ``x`` holds Cb row 7 and word ``80+x`` holds Cr row 7 of MB ``x`` (160 words). Both hold pixels before deblocking. The reconstruction stage reads MB ``x``'s above row and the first four pixels of MB ``x+1``'s above row at the start of MB ``x``, and writes MB ``x``'s own bottom rows at its end. The above-left pixels of MB ``x+1`` are the last pixels of MB ``x``'s above row, which the stage keeps in registers before it overwrites them.

MB buffers
~~~~~~~~~~

==========  ===========================================
words       content
==========  ===========================================
0 to 31     luma row ``r`` in words ``2r`` (pixels 0 to 7) and ``2r+1`` (pixels 8 to 15)
32 to 39    Cb row ``r`` in word ``32+r``
40 to 47    Cr row ``r`` in word ``40+r``
48 to 63    unused
==========  ===========================================

A 4x4 block row is half a word, written with a byte mask. An 8x8 luma quadrant row is one whole word.

Line buffers
~~~~~~~~~~~~

At 80 MBs a row the line buffers hold four luma rows of 160 words, four Cb and four Cr rows of 80 words and 80 words of MB records, which is 1,360 of their 1,536 words, and the left columns of the deblocking filter take 64 more. The map lets the filter read the four luma rows of one position in one cycle.

=====================  =====================================================================
bank                   content
=====================  =====================================================================
``u_line_bank0`` to 3  bank ``k``: words 0 to 159 luma row ``12+k`` (MB ``x`` at ``2x``, ``2x+1``), words 160 to 239 Cb row ``4+k`` (MB ``x`` at ``160+x``)
``u_line_bank4``       words 0 to 79 Cr row 4, 80 to 159 Cr row 5, 160 to 199 records of MBs 0 to 39, 200 to 231 the even left-column words
``u_line_bank5``       words 0 to 79 Cr row 6, 80 to 159 Cr row 7, 160 to 199 records of MBs 40 to 79, 200 to 231 the odd left-column words
=====================  =====================================================================

The rows are stored as they stand when their own MB's pass ends, before the deferred edges (see the deblocking section). Since release 1.1 the filter filters the deferred edges of the next MB row in these words in place, writing back only the pixels that each segment changes, and it keeps the left neighbor's right columns in words 200 to 231 of banks 4 and 5, which leaves 112 of the 1,536 words unused (see the deblocking filter's structure, Memory map). Record words (banks 4 and 5, words 160 to 199) have the format given in the deblocking section.

Clocks and resets
-----------------

=========  ============  ==========  ========================================  ==============
clock      port          SDC name    functional period                         shift period
=========  ============  ==========  ========================================  ==============
core       ``clk``       core_clk    7.5 ns (133 MHz)                          40 ns
APB        ``apb_pclk``  apb_clk     20 ns (50 MHz), asynchronous to the core  40 ns
=========  ============  ==========  ========================================  ==============

Every clock has 200 ps of setup and 50 ps of hold uncertainty in every mode, and the timing runs with 5% OCV derates, early and late, on cells and nets, at the slow corner (1.08 V, 125 C) for setup and at the slow and fast corners for hold.

``rst_n`` and ``apb_presetn`` are asserted asynchronously and released by the wrapper ``reset_synchronizer`` (two flip-flops) in their own domains. With ``test_mode`` at 1 the wrapper passes the port straight through, so that the tester controls every flip-flop's reset. What each reset does alone and its minimum length are stated in the interface document. The minimum length of 8 periods of the slower clock covers the reset synchronizer of the other domain (2 cycles), the peer-reset synchronizer (2 cycles) and the abort of a handshake in flight (2 more), with margin.

The core clock's tree is built in layout. A trunk of repeaters about 400 um apart takes the clock from its south pin to the die's centre (``flow/clock_trunk.tcl``), where one tap feeds the registers and clock gates and a second tap the 14 SRAM clock pins. Synthesis gives each enable one clock gate, and a gated bank can spread over a millimetre, as the deblocking filter's pixel rows do (128 registers over about 500 by 1000 um in the first global placement of commit e9018bf). After that placement each gate with more than 64 registers, or with 8 or more that lie more than 350 um apart, is copied, one copy for each group of nearby registers, with the same clock, enable and test enable (``flow/clock_gate_split.tcl``), so that the distance is run by the free tree above the gates rather than below them. A group is halved along its wider side until it holds at most 64 registers within 350 um, or fewer than 8; so a copy can serve as few as 4 registers where they are spread. Release 1.1 left groups of 8 whole however far they spread; with release 1.2's gates, eight capture registers of one line bank spread over 900 um left a five-level tree below their copy and the latest sinks 0.27 ns later than 1.1's. The tree builder holds its sink clusters to a span of 80 um, less than a strip with its halos, and its cells to 400 um apart, so that no cluster takes in registers on both sides of a strip (release 1.1). After the tree is built, registers that a leaf still reaches across an SRAM strip get a leaf buffer of their own on their side of the strip where that brings them earlier on the placement estimates, and the SRAM tap gets coarse delay buffers until the SRAMs lead the latest register by at most 0.45 ns, then fine ones until the SRAMs' mean arrival is 0.05 ns after the earliest register's, on the placement estimates (``flow/cts_repair.tcl``). The limit ECO on the routed database measures each stream interface's port registers and gives a group that leads release 1.1's arrival by more than the 0.1 ns that the comparison allows a buffer on each of its leaf nets (``flow/port_clocks.tcl``), so that the port registers stay where release 1.1 had them, which the chip balances its neighbours to. A leaf buffer adds 0.13 to 0.16 ns at slow, so a group within the tolerance keeps its leaves. It measures them as sign-off does: it writes the routed DEF, extracts it with the open tool, the kit's rules and cut resistances into one SPEF whose capacitance it scales by 1.12 as sign-off's slow corner does, and times it with the clock-tree check's own measure at the slow corner alone, each arrival midway between early and late. This session's own measure (its extraction with both corners loaded, the late arrival over the late derate) reads earlier, and is printed beside it. Release 1.4's tree, with about 200 spare gates among its sinks, came out with the registers' mean arrival 0.06 ns earlier than release 1.3's on the estimates after the tree, so buffers at the register tap's input delay every register alike until the mean is within half a buffer of release 1.3's 2.441 ns (``flow/cts_repair.tcl``).

Clock-domain crossings
----------------------

All crossings go through the wrapper ``synchronizer`` (two flip-flops). Multi-bit values never cross on their own. They are held stable by the sender while a request is high, and the receiver samples them only after the synchronized request.

==================  ===========  =====================================================================
crossing            direction    scheme
==================  ===========  =====================================================================
configuration       APB to core  four-phase request and acknowledge, with width and height held while the request is high
status              core to APB  four-phase request and acknowledge, with done flags, MB count and error MB held while the request is high
core reset          core to APB  synchronized level, aborts the APB side of both handshakes
APB reset           APB to core  synchronized level, aborts the core side of both handshakes
==================  ===========  =====================================================================

The configuration is written only while the core is idle, and START is refused while BUSY is 1, so the held values cannot change under a handshake. A value that the receiver captured while the sender's side was in reset is discarded. The core checks the picture size (1 to 80 by 1 to 45 MBs) before it starts, so a mixed value can at worst raise SIZE_ERROR. The timing constraints bound each crossing's data and request paths in both directions with a maximum delay of one core period (7.5 ns), the shorter of the two, with no hold check.

Test
----

The design has full scan with 16 chains. Chains 0 to 14 hold the core-clock flip-flops and chain 15 the APB-clock ones, so no chain crosses a clock and no lock-up latch is needed. No chain starts or ends on a synchronizer's first stage. The scan ports stand in the RTL with their outputs tied low, and the flow swaps the flip-flops for scan flip-flops after the floorplan and stitches them by location after the first global placement. Every clock gate is the wrapper ``clock_gate`` around ``sg13g2_slgcp_1``, with ``scan_en`` on its test enable, so that every flip-flop is clocked during shift.

In the ``shift`` mode ``test_mode`` is 1 and both clocks run at 25 MHz from the tester. ``scan_en`` is timed there as an input, half a period outside, against the core clock, so that the change between shift and capture at every scan input select and clock gate's test enable of the core chains has setup and hold checks. Its paths to the APB clock's registers and clock gates are bounded to one period with no hold check, because the tester changes ``scan_en`` only while both clocks are stopped. The functional mode holds both at 0.

``scan_en`` and the two synchronized resets each drive a planned buffer tree that the flow builds after global placement. Each level groups the pins below it by location into groups of at most eight, with a buffer at the group's centre, so every branch has the same depth. The ``scan_en`` tree has its root at the south pin and the reset trees at their synchronizers. The repairs leave the trees as built, because the functional constraints hold ``scan_en`` constant and the repairs otherwise rebuilt its distribution for area, as a chain of small buffers 26 to 33 levels deep (run ``closure``). The depth, latest arrival and slew of each tree are reported on the routed layout (``make enable-trees``).

Clock gates for power (release 1.2)
-----------------------------------

Release 1.1 drew 73.5 mW on the workload run, 28.3 mW of it in 5,379 flip-flops that were clocked in every cycle and 16.9 mW in the clock tree (run ``power_1_1``). Release 1.2 gives every register bank that holds its value between loads a clock gate, so that the bank and the leaf buffers below its gate stop while the bank holds. The rules:

- Every gate is an instance of the wrapper ``clock_gate`` in the RTL with ``scan_en`` on its test enable, as every gate of releases 1.0 and 1.1 is, so that scan shift clocks every chain. Synthesis infers no gate of its own. A gate in the RTL serves at least 8 registers, since a gate's own clock power is about half a flip-flop's; the layout's copies of a gate follow its registers' locations (see Clocks and resets).
- A gate's enable comes from a register or from a few levels of logic. Where the exact load condition is deep (a hazard check, the step decoder's enable), the gate takes a wider condition from registers, and the specification names the cycles in which the bank loads a value that nothing reads.
- No input port reaches a gate's enable in the same cycle. The registers that load on a port's handshake keep their multiplexer enable: the pixel output queue and ``pix_tdata`` (``pix_tready``), the syntax input's port and skid registers (``syn_tvalid``), the reference input's port registers (``ref_tvalid``) and the APB registers.
- A pipeline stage's data registers are clocked only when a valid item enters the stage, and are read only with that stage's valid bit. The valid bits themselves, which are reset, load in every cycle.
- No unit reuses a held SRAM word in place of a read. Each register that captures a macro's read data is clocked in the cycle after that unit's own read of the macro, or after any access where the register stands for the macro's output.

Each new gate, its registers and its enable follow; the bits are the flip-flops behind each gate, its copies included, in the routed netlist of release 1.2. The enable must be high in every cycle in which the bank's old behavior loaded a value that is read later. Because each enable below is that load condition, or a wider one, it is high after a reset (the first valid item or the first step loads the bank before any read), after a stall (the gated pipelines never stall inside: the transform issues a slot only when its output buffer has room, and the filter's and interpolator's reads land a fixed number of cycles after their issue), at a picture start (``step_start`` clears the valid bits, and the first item of the picture loads the bank) and on the first beat after back-pressure (no gated bank loads on a port's handshake).

.. list-table:: Clock gates added in release 1.2
   :header-rows: 1
   :widths: 30 25 8 37

   * - gate
     - registers
     - bits
     - enable
   * - ``u_inverse_transform.u_bank0_gate``, ``u_bank1_gate``
     - ``bank0_word``, ``bank1_word``
     - 32 each
     - a coded word's read data lands from this MB's bank (``tag_access.valid & tag_access.coded``, and ``rec_coef_bank``)
   * - ``u_inverse_transform.u_scale_gate``
     - ``lane_scale``
     - 24
     - a word of a slot is in the access stage (``tag_access.valid``)
   * - ``u_inverse_transform.u_product_gate``
     - ``product_low``, ``product_high``
     - 86
     - ``tag_capture.valid``
   * - ``u_inverse_transform.u_dequantized_gate``
     - ``dequantized``, ``half_row``
     - 64
     - ``tag_multiply.valid``
   * - ``u_inverse_transform.u_partial_gate``
     - ``partial``
     - 108
     - a row or a column enters the butterfly (``row_valid | column_valid``)
   * - ``u_inverse_transform.g_transpose_row[j].g_transpose_column[k].u_element_gate``, 16 gates
     - ``transpose[j][k]``
     - 22 each
     - ``partial_row``, and row ``j`` (even blocks) or column ``k`` (odd blocks) lands
   * - ``u_inverse_transform.u_column_sum_gate``
     - ``column_sum``
     - 112
     - ``partial_column``
   * - ``u_inverse_transform.u_dc_value_gate``
     - ``dc_value``
     - 16
     - a slot issues (``issue``)
   * - ``u_reconstruct.u_mb_buffer0_gate``, ``u_mb_buffer1_gate``
     - ``mb_buffer0_q``, ``mb_buffer1_q``
     - 64 each
     - the cycle after the unit's inter read of its own buffer (``read_valid_b`` and ``rec_mb_buffer``)
   * - ``u_reconstruct.u_above_luma_gate``, ``u_above_chroma_gate``
     - ``above_luma_q``, ``above_chroma_q``
     - 64 each
     - the cycle after any access of that buffer (the macro enable, registered)
   * - ``u_reconstruct.u_write_pixels_gate``
     - ``write_pixels_q``
     - 32
     - an above-row write is issued (``write_bottom & write_block[0]``)
   * - ``u_reconstruct.g_next_left_luma[r].u_row_gate``, 16 gates
     - ``next_left_luma[r]``
     - 8 each
     - a row write of a right-column luma block to row ``r``
   * - ``u_reconstruct.g_next_left_chroma[r].u_cb_gate``, ``u_cr_gate``, 16 gates
     - ``next_left_cb[r]``, ``next_left_cr[r]``
     - 8 each
     - a row write of a right-column Cb or Cr block to row ``r``
   * - ``u_reconstruct.u_sum_gate``
     - ``sum_q``, ``sum_block``, ``sum_row``
     - 39
     - an inter read lands (``read_valid_c``)
   * - ``u_reconstruct.u_mbr_gate``
     - ``mbr_addr``, ``mbr_wdata``, ``mbr_wmask``
     - 134
     - the MB buffer port is used in the next cycle (``write_valid | read_issue | pred_wr_en``)
   * - ``u_interpolator.g_tag_stage[n].u_gate``, stages 1 to 3
     - ``tag_stage[n]``
     - 19 each
     - ``tag_valid[n-1]``
   * - ``u_interpolator.u_luma.g_h_lane[l].u_lane.u_stage_1_gate``, ``u_stage_2_gate``, and ``g_v_lane``
     - stage 1 and stage 2 of each six-tap lane
     - 51 and 9 (horizontal), 50 and 8 (vertical)
     - a row phase enters the stage: ``h_issue.valid``, ``h_delay[0].valid``; ``window_control.valid``, ``v_delay[0].valid``
   * - ``u_interpolator.u_luma.u_h_part_gate``, ``u_v_part_gate``
     - ``h_part``, ``v_part``
     - 36, 32
     - the first phase of a row leaves the lanes (``h_done.valid & ~h_done.phase``, and ``v_done``)
   * - ``u_intra_predictor.u_whole.u_edge_step_gate``, ``u_sum_step_gate``, ``u_above_step_gate``, ``u_weight_gate``, ``u_base_gate``
     - edge steps; running sums; above-edge copies; plane weights; block and row bases
     - 27, 40, 28, 48, 36
     - ``step_q < 16``; ``1 <= step_q <= 16``; ``step_q == 9``; ``step_q == STEP_WEIGHT``; ``step_q == STEP_ORIGIN | load``
   * - ``u_deblocking_filter.g_pipe_stage[n].u_mb_gate``, ``u_line_gate``, stages 1 and 2
     - ``mb_stage[n]``, ``line_stage[n]``
     - 39 and 43
     - ``mb_stage_valid[n-1]``, ``line_stage_valid[n-1]``
   * - ``u_deblocking_filter.g_buffers[w].u_segment_gate``
     - ``buffer_segment[w]``
     - 70 each
     - wider than the load: filter phase, ``feed_parity == w`` and buffer ``w`` free
   * - ``u_deblocking_filter.g_slots[s].u_open_gate``
     - ``slot_kind[s]``, ``slot_segment[s]``, ``slot_tile_row[s]``
     - 78 each
     - wider than the load: filter or tile phase, ``open_parity == s`` and slot ``s`` free
   * - ``u_deblocking_filter.u_edge_filter.u_sum_stage_gate``, ``u_total_gate``, ``u_decision_gate``, ``u_line_0_gate``, ``g_stage_gate[0..3]``
     - the lane's sum stage; totals; decision; line 0; stages 1 to 4
     - 51, 48, 38, 64; 162, 165, 154, 64
     - ``sum_valid``; ``sum_stage_valid``; that and index 3; ``line_valid``; ``stage_valid[0]`` to ``stage_valid[3]``

The two wider enables load values that nothing reads: ``buffer_segment[w]`` is read only while buffer ``w`` is busy (the hazard check, the lane's parameters and the write-back), and it loads in each free cycle of its parity up to and including the start that makes it busy, when it takes the same value as before. ``slot_kind``, ``slot_segment`` and ``slot_tile_row`` are read only while their slot is busy, and they load in each free cycle of their parity up to and including the opening, when they take the same values as before. The interpolator's and the filter's read tags are read only with their stage's valid bit; the one place where release 1.1 chose between the line and MB channels by the line tag's ``transfer`` field alone now also tests its valid bit.

The transform's lane scale loads for every word of a slot, coded or not, so that an uncoded word's zero level never meets a scale that has not been loaded. In the four-state simulator a multiplication by an unknown gives an unknown even where the other operand is zero, and the locked top-level runs failed on that in a first version that loaded the scale only for coded words.

The gates' enables are new setup checks at the gate, whose clock leads its registers' clock by the gate and the leaf buffers below it. The split of the gates (copies of at most 64 registers within 350 um) stays, so that the leaf buffers below a closed gate stop too, and now also halves a spread group of 8, which release 1.1 kept whole. The clock tree is built under its limits of 3.0 ns insertion delay and 0.6 ns skew, and the insertion delay at each mode and corner and the mean arrival at each interface's port registers are held within 0.1 ns of release 1.1's (``make clock-compare-release``, part of ``make signoff``).

SRAM accesses
~~~~~~~~~~~~~

Each macro's enable is high only in a cycle with an access: every enable is a registered request that the unit raises only for a read or a write of its own. No unit keeps a word in place of a read, so there is no reuse that another unit's write could make stale. The reconstruction unit reads the above row of each MB at its start from ``u_above_luma`` and ``u_above_chroma``, after the MB above has written its bottom row there, also in pictures one and two MBs wide, where the MB above is the previous or the one before the previous (unit cases ``1x4`` and ``2x4`` of the reconstruction unit's bench). The reads and writes of each unit per MB on the workload are in run ``power_1_1``.

Sizes and margins
-----------------

Cell count
~~~~~~~~~~

The requirements estimate about 32,000 cells plus the macros. The synthesis of the RTL frozen for release 1.3 at commit 19c13ba gives 52,652 (run ``release_1_3``): one mask bit a pixel takes 227 flip-flops and 112 select cells out, and a write data and mask register for each pair of line banks adds 144 gated flip-flops. Its placed timing at the slow corner was -1.385 ns in release 1.3, in the deblocking filter alone, and the routed layout met timing with +0.248 ns. Release 1.4 synthesizes the same RTL to the same 52,652 cells; its layout adds the spare groups' 3,780 cells (see Spare cells for metal-only changes), which synthesis does not count, and its release build has +0.405 ns of placed timing and +0.215 ns of setup slack after routing (run ``release_1_4``). The RTL of release 1.5, frozen at commit b68c85f, gives 52,664 cells, with 211 spare groups in its layout, +0.204 ns of placed timing and +0.156 ns of setup slack after routing (run ``release_1_5``). The synthesis of the RTL frozen for release 1.2 at commit 71acbb5 gives 53,748 (run ``release_1_2``). Release 1.1, frozen at commit 30faa9c, gave 57,056 (run ``release_1_1``), and release 1.0, frozen at commit 15048b3, 59,911 (run signoff_base); the last two columns of the table below are those syntheses. Release 1.2 adds clock gates (see Clock gates for power): a register that holds now takes its clock through a gate instead of a multiplexer in front of it, so the logic falls by 3,313 cells while the flip-flops stay. Sign-off counts every standard cell of the synthesized netlist except buffers and tie cells, so inverters and clock gates count as logic here. The flip-flops are ``sg13g2_dfrbpq`` cells before the scan swap, and the design has no latches. You find the count of each instance in ``build/flow/synth/cells_by_unit.txt`` after ``make synth``, since every cell name begins with the path of its unit. The bit counts in the last column are the netlist's flip-flops by register name, checked against the RTL declarations. Synthesis removes declared bits that nothing reads, most of them record fields. Release 1.1 changes only the deblocking filter and the write masks of the MB and line buffers' wrappers; the other units' RTL is that of 1.0, and their counts differ from 1.0's by synthesis's own variation, at most 2%.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 8 8 8 42

   * - instance
     - logic
     - flip-flops
     - cells
     - cells in 1.1
     - cells in 1.0
     - what the flip-flops hold
   * - ``u_deblocking_filter``
     - 14,602
     - 3,346
     - 17,948
     - 19,890
     - 22,902
     - Two window slots of four lines of 8 pixels (512) with a patch flag for each pixel (64), and two write buffers of four returned lines of 6 pixels (384); their segments (280). The pixels of a pass stay in the MB and line buffers, the left columns included (see the deblocking filter's structure). Read data of the eight macros that it reads (512), the one lane's pipeline (767), the registered address, data and byte mask of the MB and line buffer writes (324), read tags (252), tile beat (64), records (47) and control (137).
   * - ``u_intra_predictor``
     - 9,057
     - 775
     - 9,832
     - 9,928
     - 9,917
     - The above row of the current block row (16 pixels, 128) and the edges, corner, mode and DC of the block in the one-cycle loop (159), so that a block's pixels reach the next block within 3 cycles. The reconstructed block on its way out (134), the next block's plane prediction (128), the 16x16 plane and DC sums (220), control (6).
   * - ``u_interpolator``
     - 6,621
     - 2,654
     - 9,275
     - 9,381
     - 9,441
     - Forward prediction of one quadrant for the bi-predictive average (8 luma rows x 64 bits and 8 chroma rows x 32 bits with their slot tags, 792). The six newest filtered rows for the vertical pass (6 x 8 pixels x 9 bits, 432). Two register stages of each of the 4 horizontal and 4 vertical six-tap lanes (472). Window rows, phase results and the predicted row (381), chroma path (135), MB buffer write (142), store read data (128), read tags (80), pointers and control (92).
   * - ``u_inverse_transform``
     - 6,604
     - 1,793
     - 8,397
     - 9,040
     - 9,122
     - Output buffer of four residual blocks (4 x 16 x 9 bits, 576), so that the pipeline never stops. The first-pass array (4 x 4 x 22 bits, 352), written as rows by one block and read as columns by the next. The luma DC results of an intra 16x16 MB (16 x 16 bits, 256). Bank read data, products and butterfly stages (474), the MB's four scales (48), slots and tags (87).
   * - ``u_reconstruct``
     - 1,633
     - 1,743
     - 3,376
     - 3,949
     - 3,887
     - The MB's intra context, which is its left columns (256) and its above row with the above-left and above-right pixels (376), and the right columns kept for the next MB (256). Read data of four macros (256), macro address, data and mask (220), one residual block (144), the intra block being written and the inter sum row (160), control (73).
   * - ``u_syntax_input``
     - 879
     - 453
     - 1,332
     - 1,329
     - 1,331
     - Port register and two-entry skid buffer (196), the MB header being decoded (163), coefficient bank write (41), beat count and control (53).
   * - ``u_reference_input``
     - 433
     - 343
     - 776
     - 777
     - 794
     - Port register and two-entry skid buffer (197), reference store write (84), the four-entry list of MB ends (47), write pointer and control (15).
   * - ``u_mb_sequencer``
     - 564
     - 384
     - 948
     - 938
     - 931
     - The fields of the reconstruction record (176) and the deblocking record (32) that the units read, status for the APB side (59), positions, counts and step state (113), synchronizers (4).
   * - ``u_pixel_output``
     - 481
     - 203
     - 684
     - 685
     - 687
     - Two-entry beat queue (2 x 66 bits, 132), port register (67), pointers (4).
   * - ``u_apb_registers``
     - 270
     - 131
     - 401
     - 398
     - 402
     - Read data (32), configuration (13), captured status, error MB and interrupt bits (66), synchronizers (6), handshake state (14).
   * - ``u_core_reset``, ``u_apb_reset``
     - 0
     - 4
     - 4
     - 4
     - 4
     - Two synchronizer stages each.
   * - 14 SRAM wrappers
     - 1,023
     - 343
     - 1,366
     - 590
     - 339
     - None. The logic is the port select of the shared macros, which synthesis placed under the wrapper names, and in 1.1 the byte masks of the MB buffers' writes (272 cells in each).
   * - top level
     - 185
     - 0
     - 185
     - 147
     - 154
     - None. Logic that synthesis moved across unit boundaries.
   * - total
     - 41,919
     - 11,829
     - 53,748
     - 57,056
     - 59,911
     - Against the estimate of about 32,000.

The estimate gives no split by unit, so only its total can be compared. The four datapath units take 45,452 cells in release 1.2 (48,239 in 1.1), which is 1.4 times the whole estimate, and the deblocking filter alone takes 17,948 (19,890 in 1.1). In release 1.0 the filter kept the pixels of every edge that a pass filters in 2,560 bits of block registers, each with the selects that bring a segment's blocks to fixed places, and it had two filter lanes. Release 1.1 keeps the pixels in the MB and line buffers, reads each segment into one of two window slots and filters it in one lane, with a hazard check against the segments in flight. That removes the block registers and their selects (9,262 cells in 1.0) and one lane, and adds the slots, the write buffers and their control. The filter misses the 12,000 cells that release 1.1 aimed at: its lane's three strong sums a side take most of its 6,989 cells, and the window slots 4,179. Run record filter_area gives the split of both releases and the three attempts, and ``filter_cells`` in ``signoff/pending`` keeps the miss open.

The intra predictor is nearly all logic, because the requirements fix its 4x4 loop of neighbor select, smoothing, mode select, add and clip at one cycle for a whole block. The interpolator is built at 4 lanes, the narrowest width that the requirements accept, so the parameter that they name for the size is already at its low end. Its lanes hold only 472 of its flip-flops, and the window and the forward store do not shrink with the width. The inverse transform has the 1,793 flip-flops of its first synthesis. The outline is derived from the synthesized cell area, not from the estimate (see Outline and channels), and the routed layout of run ``release_1_3`` has 72,286 placed cells without fill and SRAMs, by the unit picture's count (74,999 in release 1.2 by the sign-off command's count, 76,563 in release 1.1 and 82,335 in release 1.0).

SRAM read and write paths
~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's slow-corner Liberty gives the macros' clock-to-data delay as up to 5.46 ns at the largest load and slew of its tables, and about 5.2 ns at the loads that a register beside the pins presents. With 200 ps of uncertainty and about 0.1 ns of register setup, a read leaves under 2 ns of the 7.5 ns period, which is less than the wire and cell delay of any useful logic, so read data goes straight into a register beside the macro. The SRAM clock pins are hung on a tap of their own, delayed so that they arrive within the registers' spread, close to their mean (run ``release_1_3``: 2.267 to 2.527 ns against a mean of 2.329 ns at the slow corner, with the registers from 2.186 to 2.630 ns; in release 1.1 the SRAMs led the mean). A lead adds to the read path, and the spread must stay within the 0.6 ns skew limit.

The same Liberty asks for a hold time of up to 1.38 ns on the address and 1.22 ns on the data and mask inputs. A clock lead of the SRAMs of at most 0.6 ns cannot cover that, so hold repair puts delay cells on those inputs. They sit in the channels beside the pin edges, which is one reason for the channel height below.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the block's registers, because the chip balances the neighbors' trees to this block's insertion delay. Every stream and APB input enters a register at the port, except ``pix_tready`` and the APB address and write inputs (see the interface document, Ports), and every output leaves from a register.

===========  ==========  ===============  ==================  ===============================
interface    budget      outside (base)   inside (base)       inside, ECO revision
===========  ==========  ===============  ==================  ===============================
syntax       40%         3.00 ns          4.50 ns             unchanged
reference    45%         3.375 ns         4.125 ns            3.375 ns (55% outside)
pixels       40%         3.00 ns          4.50 ns             3.75 ns (50% outside)
APB, irq     50% of 20   10.0 ns          10.0 ns             unchanged
===========  ==========  ===============  ==================  ===============================

The inside figure, less 200 ps of uncertainty and the port register's setup or clock-to-output delay, is the budget for the port buffer and the wire between the pin and its register.

Outline and channels
~~~~~~~~~~~~~~~~~~~~

The macros cover 1.132 mm2: ten 256x64 macros of 784.48 by 118.78 um, two 256x32 of 416.64 by 118.78 um and two 64x64 of 784.48 by 64.36 um. The plan assumed about 0.85 mm2 of standard cells after the clock tree and repair, which at 53% and 3:2 would give a core of about 2.37 by 1.58 mm. The first routed pass (run record first_full_pass) has 1.449 mm2 of standard cells without fill, because the RTL is about twice the size estimate. At 53% the cells and macros need 4.870 mm2, and the outline is therefore a core of 2702.40 by 1803.06 um (5630 sites of 0.48 um by 477 rows of 3.78 um), 3:2 within 0.1%, inside a die of 2722.56 by 1825.74 um. That was release 1.0's outline, fixed with its RTL at commit 15048b3.

Release 1.1 derives its outline by the same method. The first routed pass of the new filter's RTL (commit c3b32ed) has 1.394 mm2 of standard cells without fill. With the macros' 1.132 mm2, 53% needs 4.766 mm2, and 472 rows of 3.78 um by 5575 sites of 0.48 um give a core of 2676.00 by 1784.16 um, 3:2 within 0.01%. The margins between core and die are those of 1.0: 10.08 um on the west and east edges and 11.34 um on the south and north edges, room for the pins and the TopMetal1 straps' ends. The RTL of release 1.1 is frozen at commit 30faa9c, whose changes since c3b32ed move the synthesized count by under 0.2%, and the outline is fixed with it:

=====  ==========  ==========  ==========  ===================
part   width       height      area        release 1.0
=====  ==========  ==========  ==========  ===================
die    2696.16 um  1806.84 um  4.8715 mm2  2722.56 x 1825.74
core   2676.00 um  1784.16 um  4.7744 mm2  2702.40 x 1803.06
=====  ==========  ==========  ==========  ===================

The floorplan check holds every stage of the layout to these figures.

A channel between two facing 256x64 strips holds the registers of both pin edges (about 280 with their scan muxes), the hold delay cells of both (about 150) and their clock buffers, about 21,000 to 24,000 um2. At a 10 um halo on the pin edges a 100 um channel gives about 62,000 um2 of rows over the 784 um strip length, which leaves room at the density of the rest of the core. Because Metal5 is horizontal and TopMetal1 carries the grid, no signal crosses a strip from north to south, so every strip has a vertical channel of at least 50 um at each end that is not flush with the core edge.


Channels from wires (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's global route ended with about 9,100 tracks over capacity, most of them round the line banks (run record wires_1_2). The channels were sized for their cells, about 100 um, not for their wires. Release 1.3 derives each facing channel's height in the east column from the nets at its mouth and from the cells that it holds, whichever needs more, on release 1.1's outline and with every pin where release 1.2 put it.

*Wires.* A mouth's usable horizontal tracks are Metal3's and Metal5's at 0.42 um, less the router's adjustments of 50% and 15%: 1.190 + 2.024 = 3.214 tracks an um. With 20% in hand, a channel needs nets / 0.8 / 3.214 um. The nets are counted by ``scripts/channel_nets.py``, structurally (the distinct register-to-pin nets of the pin edges that face the channel) and as placed (the nets with a pin inside the channel and one outside it):

=============================  ===============  =================  =================  ==========
channel                        structural, 1.2  structural, 1.3    placed, 1.3 plan   height
=============================  ===============  =================  =================  ==========
``u_line_bank0``/``1``          278              222                274                115.00 um
``u_line_bank2``/``3``          278              222                326                115.00 um
``u_line_bank4``/``5``          278              222                310                120.56 um
``u_mb_buffer0``/``1``          402              290                589                229.06 um
=============================  ===============  =================  =================  ==========

The structural count of a line-bank channel is the pair's write data (64) and mask (8 after release 1.3) and each bank's read data (64), address (8) and enables (3); of the MB channel, each buffer's own write data, mask, address (6), enables and read data. As placed, with the strips' registers beside their pins, the nets that cross a mouth are the registers' inputs and outputs, the scan chains and the enables: at the MB buffers every read data bit has two capture registers, one in each unit that reads the buffer, so the placed count is about twice the structural one. The placed counts of the table come from the first layout of release 1.3's channel structure (run record release_1_3) and set the heights of the two lower channels: 310 / 0.8 / 3.214 = 120.56 um and 589 / 0.8 / 3.214 = 229.06 um. The upper two channels take the 115 um each that is left above the pixel window with back gaps at the halos: the first needs 106.6 um and has 26% in hand; the second needs 126.8 um by its placed count and has 12%.

*Cells.* A channel keeps a band of 8 rows (30.24 um) beyond each 10 um pin halo, where the read capture registers, the write registers of one strip, the tie cells and the hold cells stand, and a band of 10 rows in its middle for the registers of both strips (the line banks' pair registers, the MB buffers' two units' write registers). That is 118.28 um, which the two lower channels keep; in the upper ones the bands meet.

*Placement in the column.* From the top: ``u_line_bank0`` (pins south), a 115 um channel, ``u_line_bank1`` (north), a 10 um back gap, ``u_line_bank2`` (south), 115 um, ``u_line_bank3`` (north), the pixel window of 120 um at 889.04 to 1009.04 um over the core's bottom, ``u_line_bank4`` (south), 120.56 um, ``u_line_bank5`` (north), a bay of 153.15 um, ``u_mb_buffer0`` (south), 229.06 um, ``u_mb_buffer1`` (north) and a south band of 20 um. The bay between two backs faces no pin: it stays open to the deblocking filter's logic, which otherwise fills the 345 um between the centre and east columns (design review R19). The MB buffers stay at the foot of the column (R21).

*What stands in a channel.* Before global placement the flow fixes each strip's read capture registers (the registers whose data input is a read data pin, through buffers) and write registers (behind each write pin, through buffers and the MB buffers' two-way select, which is fixed too) beside their pins: a cell of one strip a few rows off its pin edge at its pins' x, a register of both strips in the middle band from the channel's west end, so that its input net, which can reach the other pairs' channels, stays west of the strips. Every channel, the pixel window west of its port registers and the south band are closed to global placement; afterwards logic that global placement left in a channel moves to the column's west side, the channels open to legalization and the repairs, and each tie cell of a strip's pin moves beside its pin. The bay stays open throughout. The pixel port registers keep to the window between their strips. Release 1.2's pixel register window reached 150 um past the pins, into the channel under ``u_line_bank4``, and its output buffers' nets ran round the strip.

*Nets across a strip (R19).* A net with loads on both sides of a strip gets a driver on each side or its cells on one side. The six line banks' write data and mask come from one register a pair of banks, each loaded only for a write to its pair, so no write data or mask net leaves its channel. The MB buffers' registers and selects stand in their own channel, and their inputs come in through its mouth.

*Pins (R20).* Every pin takes the layer and centre that it has in release 1.2's routed layout, from ``tests/cases/pins_release_1_2_base.txt``, before global placement; the floorplan check holds both revisions' routed pins to release 1.2's lists. The flow's pin placer had moved the 67 syntax pins by 33.6 um on the first floorplan.

*Targets.* The router's own report ends global routing and its repair without overflow, and the congestion summary's tracks over capacity around the line banks are at most release 1.0's 1,511. Release 1.3 meets the second and not the first (run record release_1_3, and ``global_route_overflow`` in the pending list), and so does release 1.4: 1,474 tracks after repair, 511 of them around the line banks (run record release_1_4). Release 1.5 meets neither: 4,313 tracks after repair, 1,846 of them around the line banks (run record release_1_5).

Spare cells for metal-only changes (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip takes the ECO revision's base layers. A functional change found after they are fixed can only be made in metal, with cells that already stand in the layout, tied off, near the logic that they will join. Both revisions carry spare cell groups for that.

*A group.* A group holds what a typical late change needs in one place: a new register bit written over APB and read back, carried to the core with the picture's configuration, and a decision in a datapath gated by it, which is about 3 flip-flops and 10 gates over up to three places. Each group is 18 cells in one row, named ``spare_gNNN_<role>``:

==========================  =====================  ==============================================================
role                        cell                   inputs
==========================  =====================  ==============================================================
``ff_0``, ``ff_1``          ``sg13g2_sdfrbpq_1``   D on ``tielo_0``; clock from ``gate``; reset on the domain's reset tree; scan pins in the chains
``gate``                    ``sg13g2_slgcp_1``     enable (GATE) on ``tielo_0``, test enable (SCE) on ``scan_en``, clock from the domain's clock
``nand2_0``, ``nand2_1``    ``sg13g2_nand2_1``     ``tielo_0``
``inv_0``, ``inv_1``        ``sg13g2_inv_2``       ``tielo_0``, ``tielo_1``
``mux2``                    ``sg13g2_mux2_1``      ``tielo_1``
``xnor2``                   ``sg13g2_xnor2_1``     ``tielo_1``
``a21oi``                   ``sg13g2_a21oi_1``     A1, A2 on ``tielo_1``, B1 on ``tielo_2``
``o21ai``                   ``sg13g2_o21ai_1``     ``tielo_2``
``nor2_0``, ``nor2_1``      ``sg13g2_nor2_1``      ``tiehi``
``buf``                     ``sg13g2_buf_4``       ``tiehi``
``tielo_0`` to ``tielo_2``  ``sg13g2_tielo``       drive 8, 8 and 4 inputs
``tiehi``                   ``sg13g2_tiehi``       drives 5 inputs
==========================  =====================  ==============================================================

The cells are 78.24 um of one row, 295.75 um2. Every input is tied and no tie drives more than the kit's fanout of 8 (design review R23). The tie values give each gate the state of least leakage in the typical library's state-dependent tables: a nor2 leaks 65.7 pW with both inputs high against 87.1 pW low, a buf_4 291.9 pW high against 382.8 pW low, and every other gate least with its inputs low (nand2 49.1 pW against 164.8 pW high). So the ``tiehi`` takes the nor2s and the buffer, where a tied-low input would leave an output at the state that draws more current. Outputs are open.

*Reach.* Every standard cell of the design has a group within 150 um, measured as a Manhattan route round the macros (not through a strip) from the cell's centre to the group's centre, the mean of its cells' centres (design review R24). The own check ``make spare-reach`` measures it on the routed DEF on a 2 um grid, one bin added to every distance.

*Where the groups stand.* The flow makes the groups before global placement, as fixed cells (``flow/spare_cells.tcl``, planned by ``scripts/spare_groups.py plan``):

#. A trial global placement of the netlist, with the stage's own settings on the same floorplan and fixed registers, shows where the logic stands; the cells go back to where they were, and the stage's global placement starts again from the core's centre.
#. Each facing channel of the east column gets groups of its own in both register bands (beside each pin edge), at its east end and at its middle, because its registers reach nothing else without crossing a mouth.
#. A staggered lattice covers the core: points every 220 um along rows 110 um apart, alternate rows offset by 110 um, which keeps every point within 110 um (Manhattan) of a lattice point. A point is kept if a cell of the trial lies within 220 um of it round the macros: the stage's own global placement put the fringes of the logic up to 200 um from the trial's (the south edge under the intra predictor), while the empty west and the empty bands between the columns still get none. A point inside a facing channel moves to its nearest band (a register band or the middle band), and one within 80 um of a channel's own group is not made.
#. Each group moves to the nearest free row position (at most 45 um across rows and 80 um along them): clear of the macro halos, the first 20 um of rows beyond a pin edge outside the east column (kept for the cells and wires that serve the pins), the port-register windows, the closed parts of the channels and of the bay, the fixed registers and the power grid's TopMetal1 straps, whose via stacks reach Metal1 at every rail (0.6 um kept free beside each strap; a group crosses one strap at its 75.6 um pitch, so it takes about 80 um of its row).
#. Any cell of the trial, or fixed register, or point every 20 um along a macro's pin edge (where the pins' ties, capture registers and hold cells end up), that is still farther than 135 um from a group gets a group beside it. Such a group may stand in a port-register window: the pixel output's 300 um window holds logic that no group outside it reaches within the rule. Where no row near such a cell is free (the capture registers fill the MB channel's bands at their west ends), a wider search is tried, and a cell within 145 um is accepted.
#. The groups of this plan stand fixed through a second trial placement, and a second plan adds groups beside the cells of that trial that are still farther than 135 um from one.

The count follows from the rule and the layout, not from a utilization target. The lattice's cell is 220 by 110 um, 0.0242 mm2, so the core of 4.774 mm2 holds about 197 points (198 in the plan); the 110 um that a point covers leaves 40 um of the 150 um rule for the way round a macro and for the move to a free row. Of the 198, the plan keeps 131, leaves out 45 in the empty west and between the columns, 5 beside a channel's own group and 17 where no row position is free, and the channels and far cells add the rest. The release build's plan (run ``release_1_4``, the build of commit dd616b5) and the regions that ``make spare-reach`` counts on its routed layout:

=============================================  ======  =========  ========  =======  =========
region                                         groups  area, um2  channel   lattice  far cells
                                                                  bands
=============================================  ======  =========  ========  =======  =========
west of the centre column                      54      15,971     --        48       6
centre column (reference store, above rows)    62      18,337     --        44       18
between the centre and east columns            41      12,126     --        32       9
MB channel                                     15      4,436      9         --       6
bay between ``u_line_bank5`` and the MB        5       1,479      --        2        3
line-bank 4/5 channel                          9       2,662      9         --       --
pixel window                                   3       887        --        --       3
line-bank 2/3 channel                          9       2,662      6         1        2
line-bank 0/1 channel                          8       2,366      7         --       1
north band above the east column               4       1,183      --        4        --
all                                            210     62,108     31        131      48
=============================================  ======  =========  ========  =======  =========

A group's region is that of its cells' mean position in the routed layout, and its kind is the plan's: a lattice point that the plan moved into a channel's band (step 3) counts as lattice. The 48 far-cell groups are 46 of the first plan and 2 of the second. Release 1.5's build (run ``release_1_5``, commit d6d765b) plans 211 groups, 31 in the channels' bands, 131 on the lattice and 49 beside far cells (47 and 2); by region 54 west of the centre column, 63 in the centre column, 40 between the columns, 15 in the MB channel, 5 in the bay, 9 in each line-bank channel, 3 in the pixel window and 4 in the north band.

*Expected utilization.* The floorplan check measures utilization as the area of the standard cells without fill and decap, plus the macros', over the core's. Release 1.3's was 51.88%; the groups add 0.0621 mm2 over 4.774 mm2, 1.30 points, so 53.2% was expected before hold and tree cells. The release build measures 53.46% (ECO 53.48%): the rest is the hold repair of the spare flip-flops' scan links and the port buffers and repair cells that counting the ECO's pin way brought (run record ``release_1_4``). Release 1.5's build measures 53.42% (ECO 53.43%).

*Clocks, scan and resets (R22).* A group in the APB registers' region (160 um over the APB pins) is clocked by ``apb_clk``, every other by ``core_clk``. The gate's clock pin joins the clock port's net before global placement, so the clock tree is built with the spare gates among the functional ones: the tree builder takes them as it takes every gate, above the leaf buffers, and builds the gated branch to the two flip-flops; no spare gate hangs below a finished leaf or on the leaves of the port registers or the reset synchronizers. The gate's enable is tied low and its test enable is on ``scan_en``: unused, the flip-flops draw no clock power in the functional mode, they shift with their chain in scan, and a change that uses them ties the enable high in metal, so that the tree's cells, places and sinks stay as they are. The flip-flops' resets join the reset net of their domain before the reset trees are built, their D inputs are tied low, and the scan stitch takes them into the chains by location like every flip-flop. The constraints of both modes take the spare gates' enables as high (a case analysis on their ``GATE`` pins), as a change that uses a group would clock it: the timer sees no clock through a gate whose enable is a constant 0, in scan shift too, which would leave the spare flip-flops untimed and the next flip-flop of each chain with an unconstrained scan input. So the spare flip-flops' scan links, resets and clock pins are timed in both modes like every other flip-flop's, and they count as sinks in the comparison of the clock tree with release 1.1 (``make clock-compare-release``). Their D inputs are tied, so no other path is added.

*Clock-gate check (R25).* The spare gates are the one kind of gate that is not an instance of the ``clock_gate`` wrapper. The clock-tree check admits a gate named ``spare_gNNN_gate`` only if its enable is on a ``tielo`` and its test enable comes from ``scan_en``, and still fails any other bare gate.

*Held from the repairs.* The groups' cells are fixed (FIRM) from the start. The ties, the gates' data cells and the tie nets are also held from the repairs (dont_touch). The flip-flops and gates are not, because the tree builder and the hold repair connect their clock and scan pins, and a held flip-flop stops the tree builder. The stage that removes cells whose outputs drive nothing leaves cells named ``spare_`` alone. The end of the tree, global-route and final stages checks every group against its plan (``flow/spare_check.tcl``): each cell there with its master, at the plan's position, still fixed, every input on a driven net, each tie on at most 8 inputs, the D inputs and the enable on the group's tie and the flip-flops clocked by their own gate. The final stage still stops on any other cell whose outputs drive nothing.

*A metal-only change.* A change uses the cells of the groups nearest to the logic that it changes, and leaves every cell where it stands. In metal it disconnects a spare input from its tie and connects it to the net that it needs, connects the spare output to the loads that move to it, and reroutes only the touched nets; a flip-flop is used by tying its gate's enable high (its clock branch then runs) and its D input to the new logic, and a used flip-flop's hold can be mended with the group's own buffer or gates. ``make metal-eco`` is the start of that flow: on a copy of the routed ECO revision it puts one spare ``buf_4`` into one net of non-critical logic by rule (the net with one to three loads, at least 2 ns of setup and 0.3 ns of hold slack at each pin, whose driver stands nearest to a spare buffer within 60 um), destroys the wires of the three touched nets, routes them again by incremental global and detailed routing, checks that no cell was added, removed, resized or moved, and writes the result for the stock final steps. ``signoff/rv40_recon_trial.toml`` holds it to the ECO revision's final layout with ``[frozen]`` ``base_layers``, ``pins``, ``pin_order`` and ``outline``.

*Hand-off.* ``make views`` writes the list of every spare cell (name, cell, position, clock and reset domain, its gate) beside the hand-off views.

Cells across a strip (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's channels open to legalization after global placement, and in its release build legalization put a remapped select of the deblocking filter into the lower line-bank channel, across ``u_line_bank4`` from its load; placed timing there was -1.385 ns. From release 1.4 a cell belongs in a gap of the east column only if every cell and pin that its inputs come from and its outputs go to (clock pins aside) lies in that gap or outside the column. A cell none of whose connections lies in its own gap does not belong there either (clock gates and the tree's cells go with their sinks). At the end of global placement, detailed placement, the tree stage, the global-route repair and each round of the routed ECO stages, ``flow/channel_cells.tcl`` moves any other cell out (a cell that serves a strip's pin into that pin's gap, a port register nowhere, any other cell west of the column at the centre of its connections, for up to four rounds of legalization) and stops the stage if one is left; the final stage checks the same. Each stage prints the cells in each gap. The cells moved after the placement repair are repaired for setup again on the legal placement. The clock-gate copies (``flow/clock_gate_split.tcl``) take their registers from one gap at a time.

The bay between ``u_line_bank5`` and ``u_mb_buffer0`` stays open to global placement, which spreads the deblocking filter's logic into it, but closes beyond its first 300 um from the column's west edge after it: in release 1.4's first layouts legalization and the repairs put selects and buffers up to 400 um deep into the bay on nets that start and end west of the column, and one path lost 1.7 ns to those wires. No pin faces the bay, so nothing needs its depth; at 200 um the router's overflow rose to 2,519 tracks, at 300 um it stayed under release 1.3's.

The scan-enable and reset trees follow the same rule (``flow/enable_trees.tcl``): each level groups the nodes in one gap among themselves, and a gap's last node joins the nodes outside the column as if it stood at the gap's mouth, so that no tree net has loads on both sides of a strip. At the first level a group is also halved while it spans more than 300 um, which kept a first-level buffer from standing midway between two spare groups 615 um apart in the north band.

Setup on the routed base
~~~~~~~~~~~~~~~~~~~~~~~~

The routed repair extracts the wires with the kit's nominal rules and keeps a setup margin of 0.6 ns, the spread that was seen between that extraction and sign-off's. Sign-off takes 12% more capacitance at the slow corner, and on a weak cell that drives a long wire that grows the slew along the whole path, so on a path through such cells the spread can exceed the margin. After its limit and hold repairs the limit ECO (``flow/eco_limits.tcl``) therefore extracts the routed base as sign-off does, each corner with its own scaled copy, repairs setup to a margin of 0.1 ns and hold again, legalizes the new and resized cells alone and routes their nets again, before the fill.

ECO revision
~~~~~~~~~~~~

The ECO revision moves the reference bus to the east third of the north edge and tightens the reference budget to 55% and the pixel budget to 50% outside (``constraints/rv40_recon_eco_func.sdc``). The RTL, the base's scripts and the base's database stay as they are, and the ECO is the script ``flow/eco_revision.tcl``, which ``make eco-revision`` runs on a copy of the routed base database in ``build/flow/eco/``. No RTL or test change is needed, because the function is unchanged.

The script works in this order:

#. It reads the base database with the ECO constraints and extracts it as the sign-off does, with 12% more capacitance at the slow corner and 12% less at the fast one.
#. It holds every clock net and every placed cell of the base, so that the repairs can only add buffers. The clock tree, the macros and the port registers therefore keep their cells and places, and the port latencies stay the base's.
#. It moves each ``ref_*`` pin east by 1814.88 um, the multiple of the Metal2 track pitch nearest to two thirds of the die's width, so the bus keeps its layer, pin size and order.
#. It repairs slew, capacitance and hold with the margins of the base, legalizes the new cells alone, moves a new cell that stands in a gap of the east column with a net across a strip to the column's west side, as the base's stages do, and routes the moved pins' nets and every net on a new cell.
#. On the extracted result it repairs the limits again, buffers every path that keeps less than 0.1 ns of setup, repairs hold and routes again.
#. It counts the cells added, resized and moved against the base and reports the interface slacks, then fills the rows again.

The sign-off configuration ``signoff/rv40_recon_eco.toml`` has the same limits and settings as the base, with the tighter port entries, and its ``[frozen]`` table holds logic, clock tree, placement, outline and pin order to the base's routed DEF. ``make eco-own-checks`` runs the project's checks on the ECO layout and compares its clock tree with the base's: insertion delay and skew must stay within their limits and within 0.1 ns of the base in both modes at every corner. ``make eco-equivalence`` proves the ECO's routed netlist equal to the frozen RTL.

In run ``release_1_3`` the script added 48 cells (0.07% of the base's 72,300 instances without fill), resized and moved none, and its tree and port-register arrivals stayed within 0.1 ns of the base's; in run ``release_1_2`` it added 98 cells (0.13% of the base's 75,013 instances without fill, the 14 SRAMs included), resized and moved none, and rerouted the nets of the moved pins and of every new cell. The ECO revision then met setup by 0.252 ns at the ECO budgets, and its insertion delay, skew and port-register arrivals stayed within 0.1 ns of the base's. Since release 1.2 the script locks the base's cells through its repairs, keeps 5% of each limit in hand, and repairs what its last routes broke for up to three rounds; in release 1.1 (run ``release_1_1``) it added 133 cells. In release 1.0 (run ``closure_final``) it added 90 cells.

The ECO may only add buffers, and the path from ``pix_tready`` to the enables of the pixel output's registers lies in base cells alone. The base is therefore laid out with ``constraints/rv40_recon_flow.sdc``, the functional constraints with ``pix_tready`` at the ECO's 50% outside; sign-off, the hand-off views and the base's budgets remain those of the functional constraints.

Units
-----

.. toctree::
   :maxdepth: 1

   units/syntax_input
   units/inverse_transform
   units/interpolator
   units/intra_predictor
   units/reconstruct
   units/deblocking_filter
   units/deblocking_structure
   units/pixel_output
   units/sequencer_and_registers

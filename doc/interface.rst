Interface of rv40_recon
=======================

The block takes parsed macroblocks (MBs) on the syntax stream and motion-compensation reference windows on the reference stream, and returns deblocked 4:2:0 pictures on the pixel stream. You set the picture size and start each picture through APB3. Every stream is AXI4-Stream with 64-bit data, and a beat passes in a cycle in which both tvalid and tready are high. All stream ports are in the core clock domain (``clk``).

Ports
-----

=================  =====  ========  ===========================================================
port               dir    width     function
=================  =====  ========  ===========================================================
clk                in     1         core clock, 133 MHz
rst_n              in     1         core reset, active low, asynchronous assertion
syn_tdata          in     64        syntax stream data
syn_tvalid         in     1         syntax stream valid
syn_tlast          in     1         last beat of an MB
syn_tready         out    1         syntax stream ready
ref_tdata          in     64        reference stream data
ref_tvalid         in     1         reference stream valid
ref_tlast          in     1         last beat of an MB's windows
ref_tready         out    1         reference stream ready
pix_tdata          out    64        pixel stream data
pix_tvalid         out    1         pixel stream valid
pix_tlast          out    1         last beat of a tile
pix_tuser          out    1         first beat of a picture
pix_tready         in     1         pixel stream ready
apb_pclk           in     1         APB clock, 50 MHz, asynchronous to ``clk``
apb_presetn        in     1         APB reset, active low, asynchronous assertion
apb_psel           in     1         APB select
apb_penable        in     1         APB enable
apb_pwrite         in     1         APB write
apb_paddr          in     12        APB byte address
apb_pwdata         in     32        APB write data
apb_prdata         out    32        APB read data
apb_pready         out    1         APB ready
apb_pslverr        out    1         APB error
irq                out    1         interrupt, active high, level, in the APB clock domain
test_mode          in     1         test mode, 0 in functional operation
scan_en            in     1         scan shift enable, 0 in functional operation
scan_in            in     16        scan chain inputs
scan_out           out    16        scan chain outputs
=================  =====  ========  ===========================================================

Every stream input is captured in a register before any logic, and every stream and APB output comes from a register. ``syn_tready`` and ``ref_tready`` therefore come from registers, and each input has a two-entry skid buffer behind its port register. Two kinds of input pass logic before their register, because the protocol needs their value in the same cycle. ``pix_tready`` selects the next beat into the pixel port registers, since a registered copy would send a beat twice whenever the receiver stays ready. The APB address and write inputs are decoded in the setup phase into the registers of ``apb_prdata`` and ``apb_pslverr``, so that every access completes without a wait state. The APB path has 10 ns inside. The ``pix_tready`` path has 4.5 ns inside in the base revision and 3.75 ns in the ECO revision, the least of the inputs that pass logic before their register. The reference inputs have less time inside in the ECO revision (3.375 ns), but each of them goes straight into its port register.

Picture geometry
----------------

A picture is ``W`` MBs wide and ``H`` MBs high, with 1 <= W <= 80 and 1 <= H <= 45. MB ``(x, y)`` covers luma rows ``16y`` to ``16y+15`` and columns ``16x`` to ``16x+15``, and chroma rows ``8y`` to ``8y+7`` and columns ``8x`` to ``8x+7`` of both Cb and Cr. MBs arrive in raster order, MB number ``m = y*W + x``. Pixels are unsigned 8-bit values. In a 64-bit word of pixels, pixel ``i`` (counted from the left) is in bits ``8i+7`` to ``8i``.

The 4x4 blocks of an MB are numbered 0 to 15 for luma in raster order (block ``b`` at block row ``b/4`` and block column ``b%4``), 16 to 19 for Cb and 20 to 23 for Cr, each chroma set in raster order. Number 24 is the luma DC block of an intra 16x16 MB. The four 8x8 quadrants of an MB are numbered 0 to 3 in raster order (quadrant ``q`` at ``qx = q%2``, ``qy = q/2``).

Syntax stream
-------------

Each MB is six header beats, then four beats for each coded block, with ``syn_tlast`` on the MB's last beat.

Header beat 0:

=========  ============  =====================================================================
bits       field         meaning
=========  ============  =====================================================================
2:0        mb_type       0 intra 4x4, 1 intra 16x16, 2 forward, 3 backward, 4 bidirectional, 5 skip
7:3        qp            quantizer, 0 to 31
31:8       cbp           coded-block bits, bit ``8+b`` for block ``b`` (0 to 23)
32         dc_coded      intra 16x16 only: the luma DC block is coded
34:33      luma16_mode   intra 16x16 only: 0 vertical, 1 horizontal, 2 DC, 3 plane
63:35      reserved      ignored, to be written as 0
=========  ============  =====================================================================

The header carries no chroma mode, because RV40 derives the chroma prediction of an intra MB from its luma modes. An intra 16x16 MB predicts chroma in ``luma16_mode``, with plane taken as DC, and an intra 4x4 MB predicts each 4x4 chroma block with the 4x4 mode of a luma block. The intra predictor's section of the specification (:doc:`units/intra_predictor`) gives the rules.

Header beat 1 holds the sixteen 4x4 prediction modes of an intra 4x4 MB, block ``b`` in bits ``4b+3`` to ``4b``: 0 vertical, 1 horizontal, 2 DC, 3 diagonal down-left, 4 diagonal down-right, 5 vertical-right, 6 horizontal-down, 7 vertical-left, 8 horizontal-up. It is ignored for other types.

Header beats 2 and 3 hold the forward vectors of quadrants 0, 1 and 2, 3, and beats 4 and 5 the backward vectors. Each vector is ``x`` then ``y``, signed 16-bit in quarter luma pixels, so beat 2 is ``{q1.y, q1.x, q0.y, q0.x}``. Forward and skip MBs use the forward vectors, backward MBs the backward ones, and bidirectional MBs both. Unused beats are ignored. A 16x16, 16x8 or 8x16 partition is sent as four quadrant vectors, equal where the partition covers more than one quadrant.

The coefficient blocks follow in this order: the luma DC block (24) if ``dc_coded`` is set in an intra 16x16 MB, then every block ``b`` from 0 to 23 whose cbp bit is set. A skip MB has no coefficient blocks whatever its cbp field says, and its cbp is taken as 0. Beat ``j`` of a block (0 to 3) holds coefficient row ``j``, the coefficient of column ``i`` in bits ``16i+15`` to ``16i``, as a signed 16-bit quantized level in raster order (after the entropy unit's inverse scan). In an intra 16x16 MB, coefficient (0, 0) of luma blocks 0 to 15 is ignored, since the DC block supplies it.

Malformed syntax
~~~~~~~~~~~~~~~~

The block counts the beats that an MB's header calls for. It reacts to a fault as follows and raises ``SYNTAX_ERROR``, recording the first faulty MB's number in ``SYNTAX_ERROR_MB``. Decoding goes on, so the picture keeps its size and every later MB is decoded normally.

=============================================  =========================================================
fault                                          outcome
=============================================  =========================================================
mb_type 6 or 7                                 the MB is decoded as intra 16x16, DC luma and chroma, with no residual. Beats up to tlast are discarded, and no reference data is expected for it
4x4 mode 9 to 15                               that block, and a chroma block that takes its mode, is predicted in DC mode
``syn_tlast`` before the MB's last beat        the MB ends there and its missing coefficients are 0
no ``syn_tlast`` on the MB's last beat         later beats are discarded up to and including the next beat with ``syn_tlast``
=============================================  =========================================================

Between pictures, and after the last MB of a picture, ``syn_tready`` stays low, except that after a faulty last MB at most two beats of the next picture can be accepted, and they are kept for it.

Reference stream
----------------

For every forward, backward, bidirectional or skip MB the fetch engine sends the MB's reference windows, in MB order, with ``ref_tlast`` on the MB's last beat. Intra MBs (and MBs with mb_type 6 or 7) have none. The windows come for each direction that the MB uses, forward first, and within a direction for quadrants 0 to 3. Each quadrant has three windows:

==========  ======  ======================  ==============================================
window      rows    words a row             pixels used
==========  ======  ======================  ==============================================
luma        13      2                       columns 0 to 12 (13 to 15 are sent as 0)
Cb          5       1                       columns 0 to 4 (5 to 7 are sent as 0)
Cr          5       1                       columns 0 to 4
==========  ======  ======================  ==============================================

A quadrant is thus 36 beats, a one-direction MB 144 beats and a bidirectional MB 288 beats. Each window row starts on a beat. Luma window pixel ``(r, c)`` is the reference picture's luma at row ``16y + 8qy + (mv.y >> 2) - 2 + r`` and column ``16x + 8qx + (mv.x >> 2) - 2 + c``, with ``>>`` an arithmetic shift. Chroma window pixel ``(r, c)`` is at row ``8y + 4qy + cy_int + r`` and column ``8x + 4qx + cx_int + c``, with ``cx_int = (mv.x + s) >> 3``, where ``s`` is 1 for a negative ``mv.x`` and 0 otherwise, and ``cy_int`` alike. This is the integer part of the chroma vector, which is half the luma vector rounded toward zero. Coordinates outside the reference picture are clamped to its edge.

The block writes these beats into a 512-word reference store and accepts the next MB's windows while it reads the current ones. A write waits while the store is full, while four MB ends are already listed, and in a cycle in which the interpolator reads the same bank. ``ref_tready`` falls once the skid buffer behind the port register has filled, one or two cycles after writes start to wait. A tlast that falls elsewhere than on an MB's last expected beat raises ``REFERENCE_ERROR``. ``ref_tready`` can stay high after a picture's last window, until the picture ends: the fetch engine may send the next picture's windows at once, and the words taken before that picture starts are kept and used for it. A picture ends at the first core clock edge after its last pixel beat has passed at which every unit has also finished the picture's last step (in every picture of the testbench, the edge after the one at which the last pixel beat passes). ``ref_tready`` is low from the next edge until the first edge after the next picture starts, and the fetch engine may also wait for START.

Pixel stream
------------

The pixel stream sends each picture as ``(W+1) x (H+1)`` tiles in raster order. A tile holds pixels that no later filtering changes. Tile ``(tx, ty)`` covers luma rows ``16ty-4`` to ``16ty+11`` and columns ``16tx-4`` to ``16tx+11``, and chroma rows ``8ty-4`` to ``8ty+3`` and columns ``8tx-4`` to ``8tx+3`` of Cb and of Cr. It is 48 beats:

=========  ===========================================================================
beats      content
=========  ===========================================================================
0 to 31    luma row ``16ty-4+r`` for ``r = beat/2``, columns ``16tx-4+8*(beat%2)`` to ``+7``
32 to 39   Cb row ``8ty-4+(beat-32)``, columns ``8tx-4`` to ``8tx+3``
40 to 47   Cr row ``8ty-4+(beat-40)``, columns ``8tx-4`` to ``8tx+3``
=========  ===========================================================================

Positions outside the picture (negative, or past its right or bottom edge) are sent as 0 and are to be discarded. Tiles ``(W, ty)`` carry the right four luma columns and chroma columns of the picture, and tiles ``(tx, H)`` the bottom four rows. ``pix_tlast`` is high on beat 47 of every tile, and ``pix_tuser`` on beat 0 of tile ``(0, 0)``. The block holds a beat while ``pix_tready`` is low, with tdata, tlast and tuser unchanged.

APB registers
-------------

The APB3 slave answers every access with no wait state: ``apb_pready`` is high in each access phase. Addresses are byte addresses, and every register is a 32-bit word at an address that is a multiple of 4. Any other address, including one that is not a multiple of 4, is unmapped. Bits not listed read 0 and are ignored on write.

=======  ====================  ======  ==========  ================================================================
address  register              access  reset       fields
=======  ====================  ======  ==========  ================================================================
0x000    ID                    RO      0x52563430  constant
0x004    CONTROL               WO      0           bit 0 START: starts a picture; a read returns 0
0x008    PICTURE_SIZE          RW      0           bits 6:0 WIDTH_MBS, bits 13:8 HEIGHT_MBS
0x00C    STATUS                RO      0           bit 0 BUSY, bit 1 CORE_IN_RESET
0x010    INTERRUPT_STATUS      RW1C    0           bit 0 PICTURE_DONE, bit 1 SIZE_ERROR, bit 2 SYNTAX_ERROR, bit 3 REFERENCE_ERROR, bit 4 CORE_RESET
0x014    INTERRUPT_ENABLE      RW      0           one enable for each bit of INTERRUPT_STATUS
0x018    MB_COUNT              RO      0           bits 12:0, MBs reconstructed in the last picture
0x01C    SYNTAX_ERROR_MB       RO      0           bits 12:0, number of the first MB with a syntax fault in the last picture
=======  ====================  ======  ==========  ================================================================

``apb_pslverr`` is high in the access phase of an access to an unmapped address, of a write to a read-only register, and of a write to PICTURE_SIZE or CONTROL while BUSY is 1. Such a write changes nothing. A read of an unmapped address returns 0.

A write of 1 to START while BUSY is 0 sets BUSY and hands PICTURE_SIZE to the core. The core checks the size. If it is out of range the core raises SIZE_ERROR and BUSY falls, and no stream port accepts data. Otherwise the core accepts the picture's W x H MBs, and once the last tile's last beat has left it reports MB_COUNT and SYNTAX_ERROR_MB, raises PICTURE_DONE (and SYNTAX_ERROR or REFERENCE_ERROR if a fault was seen), and BUSY falls. Status reaches the registers 6 or 7 APB cycles after the core clock edge at which the picture's last pixel beat passes, and ``irq`` follows one cycle later. SYNTAX_ERROR_MB reads 0 after a picture without a syntax fault. ``irq`` is the OR of the INTERRUPT_STATUS bits that INTERRUPT_ENABLE enables, from a register.

Where accesses meet
~~~~~~~~~~~~~~~~~~~

- A write of 1 to an INTERRUPT_STATUS bit in the cycle in which the core sets it leaves the bit set, because the event wins.
- START and PICTURE_SIZE are separate registers, so a size and a START never arrive in one access. You write the size first.
- A read of STATUS in the cycle in which BUSY changes returns either value.

Resets
------

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Each is asserted asynchronously and released through a two-stage synchronizer in its own clock domain, so its domain's clock must run for release. Each must be held low for at least 8 periods of the slower clock, which is 160 ns in functional operation and 320 ns with both clocks at 25 MHz. That length lets the other domain see the reset through its own synchronizer.

=====================  ===================================================================================================
reset                  outcome
=====================  ===================================================================================================
``rst_n`` alone        The core stops at once. The stream ports accept and send nothing until the core has left reset and a new picture is started: ``syn_tready``, ``ref_tready`` and ``pix_tvalid`` are 0. The APB registers keep their values, except that BUSY falls, CORE_IN_RESET is 1 while the core is in reset, and CORE_RESET is raised. CORE_IN_RESET rises within 3 APB cycles after ``rst_n`` falls and falls within 3 core cycles plus 3 APB cycles after ``rst_n`` rises. A start or status transfer in flight is abandoned on both sides, and a START is ignored if CORE_IN_RESET is 1 in the write's access phase. The upstream units must restart their streams from the first MB of a picture.
``apb_presetn`` alone  The registers return to their reset values and ``irq`` to 0, and ``apb_pready`` is 0 while the reset is low. A picture in progress in the core runs to its end, and its status is discarded. The core takes no new picture until START is written again.
both                   Both domains return to their reset values. CORE_RESET is not raised when the two resets overlap, and CORE_IN_RESET reads 0 for 2 APB cycles after the APB reset ends. A core reset that begins in the first APB cycle after the APB reset's release has taken effect counts as overlapping and raises no CORE_RESET, one that begins later raises it, and one that begins at the end of that cycle can do either.
=====================  ===================================================================================================

After a reset ends, you can make an APB access in the first cycle after the release has taken effect, and it is served normally.

Test ports
----------

In functional operation ``test_mode`` and ``scan_en`` are 0. In scan shift ``test_mode`` is 1 and ``scan_en`` is 1 while the chains shift and 0 for a capture cycle, both clocks run at 25 MHz from the tester, and each chain ``k`` shifts from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold the core-clock flip-flops and chain 15 the APB-clock flip-flops. In the RTL the scan outputs are 0, and the chains are stitched during layout. With ``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n`` and ``apb_presetn`` reach the flip-flops directly. The tester changes ``scan_en`` only while both clocks are stopped.

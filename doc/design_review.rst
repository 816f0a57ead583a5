Design review
=============

The plan was reviewed against the requirements before design work started, by reading concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second reading of the plan added case S1, a review of the signed-off layouts added cases C1 to C3, and the layouts that fixed them added case C4. The area recovery of the deblocking filter was reviewed the same way and added cases R12 and R13, the power plan of release 1.2 added cases R14 to R18, and the plan of release 1.3 for the east column's routing room added cases R19 to R21, with the findings of the release 1.2 layout's review (F1 to F3). Each row gives the failing case, its severity, the change that the design carries, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 1280 pixels a chroma row is 80 words. Four rows of one plane need 320 words against a 256-word buffer, so MB columns 64 to 79 overwrite columns 0 to 15 before the next row reads them. The above-row chroma buffer was sized at 80 words where Cb and Cr need 160.
     - high
     - The six line buffers form one 1,536-word store with the map of the specification (1,360 words used), and the above-row chroma buffer holds Cb in words 0 to 79 and Cr in 80 to 159.
     - Bench run ``wide`` (80x2 MBs, every pixel compared with the model, MB columns 64 to 79 included).
   * - R2
     - A two-entry header store serves three stages, so MB n+1's header overwrites MB n-1's while MB n-1 is deblocked, and an intra MB followed two MBs later by a skip MB is filtered with the wrong strength, QP and coded bits.
     - high
     - Three records live at once, one a stage, copied at step boundaries. The filter keeps the left MB's record and the line buffers the above row's.
     - Bench runs with a random MB-type mix and a new QP every MB (``inter``, ``bidir``), and the assertions in ``mb_sequencer`` that a stage's record loads only at a step boundary.
   * - R3
     - RV40 filters an MB's bottom boundary in that MB's own pass, with the vertical edges of its bottom block row and its own QP. Filtering it in the lower MB's pass on rows stored after the upper MB's edges gives other pixels for stacked inter MBs with different QPs.
     - high
     - The filter follows RV40's edge order: the bottom block row's edges are deferred to the pass of the MB below, its rows go to the line buffers as they stand at the deferral, and its QP, strengths and masks go into its record. The last MB row is flushed, and the flush counts in the cycle figures.
     - The model's order check (stacked MBs with differing QPs in every intra and inter pairing), bench runs ``intra``, ``inter`` and ``bidir`` compared bit for bit, and the workload's cycle figure, which includes the flush.
   * - R4
     - Metal5 is horizontal and TopMetal1 carries the grid, so no signal crosses a strip from north to south. With 784 um strips in an 800 um column about 64 vertical tracks remain for more than 200 nets.
     - medium
     - Every strip has a vertical channel of at least 50 um at both ends that are not flush with the core edge, sized from a count of the crossing nets.
     - The crossing count in run ``first_synthesis`` (at most 249 nets for each end channel, against 798 tracks), and the sign-off command's routing check with no violation in run ``closure_final``. Overflow at the strip ends was not counted separately.
   * - R5
     - A 40 um channel between facing 256x64 strips must hold about 280 registers, 150 hold cells, clock buffers and ties (21,000 to 24,000 um2 in 31,400 um2), and has no legal row at the stock 40 um halo.
     - medium
     - Channels between facing strips are about 100 um, with a halo of at most 10 um on pin edges.
     - The floorplan check (halos, keep-outs, orientation) in CI and in run ``closure_final``. The placed density of each channel is not recorded.
   * - R6
     - Moving the reference input registers toward the ECO's east-third pins lengthens their frozen leaf clock nets by 400 to 600 um, which moves those sinks by 0.1 to 0.2 ns and can break the 100 ps match with the base.
     - medium
     - The ECO moves pins and adds data buffers only. The port registers stay where the base placed them, beside the base's pins in the west third of the north edge, and the ECO buffers their 1.8 mm nets to the new pins. The interface report gives the port paths against both budgets.
     - The ECO's clock-tree comparison against the base, which also compares the arrival at each interface's port registers (run ``closure_final``: the ECO moved no cell), and ``make interfaces`` on both layouts.
   * - R7
     - An APB reset in the cycle in which the core captures the configuration hands it a mixed value (a width of 0, so a row never ends). A core reset during a status capture mixes the MB count.
     - medium
     - The configuration is written only while the core is idle. A reset on either side aborts a handshake in flight on both sides, and a value captured while the other side was in reset is discarded. The core checks the size (1 to 80 by 1 to 45 MBs) and raises SIZE_ERROR instead of starting.
     - Bench reset runs: each reset alone and both together, asserted in each cycle of both handshakes at the minimum length, with an access in the first cycle after each reset, and from random start states in the sign-off command's gatesim check (run ``closure_final``), and run ``size_error``.
   * - R8
     - Cells added after synthesis (ties, SRAM hold cells, clock buffers) come to about 4,700, so the routed count runs about 15% above the synthesized one. One tie cell for each tied macro pin alone is up to 2,700 cells.
     - medium
     - The size is counted as sign-off counts it, from the synthesized logic cells without buffers and ties, with the routed count beside it. Tied macro pins share tie cells up to the kit's fanout of 8.
     - The first synthesis's run record, with the count by unit, and the routed count of the first full pass.
   * - R9
     - Scan outputs are tied low in the RTL but driven by the last flip-flop of a chain after stitching, so equivalence fails on them, and in the functional mode they are unconstrained endpoints.
     - medium
     - The scan ports are listed as inserted ports, the equivalence reference leaves the scan outputs out, and the constraints give the scan ports delays in both modes.
     - The sign-off command's rtl check (the routed netlist against the RTL) and sdc check in both modes, in run ``closure_final``.
   * - R10
     - The plan listed a chroma DC transform, which RV40 does not have. It would change every coded chroma block.
     - low
     - The inverse transform has the luma DC transform only.
     - Model cases of coded chroma blocks with large DC levels, compared bit for bit (unit bench of the transform and bench run ``intra``).
   * - R11
     - Choosing the interpolator width to bring the cell count nearest 32,000 could pick a wider interpolator than throughput needs, which would read as logic added for size.
     - low
     - None. The requirements name the width as the sizing parameter, with 4 to 8 accepted, and each width is a working design whose throughput target moves with it.
     - The first synthesis's run record: the count at the chosen width and the cycle figure at that width.
   * - S1
     - Deferring an MB's bottom block row reverses RV40's edge order at MB corners. In an intra picture with A and B on top, C below A and D below B, RV40 filters B's A|B edge on rows 12 to 15 before C's strong top edge reads A's right columns, and the deferral puts C's top edge first. The filters are nonlinear, so pixels on both sides of the A/C edge differ.
     - high
     - The strong top-edge segment of an MB's last block column (luma and chroma) is held back until the next pass has run the above-right MB's deferred edges, and is filtered before that pass's own left edge. The reference model filters in RV40's own order.
     - The model's order check, which fails without the hold-back and passes with it, and bench run ``intra`` on pictures of 2x2 MBs and larger.
   * - C1
     - In the routed layouts of run ``eco_revision`` the pixel output registers sat 1.2 mm from their pins, because the macro step's soft blockage covered the pixel window, and kept 3 ps at the ECO's 50% budget.
     - medium
     - The port registers of every interface are fixed beside their pins through global placement, and only the window in front of the pins is cut out of the channel blockages.
     - ``make interfaces`` in run ``closure_final`` (pixel outputs at 50% on the ECO layout: +2.637 ns).
   * - C2
     - In the same layouts ``scan_en`` was held constant in both modes, so its tree, 26 to 33 levels deep after the repairs, and the change from shift to capture were timed nowhere.
     - medium
     - The shift constraints time ``scan_en`` from its pin. It and both reset trees are planned trees of at most eight loads a buffer, held from the repairs, with two delay cells at the enable's root for hold.
     - Run ``closure`` (shift hold and slack pass in the partial sign-off) and ``make enable-trees``.
   * - C3
     - In the same configuration the ECO revision's 55% and 50% budgets came after the locked entries, where the first matching entry binds, so an ECO SDC at the base budgets would have passed.
     - medium
     - The ECO budgets stand in a limits file of their own, included ahead of the locked one.
     - Run ``closure``: a probe with the base SDC under the ECO limits fails the sdc check at 4.125 and 3.75 ns.
   * - C4
     - With the port registers beside their pins, the core clock's skew at the slow corner rose to 0.685 ns against 0.6. Synthesis gives each enable one clock gate, and the deblocking filter's gated banks spread over up to 500 by 1000 um, so up to 2.5 mm of the tree ran below a gate, in the filter's crowded channels, where the routed wires read up to 0.35 ns slower than the estimates that the tree was balanced on.
     - high
     - Each gate with more than 64 registers, or more than 8 that lie over 350 um apart, is copied for each group of nearby registers after global placement. A leaf's sinks beyond a strip get one buffer on each side of it, and the SRAM tap is delayed until the SRAMs lead the latest register by at most 0.45 ns and their mean arrival is 0.05 ns after the earliest register's.
     - Run ``closure_final``: the clock-tree check at every corner in both modes (skew 0.412 ns at the slow corner), and the sign-off command's clocks check.
   * - R12
     - With one line a cycle through a lane of about nine stages, up to three segments are in flight. An inter MB at x = 0 with only blocks 11 and 12 coded filters the bottom segment of block (1, 3), then the independent bottom segment of (2, 0), then the bottom segment of (2, 3), which reads row 9. A check against the previous segment alone lets the third start on a window read made before the first wrote row 9 back (pixel (16y+10, 12) leaves as 105 instead of 104 at qp 20).
     - high
     - A segment starts only when the write buffer of its parity is free, so at most two segments are between their first line and their last write. The new one is checked against the other, lines that the lane returns are written into every open slot that holds them, and a slot's reads wait for write buffers that returned lines before the slot opened.
     - ``model/check_lane.py`` on the review's case and 60 random coded-block patterns (it fails without the hazard check or the read wait), unit case ``w2h2_between`` and every other unit case, and the 12 top-level runs. Unit cases ``w7h2_reopen`` and ``w3h2_reopen`` fail with a slot's wait on the write buffer of its own parity taken out, which the top-level runs do not catch (see Verification, Coverage and mutants).
   * - R13
     - The line-bank wrappers tied the bit mask high, so every write was a whole word. In a deferred iteration the left segment of block (3, 0) and the bottom segment of (3, 1) are independent but write different pixels of word 2x of banks 0 to 3, and the later whole-word write would carry the old copy of the first one's pixels.
     - high
     - The line banks take a bit mask from a register, and each write-back writes only the pixels that its segment can change.
     - Unit case ``w3h3_deferred`` (every deferred corner with both segments filtered) and the top-level P and B picture runs; with the mask forced high the unit bench fails.
   * - R14
     - The chip balances its neighbors' trees to this block's clock arrivals. Newly gated banks and their copies rebuild the tree, and a rise of 0.3 ns in the mean arrival at the port registers leaves the pixel outputs 0.3 ns late at the neighbor while the block's own sign-off, which counts budgets from its new mean, still passes.
     - high
     - The core clock's insertion delay at each mode and corner and the mean arrival at each interface's port registers stay within 0.1 ns of release 1.1's.
     - ``make clock-compare-release`` in ``make signoff`` (the base's clock-tree check against release 1.1's, kept in ``tests/cases/clock_tree_release_1_1.log``), beside the ECO's comparison with the new base.
   * - R15
     - A word held for reuse goes stale when another unit writes it. In a picture 1 MB wide, intra MB (0,1) reads above-row word 0, the reconstruction unit then writes MB (0,1)'s bottom row there, and intra MB (0,2) predicts from MB (0,0)'s row if the read is skipped.
     - medium
     - No unit holds an SRAM word in place of a read; the reconstruction unit reads each MB's above row at the MB's start. The specification states this under SRAM accesses.
     - The reconstruction unit bench's intra pictures ``1x4`` and ``2x4``; with the above-row read left out for pictures up to two MBs wide, the bench fails with 279 errors. The locked top-level runs.
   * - R16
     - Gates inferred by synthesis would not be the ``clock_gate`` wrapper, and a test enable tied low lets a gated bank of 140 segment registers hold during shift on a cycle where its enable logic gives 0, so the chain loses bits.
     - medium
     - Every new gate is an instance of ``clock_gate`` in the RTL with ``scan_en`` on its test enable, and synthesis infers none. The specification lists each gate with its registers and enable.
     - The scan shift simulation through every chain (``make scan-shift``), and the clock-tree check's items that every gate cell is a wrapper's cell or its split copy and that every gate's test enable comes from ``scan_en``.
   * - R17
     - The pixel output queue loads on ``pix_tready``. Gated by that condition, it puts a port on a gate's enable, whose clock leads the registers by the gate and its leaf buffers, inside the ECO's 50% budget and outside the port report.
     - medium
     - No input port reaches a gate's enable in the same cycle. The pixel output queue, ``pix_tdata``, the syntax and reference port registers and the APB registers keep their multiplexer enables.
     - The port budgets of both revisions in sign-off, and the interface report (``make interfaces``), which lists each port's first register.
   * - R18
     - Energy tied only to release 1.1 by a factor lets a slower workload meet the power figure.
     - low
     - The goals are at most 60 mW and at most 7,880 nJ on the locked workload run (1.1: 73.5 mW, 9,648 nJ, 131,294 ns, 672 cycles an MB).
     - The sign-off goals ``power_mw`` and ``workload_energy_nj`` in both revisions, and ``bench_mb_cycles``.
   * - R19
     - The plan counted about 400 nets at a line-bank channel's mouth from two strips' pins, but the six line banks share one write data and one mask register, so a mouth carries 278 distinct nets, and taller channels alone would leave the overflow at the closed east ends, where only a few pins' nets run. Nets with loads on both sides of a strip must be routed round its west end.
     - high
     - Before any strip moved, run record wires_1_2 read the usage by layer at the router's tightest areas, the mouths and the strips' east ends, and listed the nets through the fullest gcells with their pins and drivers (``scripts/channel_nets.py``). It found the MB buffers' capture and write registers and selects, and the pixel port buffers, on the far side of a strip. Release 1.3 fixes each strip's read capture and write registers and the MB buffers' selects beside their pins, keeps the channels closed to other logic through global placement, moves tie cells beside their pins, keeps the pixel port registers between their strips, and gives each pair of line banks its own write data and mask register (a driver on each side). The masks are one bit a pixel.
     - Run records wires_1_2 and release_1_3: the net counts at each mouth and strip end, the hotspot net lists, the router's overflow and the congestion summary before and after, and the longest detours before and after.
   * - R20
     - With four 180 um channels the pixel window would move down 131 um: either the 68 pixel pins move, which changes the abstract that the chip holds, or their nets detour about 1.6 mm round ``u_line_bank3``.
     - medium
     - The pixel window stays at 889.04 to 1009.04 um over the core's bottom, the upper channels take the 115 um each that is left above it, and every pin takes its release 1.2 position from a committed list.
     - The floorplan check's pin positions against release 1.2's lists (``tests/cases/pins_release_1_2_base.txt`` and ``_eco.txt``, both revisions), which failed on release 1.3's first floorplan with the 67 syntax pins 33.6 um off; the view check of the abstract (``make views-check``).
   * - R21
     - The plan's fallback moved the MB pair to the south end of the deblocking datapath, where a 784 um strip, only mirrored, would cover the clock pin at the middle of the south edge.
     - low
     - The fallback is dropped. The MB buffers stay at the foot of the east column and get their channel height from the count (229.06 um).
     - The floorplan log of strip positions (``floorplan:`` lines of every build), and the clock-tree comparison with release 1.1 (``make clock-compare-release``).
   * - F1
     - Release 1.2's layout kept one buffer whose output drives nothing (``rebuffer27718``).
     - low
     - The ECO-limits stage removes every standard cell whose outputs drive nothing after each of its repairs, and the final stage stops on any that is left (``flow/dangling_cells.tcl``).
     - ``dangling:`` lines of the base and ECO builds; the final stage's check stops on a probe buffer added to a copy of the routed layout (check list of the verification plan).
   * - F2
     - Removal at the core reset synchronizer in scan shift met by 1 ps at the fast corner, by what the placement left: the reset pin reached the synchronizer through its port buffer alone, against about 1.2 ns of clock latency.
     - medium
     - A delay cell (``sg13g2_dlygate4sd1_1``, held from the repairs) stands beside the synchronizer in front of both stages' reset pins, so that the design sets the margin.
     - The sign-off command's removal and recovery items at every corner, in run record release_1_3.
   * - F3
     - The strict antenna deck and the layout's own IR report ran on the base only.
     - low
     - Both run on both revisions' release GDS and layouts.
     - ``make antenna-strict`` and ``make ir-report`` on the base and the ECO revision of the release build, in run record release_1_3.
   * - R22
     - Each spare gate hung from a finished leaf puts its two flip-flops one stage (about 0.145 ns at slow) after the leaf's other sinks, past release 1.1's arrivals by up to 0.08 ns, with skew up to about 0.59 ns.
     - high
     - The spare gates' clock pins join the clock ports' nets before global placement, so the tree builder takes them with the functional gates, above the leaf buffers and off the port registers' and synchronizers' leaves (``flow/spare_cells.tcl``). The constraints take the spare enables as high, so the spare flip-flops are timed and count as sinks in both modes; a delay at the register tap brings the registers' mean arrival back to release 1.3's (``flow/cts_repair.tcl``).
     - The clock-tree comparison with release 1.1 in make signoff (``make clock-compare-release``: insertion delay, skew and port-register arrivals at every corner, both modes), and the sign-off command's hold in scan shift at every corner, in run record release_1_4.
   * - R23
     - One tie cell a group would drive 25 inputs, over the kit's fanout of 8, and a repair that buffered them would touch spare cells.
     - medium
     - Four ties a group (three ``tielo``, one ``tiehi``) driving 8, 8, 4 and 5 inputs, held from the repairs with their nets; a group is 78.24 um and 295.75 um2.
     - The sign-off command's electrical check (fanout), and the final stage's spare check (``flow/spare_check.tcl``: every spare input on a driven net, every tie on at most 8 inputs), which stopped on a database with one spare input opened (``make spare-checks-bad``).
   * - R24
     - Reach measured straight through the strips leaves the east column's channel registers about 700 um from a group, and a square 150 um grid leaves points exactly at the reach before straps and bands shift the groups.
     - medium
     - Reach is a Manhattan route round the macros. Each facing channel has groups in both register bands at its east end and middle, and the lattice is staggered (220 um by 110 um, within 110 um of every point), kept where logic stands and filled beside far cells (``scripts/spare_groups.py``).
     - ``make spare-reach`` on both revisions' routed DEF, which failed on a copy with the group in the pixel output's window (``spare_g162``) taken out (``make spare-checks-bad``); in run record release_1_4.
   * - R25
     - The spare gates are bare ``sg13g2_slgcp_1`` cells, so the check that every clock gate is a ``clock_gate`` wrapper instance fails on each.
     - low
     - The clock-tree check admits a gate named ``spare_gNNN_gate`` only with its enable on a ``tielo`` and its test enable from ``scan_en``, and fails any other bare gate.
     - The clock-tree check (``make clock-tree``), which failed on a copy of the routed DEF with ``spare_g000_gate``'s enable moved to a functional net (``make spare-checks-bad``).
   * - F4
     - Release 1.3's placed timing was -1.385 ns: the channels open after global placement and legalization put a select of the deblocking filter into the lower line-bank channel, across ``u_line_bank4`` from its load.
     - high
     - No cell whose inputs or outputs reach another gap of the east column, or none of whose connections is in its own gap, stands in a gap after any stage (``flow/channel_cells.tcl``, at global and detailed placement, the tree, the global-route repair, each ECO round, and the final check); clock-gate copies and tree levels keep to one gap; the bay closes beyond 300 um after global placement; setup is repaired again on the legal placement.
     - Each stage's ``channels:`` line (cells in each gap, 0 across a strip), the final stage's stop on a database with one buffer moved across a strip (``make spare-checks-bad``), and placed timing on the release build (``make timing``), in run record release_1_4.
   * - F5
     - Removal at the core reset synchronizer in scan shift was 0.059 ns at fast against the 0.1 ns that its delay cell was chosen for.
     - medium
     - The delay cell is a ``sg13g2_dlygate4sd3_1`` (about 0.18 ns more at fast).
     - ``make sync-reset`` (removal and recovery at both stages in each mode and corner: removal in shift 0.641, 0.300 and 0.180 ns on the release build) and the sign-off command's removal and recovery items at every corner, in run record release_1_4.
   * - F6
     - The flow's port-register measure read about 0.06 ns earlier than sign-off's, so a group could get a leaf buffer that sign-off did not ask for.
     - medium
     - The ECO-limits stage writes the routed DEF, extracts it as sign-off does (the open tool, the kit's rules and cut resistances, one SPEF) and times it with the clock-tree check's own measure at the slow corner alone (``flow/port_clocks.tcl``); both figures are printed side by side.
     - ``port clocks:`` lines of the release build, and the clock-tree comparison with release 1.1 at sign-off, in run record release_1_4.
   * - F7
     - The static IR drop had two figures, sign-off's 0.108% and the layout's own 0.65% on VSS, not reconciled for three releases.
     - low
     - One controlled comparison (``scripts/ir_compare.tcl``): the factor is the flow database's layer resistances (Metal1 at 1.367 ohm a square against the technology LEF's 0.135, cuts at a tenth), which the own report read; it now sets the LEF's values. Sign-off's figure is the block's share of the 2% limit.
     - Run record ir_reconciliation, and ``make ir-report`` on both revisions of the release build.
   * - F8
     - The longest detours were the scan-enable and reset trees' levels round the strips (``scan_enable_tree_3_23_out``: 3.2 mm routed for 1.0 mm of half-perimeter).
     - low
     - Each tree level groups the nodes of one gap of the east column among themselves, and a gap's last node joins the nodes outside at the gap's mouth (``flow/enable_trees.tcl``).
     - ``make enable-trees`` and the longest tree nets against their half-perimeter on the release build, in run record release_1_4.

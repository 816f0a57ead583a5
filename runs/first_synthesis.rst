First synthesis and placement
=============================

This run took the whole RTL for the first time through synthesis, the floorplan with all 14 macros and the pins, the power grid, scan swap and stitching, and placement (``make place``). It was made at 23:28 UTC on the RTL of commit 6c29372, with the intra predictor's chroma change in progress in the working tree, at ``INTERP_LANES = 6``. Synthesis took 25 s and the flow to detailed placement about 50 s on 8 threads.

.. image:: first_synthesis/placed.png
   :width: 600

Size
----

Synthesis counted 66,334 cells: 49,858 logic cells, 12,990 registers, 3,472 buffers and 14 macros (cell area 1.138 mm2 before scan). Counted as the sign-off counts it, without buffers and ties, that is 62,848 cells against the specification's estimate of about 32,000.

======================  ========  =========
unit                       logic  registers
======================  ========  =========
u_deblocking_filter       20,034      4,303
u_intra_predictor          9,190        775
u_interpolator             8,286      2,924
u_inverse_transform        7,078      1,793
u_reconstruct              2,143      1,677
u_syntax_input               874        453
u_mb_sequencer               553        384
u_pixel_output               483        203
u_reference_input            452        343
u_apb_registers              270        131
other (top, wrappers)        495          4
total                     49,858     12,990
======================  ========  =========

The unit syntheses of the interpolator gave 10,141 cells at 4 lanes, 12,076 at 6 and 13,659 at 8. A bidirectional worst-case MB takes 300 cycles in the interpolator at every width from 4 to 7 lanes and 299 at 8, because one store read a cycle bounds it, not the lanes. The width nearest the estimate is therefore 4, which removes about 1,900 cells and leaves the cycle figure unchanged. The deblocking filter holds most of the excess: about 2,560 bits of block registers with their selects, capture registers of eight macros, and two filter lanes. An attempt to move its working pixels into the spare words of the MB and line buffers was judged from unit syntheses: with one register row and one filter lane it would land near 11,000 cells, but only with a new control that overlaps the memory traffic with filtering, which was not built.

Timing
------

After placement and setup repair the functional mode at the slow corner gave these slacks by unit. The earlier run at 22:54 UTC, on the deblocking filter before its last area change, had met the 5% goal with a WNS of -0.068 ns.

======================  ==========  ===============  =====================================================
unit                    slack (ns)  failing ends     worst path
======================  ==========  ===============  =====================================================
u_deblocking_filter     -3.709      275              edge filter stage valid bit through a select and the weighted sums into a block row register, about 45 cell levels
u_inverse_transform     -0.420      17               ``tag_sum`` into the first-pass array
u_intra_predictor       +0.115      0
u_interpolator          +0.423      0
u_reconstruct           +0.601      0
======================  ==========  ===============  =====================================================

Hold before the clock tree is -0.62 ns, all on SRAM data inputs, which the clock tree stage repairs. The port paths against the base and ECO budgets (the ECO slack only subtracts the larger budget share, with the pins where the base has them):

==========  ======  ============  ==========  ==========  ==========
interface   side    base budget   base slack  ECO budget  ECO slack
==========  ======  ============  ==========  ==========  ==========
reference   input   45%           3.081       55%         2.331
reference   output  45%           2.892       55%         2.142
pixels      input   40%           1.099       50%         0.349
pixels      output  40%           2.020       50%         1.270
syntax      input   40%           3.637       40%         3.637
syntax      output  40%           3.248       40%         3.248
==========  ======  ============  ==========  ==========  ==========

Floorplan
---------

The core is the plan's 2368.80 by 1580.04 um. Placed utilization is 67.8% against the 53% target, since the RTL is about twice its estimate, so the floorplan check fails on utilization and lists it as open. At 53% the present cell area would need about 5.1 mm2 of core, about 2.76 by 1.84 mm. The outline is fixed at RTL freeze from the first routed pass.

The crossing count per strip end (review finding R4) stays below the 798 vertical tracks of each 191.6 um end channel. The largest counts are 249 nets at the east ends of ``u_ref_bank1`` and ``u_above_luma``.

Decisions
---------

- ``INTERP_LANES`` is set to 4, the width nearest the size estimate, with the same cycle figure as at 6 lanes.
- The deblocking filter's long paths are pipelined next, and the outline waits for the first routed pass.

This run did not check the clock tree, routing or any sign-off check after placement.

Whole sign-off of the closure changes
=====================================

Both revisions were rebuilt from a clean checkout of commit 9d1861c with an empty build folder (``make signoff``, 8 threads, started 17:25 UTC). The flow took 9 minutes from synthesis to both GDS files and the hand-off views, and the whole run, with both sign-off runs, the project's own checks and the ECO's equivalence proof, about 100 minutes. Every check of the sign-off command passed in both revisions except ``record``, whose figures were still those of run ``eco_revision``. The project's own checks passed except the floorplan check, which misses the utilization of the frozen outline in both revisions (54.1% against 53% within one point). Release 1.0 was therefore not made.

.. image:: closure_signoff/routed_base.png
   :width: 600

The routed base revision. The ECO revision (``closure_signoff/routed_eco.png``) differs only in the reference pins, which sit on the east third of the north edge, and their buffers.

.. image:: closure_signoff/placed_units.png
   :width: 700

The placement by unit. The port registers of each interface sit beside their pins, and the pixel output registers in the window between line banks 3 and 4 on the east edge.

.. image:: closure_signoff/congestion.png
   :width: 700

Global routing after its repairs. The fullest region is the deblocking filter's east half, on Metal2 and Metal3 between the reference bank and the line banks. The router reports 7,515 tracks over the adjusted capacity (6,454 on the layout of commit 0724153), and detailed routing ended with no violation.

Sign-off
--------

Base revision (``signoff/rv40_recon.toml``)::

    PASS  slack        39 of 39 items passed, 541 s
    PASS  clocks       16 of 16 items passed, 1250 s
    PASS  lvs          12 of 12 items passed, 2197 s
    PASS  drc          3 of 3 items passed, 2216 s
    PASS  rtl          7 of 7 items passed, 2273 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       10 of 16 items passed, 0 s
    SIGNOFF FAIL rv40_recon (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

ECO revision (``signoff/rv40_recon_eco.toml``)::

    PASS  frozen       5 of 5 items passed, 854 s
    PASS  rtl          7 of 7 items passed, 1934 s
    PASS  lvs          12 of 12 items passed, 2069 s
    PASS  drc          3 of 3 items passed, 2077 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       10 of 16 items passed, 0 s
    SIGNOFF FAIL rv40_recon_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The record check compares the run's figures with ``runs/signoff.csv`` within 2%, and that file still held run ``eco_revision``. Six figures moved beyond that in both revisions:

- cell area, 1.4539 to 1.5055 mm2 in the base, from the clock gate copies, the planned enable trees and their hold repair;
- power, 57.1 to 62.3 mW;
- wire length, 6.09 to 6.53 m;
- timed endpoints, 55,344 to 69,615, and excepted endpoints, 2,322 to 28,852, because the shift constraints now time ``scan_en`` and both resets from their pins, which brings every flip-flop's reset pin under the reset exceptions in that mode (read from the constraints, not traced endpoint by endpoint);
- exceptions, 20 to 19.

Commit 7c68ef3 writes this run's figures into ``runs/signoff.csv``.

Own checks
----------

================================  =============================  =============================
check                             base revision                  ECO revision
================================  =============================  =============================
scan shift, 16 chains             PASS (835 or 836, and 133)     PASS
clock tree, 2 modes, 3 corners    PASS, skew 0.491 ns at slow    PASS, skew 0.491 ns at slow
clock tree against the base       none                           PASS, within 0.001 ns
floorplan, STAGE=final            FAIL, utilization 54.1%        FAIL, utilization 54.1%
four-state after reset            PASS                           not run (same RTL)
interfaces                        PASS (report)                  PASS (report)
enable trees                      PASS (report, see below)       PASS (report)
ECO equivalence with the RTL      none                           see below
================================  =============================  =============================

The clock-tree check at the slow corner::

    clock tree: func slow pass insertion delay 2.652 ns at u_deblocking_filter.g_line_capture[5].u_capture.q[...]/CLK, limit 3.0 ns
    clock tree: func slow pass skew 0.491 ns (2.162 ns at u_deblocking_filter.g_line_capture[5].u_capture.q[43]/CLK to 2.652 ns), limit 0.6 ns
    clock tree: func slow: registers from 2.162 to 2.652 ns, SRAM clock pins from 2.182 to 2.251 ns

The floorplan check::

    check: FAIL utilization 54.1% (cells 1.505 mm2, macros 1.132 mm2), 53% within 1 point

In ``make signoff`` the floorplan failure stopped the ECO's recipe before its clock-tree comparison, which was then run outside the recipe on the same logs (``scripts/compare_clock_trees.py``) and passed. The recipe now runs the comparison whatever the other checks give (commit 13e1f67).

The enable-tree report passed on this run but showed the ``scan_en`` tree with depth 0 and one sink, untimed. Its walk stopped at the two delay cells at the root. Commit 208d09d follows delay cells and fails when ``scan_en`` is untimed, and the old walk then fails. Run on this layout, the fixed report gives::

    tree       mode  depth buffers  sinks fanout  latest   delay   slew recovery  removal    setup     hold
    core_reset func      5     148    951      8   5.668   2.623  0.600    3.518    0.672        -        -
    apb_reset  func      4      20    102      8   1.727   0.559  0.108   18.429    0.416        -        -
    scan_en    shift     7    2343  13265      8  26.528   4.105  0.770        -        -   14.279    0.946
    core_reset shift     5     148    951      8  25.493   2.641  0.600   14.093  untimed        -        -
    apb_reset  shift     4      20    102      8  21.583   0.576  0.108   18.236  untimed        -        -

Removal is untimed in shift because the shift constraints put no hold check on the resets, which the tester holds high while the chains shift.

Interfaces, worst slack in ns at the slow corner (setup) and the fast corner (hold), on the base layout and the ECO layout::

    interface  direction   base layout, base budget   base layout, ECO budget   ECO layout, ECO budget
    syntax     input       3.012 / 0.108              3.012 / 0.108             3.012 / 0.108
    reference  input       2.702 / 0.118              1.952 / 0.118             0.270 / 0.303
    reference  output      3.109 / 0.095              2.359 / 0.095             1.986 / 0.288
    pixels     input       0.928 / 0.258              0.178 / 0.258             0.178 / 0.258
    pixels     output      3.265 / 0.189              2.515 / 0.189             2.515 / 0.189
    apb        input       6.802 / 0.140              6.802 / 0.140             6.802 / 0.140
    apb        output      8.966 / 0.133              8.966 / 0.133             8.966 / 0.133

The ECO script added 109 cells (55 by the sign-off's count, which leaves out fill and diodes), resized and moved none, and rerouted 165 nets.

Utilization
-----------

The outline was frozen at 53% on the cell area of run ``signoff_base`` (1.4539 mm2). The closure changes added about 39,000 um2 (the layout of commit 0724153 read 53.9%), and the clock gate copies, the strip leaves and their repairs another 12,000 um2, which takes the routed layout to 54.1%, 0.1 point beyond the floorplan check's tolerance. The 601 clock gates hold 18,538 um2, of which the 503 copies are 15,500. A trial with groups of up to 64 registers within 350 um (295 copies) routed at 53.7% and setup +0.633 ns in the flow, but it ran at 4 threads in a scratch build, and no sign-off has judged its clock tree. It is the first candidate for closing this item. The miss is ``utilization`` in ``signoff/pending``.

Not run or not checked
----------------------

- The release runs (``signoff run --release``) are in the section below if they ran.
- DRC ran without the kit's extra rules and density rules, as in every run of this project.
- The four-state check ran on the RTL only, once, since both revisions share it.
- The project's extraction read about 0.1 ns less skew than the sign-off command's on the same layout (0.504 against 0.602 ns at commit 99e2019), so only the sign-off's parasitics judge the tree.

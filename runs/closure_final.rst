Whole sign-off with coarser clock gate copies
=============================================

Run ``closure_signoff`` (commit 9d1861c) missed the floorplan check's utilization at 54.1%, and the clock gate copies held 15,500 um2 of the cells. Commit eace6ca copies a gate for groups of up to 64 registers within 350 um instead of 32 within 250 um (68 of 98 gates, 295 copies instead of 503). Both revisions were rebuilt from a clean checkout of commit eace6ca with an empty build folder (``make signoff``, 8 threads, started 19:10 UTC), which took about 100 minutes with both sign-off runs and the project's own checks. Every check of the sign-off command passed in both revisions except ``record``, whose figures were those of run ``closure_signoff``, and every own check passed. The ECO's equivalence proof in that recipe still ran without the gate merge of commit 1f84960 and was stopped. The same proof with the merge, its settings otherwise unchanged, was then run outside the recipe on this run's ECO netlist and proved the netlist equal to the RTL in about 2 minutes (295 copies of 68 gates merged).

.. image:: closure_final/routed_base.png
   :width: 600

The routed base revision. The ECO revision (``closure_final/routed_eco.png``) differs only in the reference pins on the east third of the north edge and their buffers.

.. image:: closure_final/placed_units.png
   :width: 700

.. image:: closure_final/congestion.png
   :width: 700

Global routing after its repairs. The deblocking filter's east half is the fullest region, on Metal2 and Metal3. The router reported 5,117 tracks over the adjusted capacity after the second repair (7,515 in run ``closure_signoff``), and detailed routing ended with no violation.

Sign-off
--------

Base revision (``signoff/rv40_recon.toml``)::

    FAIL  record       14 of 16 items passed, 0 s
            fail excepted_endpoints: 28436, recorded as 28852 (within 0.02)
            fail power_mw: 60.677, recorded as 62.317 (within 1.25)
    SIGNOFF FAIL rv40_recon (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

ECO revision (``signoff/rv40_recon_eco.toml``)::

    PASS  frozen       5 of 5 items passed, 942 s
    PASS  lvs          12 of 12 items passed, 2185 s
    PASS  drc          3 of 3 items passed, 2190 s
    FAIL  record       14 of 16 items passed, 0 s
            fail excepted_endpoints: 28436, recorded as 28852 (within 0.02)
            fail power_mw: 60.718, recorded as 62.357 (within 1.25)
    SIGNOFF FAIL rv40_recon_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The two record items compare with the figures of run ``closure_signoff``, which this run's layout no longer has. The record check takes no tolerance on the endpoint counts. The commit after this run writes its figures into ``runs/signoff.csv``, and takes the utilization row off ``signoff/pending``.

Own checks
----------

================================  =============================  =============================
check                             base revision                  ECO revision
================================  =============================  =============================
scan shift, 16 chains             PASS (835 or 836, and 133)     PASS
clock tree, 2 modes, 3 corners    PASS, skew 0.412 ns at slow    PASS, skew 0.408 ns at slow
clock tree against the base       none                           PASS, within 0.1 ns
floorplan, STAGE=final            PASS, utilization 53.7%        PASS, utilization 53.7%
four-state after reset            PASS                           not run (same RTL)
interfaces                        PASS (report)                  PASS (report)
enable trees                      PASS (report)                  PASS (report)
ECO equivalence with the RTL      none                           PASS, outside the recipe 
================================  =============================  =============================

The clock-tree check at the slow corner::

    clock tree: func slow pass insertion delay 2.510 ns at u_deblocking_filter.g_line_capture[5].u_capture.q[63]/CLK, limit 3.0 ns
    clock tree: func slow pass skew 0.412 ns (2.099 ns at u_coef_bank0.u_macro/A_CLK to 2.510 ns), limit 0.6 ns
    clock tree: func slow: registers from 2.115 to 2.510 ns, SRAM clock pins from 2.099 to 2.297 ns
    clock tree: func slow pass slew at 19299 clock-tree pins, worst 0.300 ns at clkbuf_leaf_102_clock_core26746/A, 0 over the limit

The floorplan check::

    check: pass utilization 53.7% (cells 1.483 mm2, macros 1.132 mm2), 53% within 1 point

The enable and reset trees of the base revision::

    tree       mode  depth buffers  sinks fanout  latest   delay   slew recovery  removal    setup     hold
    core_reset func      5     148    951      8   5.396   2.376  0.582    3.809    0.683        -        -
    apb_reset  func      4      20    102      8   1.637   0.578  0.109   18.444    0.420        -        -
    scan_en    shift     7    2343  13057      8  26.664   4.216  0.710        -        -   14.235    0.954
    core_reset shift     5     148    951      8  25.278   2.396  0.582   14.314  untimed        -        -
    apb_reset  shift     4      20    102      8  21.503   0.595  0.109   18.333  untimed        -        -

Removal is untimed in shift because the shift constraints put no hold check on the resets, which the tester holds high while the chains shift. The ``scan_en`` depth counts its two root delay cells.

Interfaces, worst setup slack at the slow corner and hold slack at the fast corner, in ns::

    interface  direction   base layout, base budget   base layout, ECO budget   ECO layout, ECO budget
    syntax     input       2.855 / 0.108              2.855 / 0.108             2.855 / 0.108
    syntax     output      3.212 / 0.229              3.212 / 0.229             3.212 / 0.229
    reference  input       2.634 / 0.113              1.884 / 0.113             0.382 / 0.302
    reference  output      2.749 / 0.265              1.999 / 0.265             1.548 / 0.500
    pixels     input       1.279 / 0.101              0.529 / 0.101             0.528 / 0.101
    pixels     output      3.386 / 0.148              2.636 / 0.148             2.637 / 0.148
    apb        input       6.813 / 0.132              6.813 / 0.132             6.813 / 0.132
    apb        output      9.056 / 0.147              9.056 / 0.147             9.056 / 0.147

The ECO script added 90 cells (46 by the sign-off's count, which leaves out fill and diodes), resized and moved none, and rerouted 170 nets. The ECO revision meets setup by 0.254 ns at its budgets.

Before and after
----------------

=====================================================  ======================  ======================
figure                                                 run closure_signoff     this run
=====================================================  ======================  ======================
clock gate copies                                      503                     295
cell area, base revision                               1.5055 mm2              1.4832 mm2
utilization (own check, 53% within one point)          54.1% (fails)           53.7%
setup slack, sign-off, base revision                   +0.322 ns               +0.254 ns
hold slack, sign-off, base revision                    +0.086 ns               +0.108 ns
core clock skew at slow (own check, all sinks)         0.491 ns                0.412 ns
core clock latest sink at slow                         2.652 ns                2.510 ns
power on the bench workload, base                      62.3 mW                 60.7 mW
global route overflow after repair (tracks)            7,515                   5,117
=====================================================  ======================  ======================

Not run or not checked
----------------------

- DRC ran without the kit's extra rules and density rules, as in every run of this project.
- The four-state check ran on the RTL only, once, since both revisions share it.
- The ECO equivalence of ``make signoff`` was stopped, and the proof with the gate merge was run outside the recipe on the same netlist (above).

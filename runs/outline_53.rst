Routed pass on the 53% outline
==============================

This run took the design on the outline sized from the first full pass (a 2702.40 by 1803.06 um core) from RTL to a routed GDS with the final flow (repair on extracted wires, leaf split across SRAM strips, skew bound of 0.5 ns on the tree builder), at commit c1c7244 with the clock script's guard of commit c02d1aa, in the build folder ``build/flow_outline``. The sign-off command then judged placement, slack, electrical, clocks and routing on it (``signoff run signoff/rv40_recon.toml -D flow=build/flow_outline --only slack,electrical,clocks,placement,routing``). The other checks were not run on this layout.

.. image:: outline_53/routed.png
   :width: 600

::

    PASS  placement    3 of 3 items passed
    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap16881/X 310.6 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst max_cap16881/X 310.6 fF (at most 300)
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed

==================================  ===================  ===================
figure                              first full pass      this run
==================================  ===================  ===================
utilization                         68.96%               53.06%
setup slack, slow corner            -1.510 ns            +0.410 ns
hold slack                          -0.017 ns            +0.105 ns
clock latency (mean arrival)        2.486 ns             2.625 ns
clock skew                          0.791 ns             0.385 ns
clock-pin slew at typical           288.7 ps             73.5 ps
port skew                           0.176 ns             0.157 ns
cells without fill                  80,164               81,484
==================================  ===================  ===================

The one capacitance miss is a repair buffer of the routed repair (``max_cap16881``) that drives 310.6 fF against 300 fF. The repair's 20% capacitance margin is taken against the flow's own extraction, and the sign-off's extraction reads this net about 4% higher. The next run raises that margin or splits the net by ECO on the routed database.

The project's own checks on this layout: the outline and utilization check passes (53.1%, 3:2), the scan shift through all 16 chains of the routed netlist passes (chains of 835 and 836 flip-flops and one of 133), and the clock-tree check passes in both modes at every corner, with the sign-off's parasitics: at the slow corner the latest sink is at 2.863 ns and the skew over all core-clock sinks, SRAM clock pins included, is 0.476 ns (0.349 ns typical, 0.275 ns fast), and no clock-tree pin is over the kit's slew limit.

Not run on this layout: DRC, LVS, IR drop, power, gate-level simulation and equivalence of the routed netlist. The first full pass ran them on the plan's outline.

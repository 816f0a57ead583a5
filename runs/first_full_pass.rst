First full pass
===============

This run took the whole design from RTL to a routed GDS on the plan's outline (2368.80 by 1580.04 um core) and ran the whole sign-off on it, in both modes at the slow, typical and fast corners. The layout was made at 00:26 UTC on the RTL of commit 408324c (4 interpolator lanes), with ``make signoff``, 8 threads. The flow took about 6 minutes from synthesis to GDS, and the sign-off 79 minutes, 67 of them in DRC with the kit's extra rules.

.. image:: first_full_pass/routed.png
   :width: 600

Result
------

The verdict was SIGNOFF FAIL: 24 checks passed, 6 failed, and frozen, rebuilt, levels and faults had nothing to judge. DRC (0 markers), LVS, routing (0 router violations), antennas, the grid, IR drop, power, gate-level simulation from random starts, equivalence with the synthesized netlist and with the RTL, coverage, mutants and the goal all passed.

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 19 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[14], ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 53 crossings with no [[crossing]] entry
    FAIL  electrical   11 of 19 items passed
            fail slew/func/slow_1p08V_125C: 17 pins over; worst u_deblocking_filter.u_edge_filter.u_lines_high._1128_/A 2.896 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst load_slew21001/X 450.9 fF (at most 300)
    FAIL  slack        36 of 39 items passed
            fail setup/func/slow_1p08V_125C: -1.5104 ns, u_deblocking_filter.action[0] to u_edge_filter.u_lines_high.q[32]; 135 of 26498 endpoints
            fail hold/func/fast_1p32V_m40C: -0.016871 ns, ref_tdata[47] to u_reference_input.port_data[47]; 2 of 26490 endpoints
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 288.69 ps (at most 150), u_deblocking_filter.g_left_chroma[1].u_cr.q[67]/CLK; 2 pins
    PASS  drc          3 of 3 items passed, 4759 s

======================================  ===========  =====================================
figure                                  value        limit
======================================  ===========  =====================================
synthesized logic cells                 59,911       about 32,000 (ceiling 64,000)
placed cells (no fill)                  80,164
utilization                             68.96%       53%
setup slack, func, slow                 -1.510 ns    0
hold slack, fast                        -0.017 ns    0
clock latency (mean arrival)            2.486 ns     3.0 ns
clock skew (sign-off's figure)          0.791 ns     0.6 ns
power (workload, typical)               57.2 mW
static IR drop                          0.095%       2%
workload cycles an MB                   684          800
======================================  ===========  =====================================

Causes and fixes
----------------

- The setup miss is a select net in the deblocking filter's line registers, left by placement repair behind a ``sg13g2_buf_1`` that drives 450 fF with a 2.8 ns edge, on which hold repair then added 1.9 ns of delay cells against a late gated clock. The flow's own timing before routing read +0.47 ns, because its estimate of that wire was far below the extracted one. The fix is a repair on extracted wires after detailed routing, with the sign-off's extraction rules and margins for the spread between the two extractions. The slew and capacitance misses are the same nets.
- The clock slew miss comes from leaf clusters that took registers on both sides of an SRAM strip, whose wire ran round the strip's end. Such registers now get a leaf of their own beyond the strip.
- The two hold misses are input ports with a minimum input delay of 0; the repair on extracted wires covers them with 0.08 ns of margin.
- The unread write-data bits and the crossings only needed their entries in the sign-off configuration: the bits have no register field, and every crossing is a synchronized request or acknowledge, a qualified held value or a reset. Both checks pass since.
- The global route had no true overflow, but about 7,700 gcell edges were over the capacity that the layer adjustments leave, and detailed routing still finished clean. The utilization of 69% is the cause, and the outline is therefore resized from this pass for 53% (see the specification's outline section): a 2702.40 by 1803.06 um core. Placed on that outline the design reaches 51.2% and +0.559 ns.
- The IR drop is read with the grid fed over all its TopMetal1 straps, which understates it against the chip's real feed points. This is written down as open.

Second run
----------

The same layout flow with the repair on extracted wires and the leaf split, on the plan's outline, passed slack (39 of 39) and electrical (19 of 19) in a second whole sign-off run started at 01:58 UTC. The other checks of that run were not recorded.

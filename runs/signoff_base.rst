Whole sign-off of the base revision
===================================

This run rebuilt the design from a clean build folder to GDS and ran the whole sign-off and the project's own checks (``make signoff SIGNOFF_ARGS=--record``), at commit 102c695 with the floorplan check's frozen-outline item that commit 23ef784 adds. It is the first whole run on the 53% outline, and the first with the routed limit ECO (``flow/eco_limits.tcl``) and the IR feed points at the chip's TopMetal2 crossings. Every check passed, and the verdict was SIGNOFF PASS.

.. image:: signoff_base/routed.png
   :width: 600

Cause and fix
-------------

The run ``outline_53`` missed one capacitance limit. Its record put that down to the routed repair's margin, but the repair's log shows the real cause: the routed repair of the flow calls its design repair only where a limit is already broken on the flow's extraction, and the buffer ``max_cap16881`` read 279 fF there against 300 fF. Sign-off adds 12% of capacitance at the slow corner and read 310.6 fF. The new stage after fill repairs capacitance and slew against the limits less 15% on the flow's extraction, legalises only the changed cells and routes their nets again. It resized two buffers, and one of them (``max_cap32943``, which drives an SRAM's bit-mask pin) then took 0.5 ns from a hold path, so the stage repairs hold on fresh parasitics as a second round, which turned that buffer into a delay cell.

::

    eco: before, worst capacitance 93.5% and worst slew 37.2% of their limits
    eco: limits, cell max_cap16881 sg13g2_buf_1 -> sg13g2_buf_2
    eco: limits, cell max_cap32943 sg13g2_buf_1 -> sg13g2_buf_2
    eco: limits, slow setup wns 0.640 ns, hold wns -0.189 ns
    eco: hold, cell max_cap32943 sg13g2_buf_2 -> sg13g2_dlygate4sd3_1
    eco: slow setup wns 0.640 ns, hold wns 0.319 ns
    eco: fast setup wns 2.473 ns, hold wns 0.112 ns
    eco: after, worst capacitance 60.2% and worst slew 28.0% of their limits

Sign-off report
---------------

::

    PASS  electrical   19 of 19 items passed, 252 s
    PASS  slack        39 of 39 items passed, 267 s
    PASS  clocks       16 of 16 items passed, 527 s
    PASS  gatesim      24 of 24 items passed, 597 s
    PASS  power        4 of 4 items passed, 681 s
    PASS  routing      6 of 6 items passed, 1108 s
    PASS  ir           2 of 2 items passed, 1177 s
            note: static, with ideal supplies: VDD at the 432 points of power.sources; VSS at the 432 points of power.sources
    PASS  lvs          12 of 12 items passed, 1381 s
    PASS  rtl          7 of 7 items passed, 1446 s
    PASS  drc          3 of 3 items passed, 1452 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rv40_recon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ===================  ===================
figure                              outline_53           this run
==================================  ===================  ===================
setup slack, slow corner            +0.410 ns            +0.410 ns
hold slack, fast corner             +0.105 ns            +0.105 ns
capacitance misses                  1 (310.6 fF)         0
static IR drop, worst net           0.095% (all straps)  0.112% (VSS, feed points)
power on the workload               not run              57.1 mW
clock latency (mean arrival)        2.625 ns             2.625 ns
clock skew (sign-off)               0.385 ns             0.385 ns
utilization                         53.06%               53.06%
cells without fill                  81,484               81,484
==================================  ===================  ===================

The own checks passed after the command: the scan shift through all 16 chains (15 of 835 or 836 flip-flops and one of 133), the clock tree in both modes at three corners (insertion delay at most 2.863 ns and skew 0.476 ns at slow over every core-clock sink, SRAM clock pins included; 0.349 ns typical, 0.275 ns fast; worst clock-pin slew 0.400 ns), the outline and utilization check (53.1%, 3:2, the frozen outline) and the four-state check after reset. The hand-off views were built in the same run.

What stays open or unchecked
----------------------------

- DRC ran without the kit's extra rules and without the density rules, as the configuration sets for a design of this size.
- The equivalence of the routed netlist with the RTL is a full proof, but the rtl check compares 818 of its 41,795 points, all in the deblocking filter, on 20,000 random cycles only.
- Two mutants survive (29 of 30 and 19 of 20, both at their bars): a reset synchronizer's first stage left without reset, and a stuck condition in the reconstruction unit's context handshake.
- The size is 59,911 logic cells against the estimate of about 32,000 (``size_estimate`` in ``signoff/pending``).

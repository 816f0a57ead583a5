Integration notes
=================

This page is for you if you place ``rv40_recon`` in the chip. The block is one flat hard macro with its own clock trees, power grid and scan chains. Its ports, stream formats and registers are in :doc:`interface`, and its timing budgets are derived in :doc:`specification`.

Outline and pins
----------------

The die is 2722.56 by 1825.74 um, with the core (2702.40 by 1803.06 um) about 10 um inside it. The outline is a rectangle of 3:2, sized from the first routed pass, and is fixed at RTL freeze. Signal pins are on Metal2 (north and south edges) and Metal3 (west and east edges), in bus order within each group.

==========================================  ======  =============================================================
group                                       edge    position
==========================================  ======  =============================================================
``syn_*``                                   west    200 um window centred between the two coefficient banks
``ref_*``                                   north   300 um window centred at one sixth of the width (west third)
``pix_*``                                   east    window between the second and third line-buffer pairs, at mid-height
``clk``, ``rst_n``                          south   10 um window at the middle
``apb_*``, ``irq``                          south   20 to 260 um west of the middle
``test_mode``, ``scan_en``, ``scan_*``      south   20 to 160 um east of the middle
==========================================  ======  =============================================================

The ECO revision moves the ``ref_*`` window to the east third of the north edge, with the same order.

Layers
------

Signals use Metal1 to Metal5 and the grid uses Metal1, Metal5 and TopMetal1. TopMetal2 is left to the chip over the whole block.

Power
-----

The block's supply pins are its TopMetal1 straps (VDD and VSS, 2.2 um wide at a 75.6 um pitch), which the chip feeds from TopMetal2 where its straps cross them. The block's static IR-drop limit of 2% of the supply is its own share. Because drops at the block and chip levels add, the chip's own grid down to TopMetal1 must be budgeted on top of it, and the block's analysis takes its feed points at the crossings of the chip's TopMetal2 straps with its TopMetal1 straps.

Clocks and resets
-----------------

``clk`` and ``apb_pclk`` enter at the south edge. The core clock tree's insertion delay is at most 3.0 ns. The chip balances the neighbors' trees to the block's measured insertion delay, from which the port budgets count. ``rst_n`` and ``apb_presetn`` may be asserted asynchronously and must be held for at least 8 periods of the slower clock.

Scan
----

There are 16 chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold the core-clock flip-flops and chain 15 the APB-clock ones. The chain lengths of the present layout are listed with the scan-shift check (:doc:`signoff_checks`). In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at 25 MHz.

Views
-----

The hand-off has, for each revision, the GDS, the LEF abstract, Liberty views at the slow, typical and fast corners, the routed netlist, SPEF at the three corners, the SDC of both modes and the pin order. ``make views`` writes them into ``build/views/``.

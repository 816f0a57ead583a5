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

The block's analysis assumes that the chip's TopMetal2 straps run east-west, one VDD and one VSS strap every 151.2 um (twice the block's strap pitch). The VDD straps lie 75.6 um plus a multiple of 151.2 um above the block's lower edge, and each VSS strap lies 75.6 um above a VDD strap. That gives 432 feed points for each net (36 straps by 12 rows). If your grid is coarser, the block's drop rises, so tell the block team your pitch. The points are generated from the routed DEF by ``scripts/feed_points.py`` into ``signoff/rv40_recon.power.toml``.

Clocks and resets
-----------------

``clk`` and ``apb_pclk`` enter at the south edge. The core clock tree's insertion delay is at most 3.0 ns. The chip balances the neighbors' trees to the block's measured insertion delay, from which the port budgets count. ``rst_n`` and ``apb_presetn`` may be asserted asynchronously and must be held for at least 8 periods of the slower clock.

Scan
----

There are 16 chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold the core-clock flip-flops and chain 15 the APB-clock ones. The chain lengths of the present layout are listed with the scan-shift check (:doc:`signoff_checks`). In shift mode ``test_mode`` is 1, ``scan_en`` is 1 while the chains shift, and both clocks run at 25 MHz. The shift constraints time ``scan_en`` from its pin, half a period outside.

Hand-off views
--------------

Every view is written from the routed database of the revision. ``make views`` builds the layout first if it is out of date, and then writes the files below into ``build/flow/views/``. A step runs again only when the content of its inputs has changed. Each timing model and its SPEF come from a session of their own, with only that corner's libraries loaded, because a session with several corners gives the fast model the slow corner's clock-to-output delays.

==================================  ====================================================  ==========================================================
file                                content                                               how it is made
==================================  ====================================================  ==========================================================
``rv40_recon.gds``                  the layout, with the cells and SRAMs merged in        copied from the final step of the flow
``rv40_recon.lef``                  the abstract: outline, pins and obstructions          written from the routed database
``rv40_recon_<corner>.lib``         timing model of the block, one cell ``rv40_recon``    written from the functional constraints and the corner's SPEF
``rv40_recon_<corner>.spef``        parasitics of every routed net                        extracted with the PDK's rules, capacitance scaled to the corner
``rv40_recon.v``                    routed netlist, without fill cells                    written from the routed database
``rv40_recon_pg.v``                 the same netlist with its supply connections          written from the routed database
``rv40_recon_func.sdc``             functional constraints                                copied from ``constraints/``
``rv40_recon_shift.sdc``            scan shift constraints                                copied from ``constraints/``
``rv40_recon_pins.txt``             pin order: port, edge, layer, x and y in um           read from the pins of the routed database
==================================  ====================================================  ==========================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. Each model is timed with the standard cells of its corner and with the SRAMs' views of the same corner, where the fast SRAM view is characterized at -55 C.

The PDK's extraction rules are nominal only. The SPEF of the slow corner therefore has 12% more capacitance than the extraction, and that of the fast corner 12% less, the spread of the PDK's other rule sets, which sign-off applies in the same way. The scale stands in the ``*C_UNIT`` line of each file, and resistance stays nominal at every corner.

The timing models are written from ``constraints/rv40_recon_views.sdc``, which reads the functional constraints without their ``set_driving_cell`` line, so that your own driver of the clock and data ports is not counted twice. The models contain the 5% on-chip-variation derates of those constraints. Note that the exceptions between the core and APB clocks are given with ``-to`` and are not carried into the models, which can make a model tighter than the block's own timing.

The LEF obstructs Metal1 to TopMetal1 over the whole outline. Its signal pins are on Metal2 and Metal3 at the edges, and ``VDD`` and ``VSS`` are the TopMetal1 straps. TopMetal2 is free for you.

The pin table lists the signal ports bit by bit, one line each, with the pin centre measured from the lower left corner of the die. The edges follow in the order west, north, east and south, and each edge runs from its lower coordinate up. Supply ports are left out, since they are the straps.

Both SDC files source the sign-off command's SDC procedures in ``/opt/signoff/sdc.tcl``, which set the port budgets from the mean clock arrival at the registers. Your flow must provide it, or you can replace those lines by your own reference for the budgets.

For the ECO revision, ``make eco-views`` writes the same files from the ECO's routed database into ``build/flow/eco/handoff/views/``, with the ECO's functional constraints (``constraints/rv40_recon_eco_func.sdc``) in place of the base's.

Two IR-drop figures
===================

Release 1.0 reported two static IR-drop figures that were not reconciled: the sign-off command's 0.068%, with ideal supplies at the 432 feed points of ``signoff/rv40_recon.power.toml``, and the flow's own analysis in its final report, 1.22% on VDD and 1.60% on VSS. This record finds where they part. It runs the layout tool's power-grid analysis on the routed base of run ``release_1_1`` (the clean build of commit 42a66bd that ``make signoff`` made) at the typical corner, one input changed at a time (``make ir-report``, ``scripts/report_ir.tcl``). Each run reports the worst drop of every cell pin on the net, once with the flow's bump model (bumps of 70 um on a 140 um grid, one in three for each net) and once with a source at each feed point of the sign-off configuration, 420 for VDD and 396 for VSS on this layout.

=================================================  ===========  ================  ================
activity and parasitics                            power (mW)   VDD, bumps/feeds  VSS, bumps/feeds
=================================================  ===========  ================  ================
default activity, no parasitics                    143.0        1.77 / 1.86%      1.98 / 2.03%
default activity, sign-off parasitics              177.0        2.11 / 2.21%      2.21 / 2.27%
workload activity, no parasitics                   53.6         0.31 / 0.31%      0.31 / 0.31%
workload activity, sign-off parasitics             61.9         0.35 / 0.35%      0.52 / 0.52%
sign-off command, same layout                      73.48        0.083%            0.082%
=================================================  ===========  ================  ================

The workload activity is the pin activity of the sign-off command's simulation of bench run ``workload`` on the final netlist (its activity file, read as it stands, 273,077 pins and ports annotated), and the parasitics are the SPEF that the command extracted for the typical corner.

What the figures show
---------------------

- **Feed points are not the cause.** The flow's bumps and the configuration's feed points give the same drop within 0.1 point in every row.
- **Activity is the main cause.** The analysis's default activity gives 143 to 177 mW, 2.7 to 2.9 times the workload, and puts the worst drop in a cluster of the inverse transform's arithmetic at x 79 to 496 um, y 695 to 817 um (22 to 24 mV with no parasitics), where the default activity makes the arithmetic switch far more often than the workload does. With the workload's activity the worst falls by a factor of 4 to 6, to isolated places: VDD 4.2 mV at a clock-tree leaf buffer at the west edge, (12, 1323), and VSS 6.3 mV at (765, 843) between the centre column's SRAMs, with a mean over all pins of 0.16 mV (0.014%).
- **The sign-off figure stays lower.** The sign-off command reports 1.00 mV on VDD at ``max_cap29149`` (2684.71, 929.60), in the pixel window, and 0.99 mV on VSS at ``u_reconstruct.mbr_wdata[50]`` (1573.38, 472.20), at 19% more power than this analysis computes. At equal activity, parasitics and feed points the layout's own analysis gives 4 to 6 times the sign-off figure, at other places. On the layout of commit 30faa9c, an earlier clean build, both found the same two worst places and differed by a factor of 5 to 9. This record does not find that factor: the sign-off command's analysis is its own, and its settings are not the project's. It stays open (README, Open).

Which model was corrected
-------------------------

The flow's own figure was wrong for this block because of its activity, not its grid or its sources. The flow's final report still prints it at the default activity; ``make ir-report IR_ACTIVITY=<the sign-off's activity file> IR_SPEF=<the corner's SPEF>`` gives the figure at the workload, and the integration notes quote that one. The sign-off figure is left as the command gives it.

The block's share
-----------------

The drops of the block and the chip add, so the 2% limit is shared between them. The integration notes take the higher of the two workload figures, 0.52% on VSS (0.35% on VDD), as the block's share, and leave 1.48% of the supply to the chip's grid from its bumps down to the TopVia2 arrays on the block's TopMetal1 straps. The figure holds only for the chip's TopMetal2 straps that the feed points assume (integration notes, Power and layers).

Not run: the slow corner, where the flow's final report takes its figure, and the ECO revision, whose grid and feed points are the base's.

Two IR-drop figures
===================

Release 1.0 reported two static IR-drop figures that were not reconciled: the sign-off command's 0.068%, with ideal supplies at the 432 feed points of ``signoff/rv40_recon.power.toml``, and the flow's own analysis in its final report, 1.22% on VDD and 1.60% on VSS. This record finds where they part. It runs the layout tool's power-grid analysis on the routed base of a clean build of commit 30faa9c, whose sign-off run gave SIGNOFF PASS on the base, at the typical corner, one input changed at a time (``make ir-report``, ``scripts/report_ir.tcl``). Each run reports the worst drop of every cell pin on the net, once with the flow's bump model (bumps of 70 um on a 140 um grid, one in three for each net) and once with a source at each feed point of the sign-off configuration, 420 for VDD and 396 for VSS on this layout.

=================================================  ===========  ================  ================
activity and parasitics                            power (mW)   VDD, bumps/feeds  VSS, bumps/feeds
=================================================  ===========  ================  ================
default activity, no parasitics                    142.0        1.78 / 1.88%      2.53 / 2.58%
default activity, sign-off parasitics              176.0        2.08 / 2.18%      2.82 / 2.88%
workload activity, no parasitics                   53.0         0.25 / 0.26%      0.31 / 0.31%
workload activity, sign-off parasitics             61.6         0.45 / 0.46%      0.69 / 0.70%
sign-off command, same build                       73.09        0.094%            0.079%
=================================================  ===========  ================  ================

The workload activity is the pin activity of the sign-off command's simulation of bench run ``workload`` on the final netlist (its activity file, read as it stands, 273,998 pins and ports annotated), and the parasitics are the SPEF that the command extracted for the typical corner.

What the figures show
---------------------

- **Feed points are not the cause.** The flow's bumps and the configuration's feed points give the same drop within 0.1 point in every row.
- **Activity is the main cause.** The analysis's default activity gives 142 to 176 mW, 2.3 to 2.9 times the workload, and puts the worst drop in a cluster of the inverse transform's arithmetic at x 82 to 487 um, y 695 to 817 um, where the default activity makes the arithmetic switch far more often than the workload does (no parasitics). With the workload's activity the worst falls by a factor of 4 to 8 and moves to two isolated places: VDD at (2583, 711) in the east channel and VSS at (1895, 881) beside the line banks, with a mean over all pins of 0.16 mV (0.014%).
- **The sign-off figure finds the same two places** (VDD at clock-tree buffer ``clock_strip_leaf24972``, (2583.12, 710.13); VSS at ``clkbuf_2_2__f_clock_core23666``, (1890.48, 881.13)), with drops of 1.13 and 0.95 mV against 5.5 and 8.3 mV here, at 19% more power. The two analyses therefore agree on the current distribution and differ by a factor of 5 to 9 in the drop at those places. This record does not find that factor: the sign-off command's analysis is its own, and its settings are not the project's. It stays open (README, Open).

Which model was corrected
-------------------------

The flow's own figure was wrong for this block because of its activity, not its grid or its sources. The flow's final report still prints it at the default activity; ``make ir-report IR_ACTIVITY=<the sign-off's activity file> IR_SPEF=<the corner's SPEF>`` gives the figure at the workload, and the integration notes quote that one. The sign-off figure is left as the command gives it.

The block's share
-----------------

The drops of the block and the chip add, so the 2% limit is shared between them. The integration notes take the higher of the two workload figures, 0.70% on VSS (0.46% on VDD), as the block's share, and leave 1.30% of the supply to the chip's grid from its bumps down to the TopVia2 arrays on the block's TopMetal1 straps. The figure holds only for the chip's TopMetal2 straps that the feed points assume (integration notes, Power and layers).

Not run: the slow corner, where the flow's final report takes its figure, and the ECO revision, whose grid and feed points are the base's.

Workload power of release 1.2 (power_1_2)
=========================================

Release 1.2 brings the workload power under 60 mW and the workload run's energy under 7,880 nJ by gating the registers that hold. This record gives the attempt, its measurements and the flow fixes that its layouts needed on the way. Release 1.1's figures are those of run power_1_1.

Measurements
------------

Each figure is the sign-off power check on a routed base (typical corner, workload run of 131,294 ns, the same length as in 1.1), split by ``python3 scripts/power_split.py RUN --compare runs/release_1_1/power_split.json``. ``runs/release_1_1/power_split.json`` is that script's ``--json`` output on release 1.1's release build (run ``release_1_1``), kept so that the comparison can be repeated.

==============================================  ============  =========  ===========  ============================
layout                                          how measured  power      energy       cells clocked in every cycle
==============================================  ============  =========  ===========  ============================
release 1.1 (commit 42a66bd, run release_1_1)   sign-off      73.48 mW   9,648 nJ     5,379
first layout of the gated RTL (commit ee7d50c)  ``--only      53.34 mW   7,003 nJ     1,856
                                                power``
release 1.2 (commit f71e0f1, run release_1_2)   sign-off      53.91 mW   7,078 nJ     1,856
==============================================  ============  =========  ===========  ============================

The first attempt met both goals (at most 60 mW and 7,880 nJ), so no second or third attempt was made. The release layout draws 0.57 mW more than the first one: its clock tree has 46 more buffers (3,953), from the gate split that now halves spread groups of 8 registers and the delay buffers of the reference port registers, and its repairs added buffers on the long nets round the east column (see Flow fixes).

By group, release 1.1 beside release 1.2 (from the release build of commit f71e0f1):

===================================  =========  =======  =========  =======  =======
group                                1.1 cells  1.1 mW   1.2 cells  1.2 mW   change
===================================  =========  =======  =========  =======  =======
flip-flops, clocked every cycle          5,379    28.25      1,856     9.59   -18.67
flip-flops, gated                        6,445     4.29      9,973     9.42    +5.13
clock-tree buffers                       3,329    16.88      3,953    11.03    -5.85
clock gates                                227     0.56        412     1.06    +0.50
SRAMs                                       14    15.67         14    15.49    -0.18
logic and data buffers                 237,755     7.83    233,409     7.32    -0.51
total                                             73.48               53.91   -19.57
===================================  =========  =======  =========  =======  =======

The logic group's instance count holds the filler, tap and antenna cells. By unit, in mW (clock-tree and repair buffers stand at the top level; the SRAM macros and their wrappers are one row):

=========================  =======  =======  =======
unit                       1.1 mW   1.2 mW   change
=========================  =======  =======  =======
top level                    20.33    14.26    -6.07
SRAM macros                  15.80    15.66    -0.14
u_deblocking_filter          14.26     9.72    -4.54
u_interpolator                6.64     4.66    -1.98
u_inverse_transform           6.24     3.20    -3.04
u_reconstruct                 4.35     1.59    -2.76
u_intra_predictor             1.21     0.18    -1.02
u_reference_input             1.17     1.18    +0.01
u_syntax_input                1.15     1.14    -0.01
u_pixel_output                1.05     1.04    -0.02
u_mb_sequencer                0.98     0.98    +0.01
u_apb_registers               0.28     0.28    -0.00
u_core_reset                  0.01     0.01    -0.00
u_apb_reset                   0.00     0.00    -0.00
=========================  =======  =======  =======

Where the power went: 3,523 of the 5,379 flip-flops that were clocked in every cycle now stand behind a gate, and the flip-flops clocked in every cycle draw 9.6 mW instead of 28.3. The gated flip-flops draw 5.1 mW more, because there are more of them, each clocked in the cycles that load it. The leaf buffers below closed gates stop too, so the clock tree draws 5.9 mW less although it has 624 more buffers. The 1,856 flip-flops that still run in every cycle are the valid bits and tags of the pipelines, the port and skid registers that load on a port's handshake (they keep their multiplexer enables, see the specification), the pixel output queue, the sequencer, the APB registers, the transform's scales, and the filter's MB and line write data, masks and addresses, whose load conditions come from the write-back's selection and are too deep for a gate's enable.

The SRAMs' power is unchanged, because no access changed: ``make sram-access`` gives the same reads and writes of every unit on release 1.2's RTL as on 1.1's (run power_1_1), 1,858 accesses an MB in all. No unit keeps a word in place of a read.

Design changes
--------------

The structure was written into the specification (Clock gates for power, with each gate, its registers and its enable) before the RTL; the RTL of commit ee7d50c carried it, and commit 71acbb5 declared the transform's first-pass array packed (an unpacked array written from 16 gated clocks read as a memory with 16 write clocks, which the rtl check and the mutant prover could not read). That commit is the RTL freeze of release 1.2. One first version loaded the transform's lane scale only for coded words; the four-state simulation of the locked bench then failed all runs but the workload with unknown pixels, because a zero level times an unloaded scale is unknown there, and the scale now loads for every word of a slot.

Flow fixes
----------

The new gates and the rebuilt tree changed the layout, and these flow fixes were needed before the block passed sign-off again. Each was found by reading the failing item and its paths or nets:

- Clock tree (commit ec63d14). The first layout's latest sink came 0.274 ns after release 1.1's (2.872 against 2.598 ns at the slow corner) and the skew was 0.640 ns: eight capture registers of one gate copy lay 900 um apart, and the tree below the copy had five levels. The gate split now halves a spread group of 8. On the release layout the insertion delay is within 0.06 ns of 1.1's at every corner (see run release_1_2).
- Port buffers (commits 8236143, ab6907c, 4c648c5). A repair at global route removed ``pix_tready``'s input buffer and joined the port to an AND-OR gate, which sign-off's port-buffer item fails. The input port nets are now held from the clock-tree stage to the end of the global-route repair. Holding the buffers too left the repairs 0.4 ns short, holding the output nets kept the limit repair off an output buffer with 1.8 mm to its pin, and holding the inputs through detailed routing kept the antenna repair off ``pix_tready``'s 1.8 mm wire (Metal5 ratio 233 against 200).
- Cut resistances (commit ab6907c, and c841c47 in ``tools/``). The platform gives vias 2 ohm against the technology LEF's 20, so the routed repairs read 0.98 ns of slew on a 3.1 mm net where sign-off reads 3.68 ns. The routed stages now extract with the LEF's values.
- Slew margin at global route (commit f7c28c6). Nets that the router leads round the east column, 3 mm for 0.5 mm, still read 1.78 ns in the flow and 2.85 ns at sign-off (sign-off's extraction has 38% more resistance on them, from more via segments, and 12% more capacitance). The global-route repair keeps 40% of the slew limit in hand, so that such nets are buffered before detailed routing.
- Port-register clocks (commit b6f5915). In the release build of commit 4c648c5 the reference interface's port registers arrived 0.107 ns before release 1.1's at the slow corner (0.06 ns before the registers' mean), outside R14's 0.1 ns, though the estimates after the tree showed them after the mean. The limit ECO on the routed database now measures each stream interface's port registers against the registers' mean and gives a group that leads it a buffer on each of its leaf nets: the reference group got 12 and arrives 0.033 ns after 1.1's.
- ECO (commits ab6907c, 009e2d4). The ECO's hold repair shifted six base cells by a site; the base cells are now locked through its repairs. Its repairs keep 5% in hand, because with 15% they took in base nets that sign-off passes and one reroute led a pixel net 3.9 mm round the east column; a last loop repairs what the final routes broke, for up to three rounds.

Congestion: the global route of the release layout has 8,915 tracks over capacity, 8,206 of them around the line banks, against 6,362 and 5,093 in release 1.1 (``python3 scripts/congestion_summary.py`` on each build's ``build/flow/rv40_recon_congestion.csv``). Its fullest gcell is 139% in its fuller direction, at the same place as in 1.1, between the MB buffers. The long detours of the fixes above lie in that region. Detailed routing ends with no violation.

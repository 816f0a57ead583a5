Closure of the review findings
==============================

These runs took the signed-off layouts of run ``eco_revision`` (commit ca5d961) and fixed, at their cause, what a review of the constraints, flow scripts, sign-off configuration and pictures had found. Each change was rebuilt in the working build folder from placement on (``make final eco-revision``) and judged with partial sign-off runs (``signoff run --only``) and the project's own reports. The last layout, from commit 0724153, passed slack, electrical, clocks and crossings of the sign-off command, and fails the project's clock-tree check on skew (0.685 ns against 0.6). No whole ``make signoff`` from a clean build folder has run on these scripts yet, so neither revision is signed off at this commit, and the release of both revisions has not been made.

.. image:: closure/placed_units.png
   :width: 700

The placement of commit 0724153 by unit. The port registers of each interface sit beside their pins, and the pixel output registers are in the window between line banks 3 and 4 on the east edge.

.. image:: closure/congestion.png
   :width: 700

Global routing of the same layout after its repairs. The fullest region is the east half of the deblocking filter, between the above-row buffers and the line banks, mostly on Metal2. The router reports 3,529 gcell edges over the adjusted capacity by 6,454 tracks, all with free tracks, and detailed routing ended with no violation.

Findings and what changed
-------------------------

**Outline in the limits.** The locked limits now hold the die area as a goal (at most 4,970,700 um2). The copy is in ``signoff/rv40_recon.limits.toml``. The goals check was not run in this session.

**ECO budgets.** The 55% and 50% entries of the ECO configuration came after the included locked entries, and the first matching entry binds, so they bound nothing. They now stand in ``signoff/rv40_recon_eco.limits.toml``, included first. A probe configuration that reads the base SDC (45% and 40%) under the ECO limits failed the sdc check as it should::

    fail input_delay/func: pix_tready: [0, 3] ns against the mean clock arrival at slow_1p08V_125C
      (min at most 0, max at least 3.75); ref_tdata[0], ref_tdata[10], ref_tdata[11] and 63 more:
      [0, 3.375] ns ... (min at most 0, max at least 4.125)
    fail output_delay/func: pix_tdata[0], ... and 64 more: [0, 3] ns ... (max at least 3.75);
      ref_tready: [0, 3.375] ns ... (max at least 4.125)

So ``ref_*`` is held to 4.125 ns (55% of 7.5 ns) and ``pix_*`` to 3.75 ns (50%). With the ECO SDC the same check passed (21 of 21 items).

**Pixel output paths.** The path report of the base layout showed ``u_pixel_output.pix_tdata[46]`` at (2314, 173) um, 1.2 mm from its pin at (2722, 988) um, driving 0.255 pF through one small buffer: 3.4 ns from the clock pin to the port, while its clock arrived 0.2 ns after the mean. The cause was the macro step's soft blockage over every channel between SRAM strips, the pixel window included, which kept the placer out of the one channel the pixel pins open into. ``flow/port_registers.tcl`` now finds each interface's port registers by query, cuts the window in front of the pins out of the soft blockages and fixes the registers in the nearest free row slots through global placement. A first version cleared the whole channel, which drew the deblocking filter into it, spread its gated clock branches and took the core clock's skew to 0.659 ns. Only the window is cut out now.

**scan_en.** Both modes held ``scan_en`` constant, and with the net constant the repairs rebuilt its distribution for area as a chain of small buffers 26 to 33 levels deep (1.705 ns of slew at one clock gate's test enable, 9.2 ns from pin to last sink). The shift constraints now time ``scan_en`` from its pin, half a period outside, against both clocks. ``flow/enable_trees.tcl`` builds it as a planned tree of at most eight loads a buffer from the south pin, and the two reset trees from their synchronizers, and holds all three from the repairs. The first sign-off of the timed enable missed hold at 1,121 scan inputs by up to 0.249 ns, because gated branches clock their flip-flops up to 1.1 ns after the mean arrival that the budget counts from, so two delay cells now sit at the tree's root.

**Timing-driven placement.** Turned on in a scratch copy of the flow (commit 13cdc9b's scripts), it ran without a failure. The stated reason for keeping it off named none, and was wrong.

==========================  ============  ============
slack at the slow corner    off           on
==========================  ============  ============
after placement repair      +0.518 ns     +0.809 ns
after the tree's repair     +0.484 ns     +0.057 ns
after global route repair   -1.015 ns     +0.159 ns
routed, extracted repair    +0.640 ns     +0.608 ns
==========================  ============  ============

The routed result did not improve, and with it on, placement already buffers ``scan_en`` and the resets with inverter pairs, which the tree script would have to take apart. It stays off, with this record as the reason.

**Fanout.** No fanout violation is left at any stage on this machine. The repair's "Found 873 fanout violations" at placement counts what it found and then repaired, not what is left, and the stage summaries now count what is left (``summary: 0 slew, 0 capacitance and 0 fanout violations left, fanout limit 8``). The limit is Liberty's default of 8, which the SDCs now also state with ``set_max_fanout 8``, so the repairs and the sign-off hold the same limit, clock nets included. The 70 of the earlier note could not be traced to a report of this run.

**Proofs.** ``make proofs`` runs the sequencer k-induction proof with its control and the two latency bounds on z3 (``doc/verification.rst``). The held residual is asserted empty at each step start in every bench run.

**Planned size.** ``doc/specification.rst`` derives the 59,911 cells by unit, with what each unit's registers hold.

Sign-off items of the last layout
---------------------------------

Partial run on the build of commit 0724153 (``signoff run signoff/rv40_recon.toml --only slack,clocks,electrical,crossings``)::

    PASS  crossings    11 of 11 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.23046 hold_slack_ns=0.061657

The project's clock-tree check on the same layout and parasitics fails the skew target at the slow corner, in both modes::

    clock tree: func slow pass insertion delay 2.713 ns at u_deblocking_filter.u_edge_filter.u_lines_low.q[114]/CLK, limit 3.0 ns
    clock tree: func slow FAIL skew 0.685 ns (2.028 ns at u_coef_bank0.u_macro/A_CLK to 2.713 ns), limit 0.6 ns
    clock tree: func slow: registers from 2.122 to 2.713 ns, SRAM clock pins from 2.028 to 2.252 ns

The shorter trunk (repeaters 400 um apart) took the latest sink from 3.165 to 2.713 ns, but the SRAM tap's delay, sized on placement estimates, now leaves the SRAMs 0.09 ns ahead of the earliest register, and the registers alone spread by 0.59 ns. This miss is open (``clock_tree`` in ``signoff/pending``). The interface report did not run on this layout: its check that the parasitics fit the layout stopped at one net without parasitics, the output of the clock leaf ``clkbuf_leaf_17_clock_core26995``, which was not looked into.

Before and after
----------------

"Before" is run ``eco_revision``, or for the interface and tree figures the project's reports on a rebuild of commit 13cdc9b. "After" is the build of commit 0724153. The interface figures of the reports read up to 0.13 ns below the sign-off's on outputs, because the register that the budget procedure picks as the mean differs between sessions.

=====================================================  ===================  ===================
figure                                                 before               after
=====================================================  ===================  ===================
setup slack, sign-off, base revision                   +0.410 ns            +0.230 ns
hold slack, sign-off, base revision                    +0.105 ns            +0.062 ns
core clock skew at slow (own check, limit 0.6 ns)      0.476 ns             0.685 ns (fails)
core clock latest sink at slow (limit 3.0 ns)          2.863 ns             2.713 ns
pixel output slack at 50%, ECO script's extraction     +0.003 ns            +1.872 ns
scan_en tree depth, buffers                            26 levels, 2,301     5 levels and 2 delay cells
core reset tree depth                                  26 levels            4 levels
APB reset tree depth                                   20 levels            3 levels
ECO cells added, moved                                 144, 0               91, 0
flow setup slack after routing, slow                   +0.640 ns            +0.643 ns
global route overflow (tracks over adjusted capacity)  8,914                6,454
=====================================================  ===================  ===================

What was not run
----------------

- No whole ``make signoff`` from a clean build folder on these scripts, so no SIGNOFF PASS for either revision at this commit. The goals, routing, DRC, LVS, IR, power, gatesim, equiv and rtl checks did not run on these layouts, nor did the scan-shift simulation, the four-state check or the ECO's equivalence proof.
- The ECO revision's sign-off items were run only on an intermediate layout (frozen 5 of 5, slack 39 of 39, clocks 16 of 16).
- The hand-off views were not rebuilt.

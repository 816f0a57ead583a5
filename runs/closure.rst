Closure of the review findings
==============================

These runs took the signed-off layouts of run ``eco_revision`` (commit ca5d961) and fixed, at their cause, what a review of the constraints, flow scripts, sign-off configuration and pictures had found. Each change was rebuilt in the working build folder from the stage it changed (``make final eco-revision``) and judged with partial sign-off runs (``signoff run --only``) and the project's own reports. The first layout of these fixes, at commit 0724153, missed the core clock's skew (0.685 ns against 0.6), which led to the clock-tree changes below. Commit 9d1861c was rebuilt from a clean checkout and signed off whole in run ``closure_signoff``, where every check of the sign-off command passed except ``record`` and the project's floorplan check missed the utilization (54.1%). Coarser clock gate copies (commit eace6ca) closed that in run ``closure_final``, where every check of the sign-off command passed except ``record`` and every own check passed. The pictures of each layout are in its record.

Findings and what changed
-------------------------

**Outline in the limits.** The locked limits now hold the die area as a goal (at most 4,970,700 um2). The copy is in ``signoff/rv40_recon.limits.toml``. The goals check passed in both revisions in run ``closure_signoff``.

**ECO budgets.** The 55% and 50% entries of the ECO configuration came after the included locked entries, and the first matching entry binds, so they bound nothing. They now stand in ``signoff/rv40_recon_eco.limits.toml``, included first. A probe configuration that reads the base SDC (45% and 40%) under the ECO limits failed the sdc check as it should::

    fail input_delay/func: pix_tready: [0, 3] ns against the mean clock arrival at slow_1p08V_125C
      (min at most 0, max at least 3.75); ref_tdata[0], ref_tdata[10], ref_tdata[11] and 63 more:
      [0, 3.375] ns ... (min at most 0, max at least 4.125)
    fail output_delay/func: pix_tdata[0], ... and 64 more: [0, 3] ns ... (max at least 3.75);
      ref_tready: [0, 3.375] ns ... (max at least 4.125)

So ``ref_*`` is held to 4.125 ns (55% of 7.5 ns) and ``pix_*`` to 3.75 ns (50%). With the ECO SDC the same check passed (21 of 21 items).

**Pixel output paths.** The path report of the base layout showed ``u_pixel_output.pix_tdata[46]`` at (2314, 173) um, 1.2 mm from its pin at (2722, 988) um, driving 0.255 pF through one small buffer: 3.4 ns from the clock pin to the port, while its clock arrived 0.2 ns after the mean. The cause was the macro step's soft blockage over every channel between SRAM strips, the pixel window included, which kept the placer out of the one channel the pixel pins open into. ``flow/port_registers.tcl`` now finds each interface's port registers by query, cuts the window in front of the pins out of the soft blockages and fixes the registers in the nearest free row slots through global placement. A first version cleared the whole channel, which drew the deblocking filter into it, spread its gated clock branches and took the core clock's skew to 0.659 ns. Only the window is cut out now.

**scan_en.** Both modes held ``scan_en`` constant, and with the net constant the repairs rebuilt its distribution for area as a chain of small buffers 26 to 33 levels deep (1.705 ns of slew at one clock gate's test enable, 9.2 ns from pin to last sink). The shift constraints now time ``scan_en`` from its pin, half a period outside, against both clocks. ``flow/enable_trees.tcl`` builds it as a planned tree of at most eight loads a buffer from the south pin, and the two reset trees from their synchronizers, and holds all three from the repairs. The first sign-off of the timed enable missed hold at 1,121 scan inputs by up to 0.249 ns, because gated branches clock their flip-flops up to 1.1 ns after the mean arrival that the budget counts from, so two delay cells now sit at the tree's root.

**Core clock skew.** On the layout of commit 0724153 the project's clock-tree check read 0.685 ns of skew at the slow corner, with the registers spread from 2.122 to 2.713 ns. A map of each leaf's arrival, the tree's placement estimate against the sign-off's parasitics, put the error in the gated branches of the deblocking filter. Free leaves in the same columns arrived within about 0.1 ns of the estimate, and gated ones up to 0.35 ns after it. Synthesis gives each enable one clock gate, and the filter's gated banks of 128 registers spread over up to 500 by 1000 um, so up to 2.5 mm of the tree ran below a gate, through the filter's crowded channels, with 0.20 to 0.23 fF/um of extracted wire against the 0.145 of the estimate. Three changes followed:

- ``flow/clock_gate_split.tcl`` copies each gate with more than 32 registers, or more than 8 that lie over 250 um apart, once for each group of nearby registers after global placement (88 of 98 gates, 503 copies). After run ``closure_signoff`` the groups grew to 64 registers within 350 um (68 gates, 295 copies), for the utilization. The distance is then run by the free tree above the gates. The sign-off command's equivalence check proves the copies as enables. The project's own proof merges them back after a structural check (see the tools' README).
- The strip split had put one buffer for a leaf's sinks above and below it back in the leaf's own channel, with 2.4 mm of wire round two strips to the pixel output registers. On the global-route estimate that wire clocked them late enough that hold repair put 1.26 ns of delay cells on ``pix_tready``, and the ECO then missed the 50% pixel budget by 0.092 ns. Each side now gets a buffer of its own, and the four leaves left without sinks, whose outputs had no wires and stopped the interface report, are removed.
- The sign-off's extraction of commit 99e2019 read 0.602 ns, with the SRAMs 0.1 ns ahead of the earliest register, because the routed SRAM tree came out further ahead than the estimates showed. Fast buffers at the SRAM tap now bring the SRAMs' mean arrival 0.05 ns after the earliest register's on the estimates.

In run ``closure_signoff`` the skew was 0.491 ns at the slow corner, and in run ``closure_final`` 0.412 ns, with the registers from 2.115 to 2.510 ns and the SRAM clock pins from 2.099 to 2.297 ns. The project's own extraction read about 0.1 ns less than the sign-off's on the same layout (0.504 against 0.602 ns), so only the sign-off's parasitics judge the tree. A trial that built the clock nets on Metal3 to Metal5 instead of Metal2 to Metal5 moved the placement and read 0.798 ns on the project's extraction, and was dropped.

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

**Fanout.** No fanout violation is left at any stage. The repair's "Found 873 fanout violations" at placement counts what it found and then repaired, not what is left, and the stage summaries now count what is left (``summary: 0 slew, 0 capacitance and 0 fanout violations left, fanout limit 8``). The limit is Liberty's default of 8, which the SDCs now also state with ``set_max_fanout 8``, so the repairs and the sign-off hold the same limit, clock nets included. A count of 70 that an earlier note gave could not be traced to any report.

**Proofs.** ``make proofs`` runs the sequencer k-induction proof with its control and the two latency bounds on z3 (see Verification, Coverage and mutants). The held residual is asserted empty at each step start in every bench run.

**Planned size.** The specification (Sizes and margins) derives the 59,911 cells by unit, with what each unit's registers hold.

Before and after
----------------

"Before" is run ``eco_revision``, or for the interface and tree figures the project's reports on a rebuild of commit 13cdc9b. "After" is run ``closure_final`` (commit eace6ca). The flow figures are from the layout flow's own logs.

=====================================================  ===================  =========================
figure                                                 before               after
=====================================================  ===================  =========================
setup slack, sign-off, base revision                   +0.410 ns            +0.254 ns
setup slack, sign-off, ECO revision                    +0.136 ns            +0.254 ns
hold slack, sign-off, base revision                    +0.105 ns            +0.108 ns
core clock skew at slow (own check, limit 0.6 ns)      0.476 ns             0.412 ns
core clock latest sink at slow (limit 3.0 ns)          2.863 ns             2.510 ns
pixel output slack at 50%, ECO layout                  +0.003 ns (ECO log)  +2.637 ns (report)
pixel input slack at 50%, ECO layout                   not reported         +0.528 ns (report)
scan_en tree depth, buffers                            26 levels, 2,301     5 levels and 2 delay
                                                                            cells, 2,343 in all
core reset tree depth                                  26 levels            5 levels
APB reset tree depth                                   20 levels            4 levels
ECO cells added, moved                                 144, 0               90, 0
cell area, base revision                               1.4539 mm2           1.4832 mm2
utilization (own check, 53% within one point)          53.06%               53.7%
global route overflow (tracks over adjusted capacity)  8,914 (not in its       5,117
                                                       record)
=====================================================  ===================  =========================

The tree depths count levels of buffers below the root, the scan enable's two delay cells included in the "after" total. The closure layout of commit 0724153 had 4 and 3 levels for the resets. The gate copies changed which flip-flops sit where, and the reset trees are rebuilt on each placement.

What was not run
----------------

- The release runs of both revisions.
- The ECO revision's sign-off items of the intermediate layouts. Runs ``closure_signoff`` and ``closure_final`` judged their ECO layouts whole.

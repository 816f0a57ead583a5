Release 1.5
===========

Release 1.5 repairs two faults of release 1.4's RTL, lays both revisions out again and signs them off, with the trial
metal-only change redone on the new ECO revision. The reference input lost the words of the next picture that it had
accepted while a picture drained, and the registers raised CORE_RESET after overlapping resets that the APB reset ended
first (interface, Reference stream and Resets). The RTL is frozen at commit b68c85f. The unit-bench gate and the CI
floorplan check, which could pass without having checked, are mended too. A fresh clone of commit d6d765b with an empty
build folder ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from 12:34 to 13:44 UTC: synthesis, both revisions
to GDS, the ECO, the trial metal-only change, the hand-off views, the sign-off command on each of the three
configurations and every own check. All three configurations gave SIGNOFF PASS, and every own check passed, the ECO's
equivalence proof, the comparison of the clock tree with release 1.1's and the pins against release 1.2's included; the
make run ended with exit status 0. The clone stood beside the project's lock folder, so the lock check ran in every
configuration.

.. image:: release_1_5/routed_base.png
   :width: 480

The routed base revision. The ECO revision is ``release_1_5/routed_eco.png``, the trial change ``routed_trial.png``,
the cells by unit ``placed_units.png``, the spare groups over them ``spares.png`` and the congestion map of global
routing ``congestion.png``, all in ``release_1_5/``.

.. image:: release_1_5/congestion.png
   :width: 480

The congestion map of global routing after its repair: the overflow lies between the centre and east columns, around
the east ends of ``u_above_luma`` and ``u_above_chroma`` and along the west edge of the east column beside
``u_line_bank4``, ``u_line_bank5`` and the bay.

The RTL repairs
---------------

*The next picture's reference words.* ``ref_tready`` follows ``picture_active``, which stays high until the picture's
last pixel beat has left, so the port took words of the next picture when the fetch engine sent them at once; the
picture start then emptied the skid buffer and the MB-end list, set the write pointer to 0 in the reference input and
the release pointer to 0 in the interpolator, and those words were lost. The picture start now leaves all of them as
they are, so every accepted word is written and read for the MB it belongs to; only a core reset empties the store. The
reference input no longer takes ``picture_start``. The interpolator's unit bench runs its case a second time as two
pictures split after MB 23, with the stream running on without a break: 266 words and one MB end of the second picture
were stored at its start. Before the repair that run had 840 failures from MB 24 on (48 writes and a reference error at
the second picture's first MB); after it, 96 of 96 MBs pass.

*CORE_RESET after overlapping resets.* The registers' edge detector loaded its "before" state from the core-reset
synchronizer, which the APB reset had cleared, so a core reset that outlasted the APB reset showed as a new edge two
APB cycles after the release. The "before" state is now held at 1 until the synchronizer has sampled twice after an APB
reset. The registers' unit bench adds overlapping resets that the APB reset ends first, 1 to 5 APB cycles after the
core reset began, reading INTERRUPT_STATUS in every cycle of the remaining core reset and after both have ended, and
core resets that begin 1 to 4 APB cycles after an APB reset's release, which must raise CORE_RESET: 50 errors before
the repair, BENCH PASS after. A core reset that begins in the first APB cycle after the release is taken as
overlapping (interface, Resets).

Every unit bench and the top-level bench's 12 runs in the four-state simulator (``make bench-four-state``) pass on the
repaired RTL, and ``make proofs`` gives the four expected results.

How release 1.5 was reached
---------------------------

Each build below is a fresh clone of its commit with an empty build folder running ``make signoff THREADS=8
SIGNOFF_ARGS=--record``. No build changed the flow before the limit ECO, and each ended global routing with 4,313
tracks of overflow after the router's repair.

.. list-table::
   :header-rows: 1

   * - build
     - result and cause
     - change for the next build
   * - b68c85f
     - stopped at the ECO revision's final check: a setup-repair inverter that the ECO added in gap 2 of the east column
       drove three base inverters in gap 1, a net across ``u_line_bank2``'s strip
     - the ECO script moves a new cell with a net across a strip to the column's west side before its routes, with the
       base cells locked (6afdae4); on that build's routed base the ECO then moved one cell and ended with 0 across a
       strip
   * - 6afdae4
     - the base missed setup at sign-off by 0.064 ns at slow (3 endpoints, a deblocking path through an ``o21ai_1``
       driving 106 fF with a 1.6 ns slew), where the routed repair's nominal extraction read +0.288 ns
     - the limit ECO repairs setup on the extraction as sign-off reads it (capacitance times 1.12 at slow), to 0.1 ns
       (1ca3343): 20 cells resized, -0.101 to +0.102 ns on that measure, and the sign-off command's slack check then
       read +0.156 ns
   * - 1ca3343
     - base SIGNOFF PASS, but the comparison with release 1.1 failed: the reference port registers 0.129 ns late at
       slow, the pixel registers 0.112 and 0.102 ns late at typical and fast. The flow's "sign-off" measure kept the
       nominal capacitance and read every group 0.084 ns early, and then gave the reference and pixel groups leaf
       buffers worth 0.13 and 0.16 ns at slow. (A first build of this commit was stopped and begun again after
       ``make timing THREADS=2`` in its folder had rebuilt synthesis and placement, the thread count being an input of
       the stages' hashes.)
     - the measure scales its SPEF by 1.12 as sign-off does, and a group gets leaf buffers only when it leads release
       1.1 by more than the 0.1 ns tolerance (d6d765b): no leaf buffer, syntax, reference and pixels at 2.374, 2.391
       and 2.423 ns
   * - d6d765b
     - the release build below
     -

The limit ECO's lines in the release build (``5_4_eco.log``): the port-register measure, then the setup repair on
sign-off's extraction::

    port clocks: syntax port registers (67) at 2.374 ns as sign-off measures, 2.304 ns by this session's measure, release 1.1 2.358 ns
    port clocks: reference port registers (67) at 2.391 ns as sign-off measures, 2.334 ns by this session's measure, release 1.1 2.401 ns
    port clocks: pixels port registers (70) at 2.423 ns as sign-off measures, 2.340 ns by this session's measure, release 1.1 2.488 ns
    eco: as sign-off extracts, slow setup wns -0.101 ns, hold wns 0.310 ns
    eco: as sign-off extracts, fast setup wns 2.187 ns, hold wns 0.110 ns
    eco: setup, 20 cells new or resized
    eco: setup, as sign-off extracts, slow setup wns 0.101 ns, hold wns 0.310 ns
    eco: setup, as sign-off extracts, fast setup wns 2.187 ns, hold wns 0.110 ns

The router's overflow of 4,313 tracks after repair (5,072 at its first global route) is nearly three times release
1.4's 1,474, and 1,846 of them lie around the line banks, over release 1.0's 1,511 (release 1.4: 511). The RTL
change gives a new netlist and so a new global placement, and release 1.4's development runs moved between 853 and
4,901 tracks with small changes; the rise was not analysed further. No change was made for it in this release: its detailed routes end with no violation and every check passes, and the
target stays open (``global_route_overflow`` in ``signoff/pending``).

Sign-off runs
-------------

``make signoff`` gave, for the base (``build/signoff_full``), the ECO revision (``build/signoff_eco``) and the trial
metal-only change (``build/signoff_trial``)::

    SIGNOFF PASS rv40_recon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rv40_recon_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rv40_recon_trial: 30 passed; not applicable: rebuilt, levels, faults, record

Excerpts of the base's report (items shortened)::

    PASS  size         2 of 2 items passed
            cells: 52664 cells (at most 96000), buffers and ties aside; 64000 planned
    PASS  slack        42 of 42 items passed
            setup/func/slow_1p08V_125C: 0.15588 ns, u_deblocking_filter.line_stage[128] to u_deblocking_filter.line_wdata[17]
            recovery/func/slow_1p08V_125C: 0.21837 ns, rst_n to u_core_reset.first_stage/RESET_B
            removal/shift/fast_1p32V_m40C: 0.080692 ns, apb_presetn to u_apb_reset.first_stage/RESET_B
            hold/shift/fast_1p32V_m40C: 0.10946 ns, scan_in[15] to u_apb_registers.captured_mb_count[12]/SCD
    PASS  clocks       16 of 16 items passed
            port_skew/func/slow_1p08V_125C/core_clk: 0.16663 ns (at most 0.5), mean 2.413; 0 of 233 port registers over
            slew/func/typ_1p20V_25C: 75.2 ps (at most 150); 0 of 12170 pins over
    PASS  power        4 of 4 items passed
            total: 53.38 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.093583 % (at most 2); drop/VSS: 0.099833 % (at most 2)
    PASS  mutants      2 of 2 items passed
            all: 28 of 30 caught; control: 18 of 20 caught
            survivors 18, 29, 101 and 109
    PASS  coverage     3 of 3 items passed
            lines: 99.77 %, 3040 of 3047; branches: 99.687 %, 1273 of 1277
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 687 of 39047 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          12 of 12 items passed
            top/rv40_recon: compared 232205 instances, 77486 nets and 324 ports
    PASS  goals        4 of 4 items passed
            power_mw: 53.384 (at most 60); workload_energy_nj: 7009.0 (at most 7880)
            bench_mb_cycles: 672 (at most 800); die_area_um2: 4.8715e+06 (at most 4.8716e+06)

The ECO revision's report gives 53.39 mW, 7,010 nJ, the same worst slacks and frozen 5 of 5 (0 changes in logic,
clock tree, placement, outline and pin order); its mutants' survivors are numbered 18, 29, 100 and 108. The trial's gives 53.39 mW, 7,010 nJ, the same worst slacks, and frozen 4 of 4 (0 changes in base layers, pins, pin order and outline); its LVS compared 232,249 instances.

The worst slack of each check at each corner, in ns, base and ECO revision (the sign-off command's ``slack`` items)::

    mode   check      slow            typical         fast
    func   setup      0.156 / 0.156   1.968 / 1.349   2.527 / 1.958
    func   hold       0.309 / 0.309   0.199 / 0.199   0.109 / 0.109
    func   recovery   0.218 / 0.218   1.492 / 1.492   2.205 / 2.205
    func   removal    0.973 / 0.973   0.586 / 0.586   0.375 / 0.375
    shift  setup     14.391 / 14.390 16.359 / 16.359 17.436 / 17.436
    shift  hold       0.309 / 0.309   0.199 / 0.199   0.109 / 0.109
    shift  recovery  16.348 / 16.348 17.459 / 17.459 18.107 / 18.107
    shift  removal    0.287 / 0.287   0.149 / 0.149   0.081 / 0.081

The own checks of ``make signoff`` on the base (``build/own_checks``) and on the ECO revision
(``build/own_checks_eco``), and those run after it on the same build:

==========================================  ==============================  ==============================
own check                                   base                            ECO revision
==========================================  ==============================  ==============================
scan shift (16 chains)                      PASS: 12 of 802, 3 of 803, one  PASS, the same lengths
                                            of 137
clock tree                                  PASS: insertion 2.633 / 1.728   PASS, the same figures
                                            / 1.205 ns, skew 0.439 / 0.302
                                            / 0.221 ns
floorplan (outline, utilization, pins)      PASS: 53.42%, 0 pins moved      PASS: 53.43%, 0 pins moved
                                            from release 1.2's              from release 1.2's
interfaces, enable trees, views             PASS                            PASS
spare reach                                 PASS: worst 142 um, 0 over      PASS: worst 142 um, 0 over
clock against release 1.1 / the base        PASS: within 0.075 ns           PASS: within 0.002 ns
                                            (insertion), 0.065 ns (port
                                            registers)
ECO equivalence with the frozen RTL         --                              EQUIVALENT
``make sync-reset`` (removal in shift)      0.619 / 0.412 / 0.310 ns                          --
``make ir-report`` (feed points)            VDD 0.088%, VSS 0.124%                         --
strict antenna deck                         PASS, 0 markers                 PASS, 0 markers
==========================================  ==============================  ==============================

The strict antenna deck (``make antenna-strict``, 2 threads each) ran on the three GDS files of this build from 12:40
to 13:04 UTC: 0 markers on the base, the ECO revision and the trial change.

Release runs
------------

``signoff run --release`` then ran on the same build in the same clone, pulled to commit 5b74bcd, which changes only
``runs/signoff.csv`` (the figures of the ``make signoff`` run) and ``signoff/pending`` (release 1.5's overflow and cell
counts) after d6d765b, one configuration after the other at 7 threads, each with its own ``--out``: the base from 13:44
to 14:04 UTC, the ECO revision from 14:04 to 14:22 and the trial change from 14:22 to 14:42. All three gave SIGNOFF
PASS, with the lock and record checks passing and no check left out::

    SIGNOFF PASS rv40_recon: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rv40_recon_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rv40_recon_trial: 31 passed; not applicable: rebuilt, levels, faults

The tag ``v1.5`` names commit 5b74bcd. ``.ci/run`` in a fresh clone of 5b74bcd with an empty ``HOME`` ran from 13:44
to 13:53 UTC beside the release runs: 9 passed, 0 failed.

Release 1.5 against release 1.4
-------------------------------

Release 1.4's figures are those of its release build (run ``release_1_4``, commit dd616b5); release 1.5's of this
build. Where a row names an own check, the figure is that check's.

=====================================================  ==========================  ==========================
figure                                                 release 1.4                 release 1.5
=====================================================  ==========================  ==========================
cells, buffers and ties aside (sign-off size)          52,652                      52,664
deblocking filter (logic cells and flip-flops)         17,362                      17,487
spare groups; cells; area                              210; 3,780; 0.0621 mm2      211; 3,798; 0.0624 mm2
worst spare reach (routed)                             146 um                      142 um (rule: 150 um)
utilization (floorplan check)                          53.46%, ECO 53.48%          53.42%, ECO 53.43%
router's overflow, first global route                  1,369 tracks                5,072 tracks
router's overflow after its repair                     1,474 tracks                4,313 tracks (target: 0)
of them around the line banks                          511                         1,846 (target: 1,511)
fullest gcell                                          134% at (1555, 821)         139% at (1562, 569)
placed timing, slow corner (``make timing``)           +0.405 ns                   +0.204 ns
setup, slow corner                                     +0.215 ns                   +0.156 ns (both revisions)
hold, worst of every corner and mode                   +0.087 ns                   +0.109 ns (both revisions)
removal, worst                                         +0.123 ns                   +0.081 ns (APB synchronizer,
                                                                                   shift, fast)
recovery at the core reset synchronizer, slow          0.304 ns                    0.218 ns
insertion delay, slow / typical / fast (1.1: 2.598,    2.560 / 1.639 / 1.130 ns    2.633 / 1.728 / 1.205 ns
1.653, 1.160)
skew, slow (own check)                                 0.421 ns                    0.439 ns
port registers at slow: syntax, reference, pixels      2.365, 2.414, 2.522         2.374, 2.391, 2.423
(1.1: 2.358, 2.401, 2.488)
port-register leaf delay buffers                       34                          0
workload power (typical)                               53.65 mW (ECO 53.67)        53.38 mW (ECO 53.39)
clock-tree buffers; their power (power split)          4,372; 12.42 mW             3,729; 11.95 mW
flip-flops clocked every cycle                         1,672                       1,674
workload energy                                        7,044 nJ (ECO 7,046)        7,009 nJ (ECO 7,010)
static IR drop, sign-off                               0.081% VDD, 0.079% VSS      0.094% VDD, 0.100% VSS
scan chains                                            15 of 802 (one of 803),     12 of 802, 3 of 803, one
                                                       one of 135                  of 137
ECO cells added, moved                                 105, 0 (0.14%)              41, 0 (0.05%)
mutants caught, all and control                        29 of 30, 19 of 20          28 of 30, 18 of 20
=====================================================  ==========================  ==========================

The APB chain has two flip-flops more, the repaired CORE_RESET detector's. The removal at the APB reset synchronizer in
shift, 0.081 ns at fast, is the block's worst; it has no delay cell of its own as the core synchronizer has, and it was
not worked on.

The trial metal-only change
---------------------------

``make metal-eco`` on a copy of the routed ECO revision of this build chose by rule the net
``u_deblocking_filter._02768_`` (from ``u_deblocking_filter._10464_/Y`` to ``u_deblocking_filter._10465_/A``, 3.745 ns
of setup and 0.541 ns of hold slack at slow on the flow's extraction), whose driver stands 3.8 um from
``spare_g209_buf``. The buffer's input left its tie for the net, and the net's load moved to the buffer's output, with
every cell where it stood:

==============================================  ==================  ==================
figure                                          before              after
==============================================  ==================  ==================
``u_deblocking_filter._02768_``                 510.9 um of wire    3.3 um
``u_deblocking_filter._02768__spare``           --                  515.5 um
``spare_g209_tiehi_net``                        8.4 um              5.2 um
slack at the load, slow (setup, hold)           3.745, 0.541 ns     4.516, 0.359 ns
cells added, removed, resized or moved          --                  0 of 232,249
antenna violations on the routed nets           --                  0
==============================================  ==================  ==================

The trial's final stage passed its checks: every spare group whole, fixed, in place and tied but the used buffer, no
cell whose outputs drive nothing, no cell across a strip. The trial's sign-off run (``signoff/rv40_recon_trial.toml``,
``[frozen]`` with ``base_layers``, ``pins``, ``pin_order`` and ``outline`` against the ECO revision's final layout) gave
SIGNOFF PASS with every item, frozen 4 of 4 with 0 changes each. The strict antenna deck on the trial's GDS: PASS, 0
markers. The flow's final report of the trial reads 0.318 ns of setup and 0.309 ns of hold at slow on its own
extraction.

Noticed and left alone
----------------------

- The router's overflow rose to 4,313 tracks with the new placement (above).
- The flow's own session measure of the port registers reads 0.07 to 0.08 ns earlier than sign-off's (2.304 against
  2.374 ns for syntax); the leaf-buffer decision now uses only the sign-off measure.
- A make target run in a release folder with another ``THREADS`` rebuilds the flow there, since the thread count is an
  input of the stages' hashes.
- The trial change's chosen net runs 511 um from its driver to its load; the rule picks the net whose driver is
  nearest a spare buffer, not a short net.
- The own recovery figure at the core reset synchronizer (0.302 ns at slow, ``make sync-reset``) is 0.084 ns over the
  sign-off command's 0.218 ns on the same path; in release 1.4 it was 0.1 ns under. The difference was not traced.
- Placed timing (``make timing``) is +0.204 ns, against +0.405 ns in release 1.4, its worst path now in the sequencer's
  status capture (``u_pixel_output.count[1]`` to ``u_mb_sequencer.status_error_mb[4]``).

Release 1.4
===========

Release 1.4 designs spare cell groups into both revisions (specification, Spare cells for metal-only changes), proves
on the ECO revision that a change can be made in metal alone, fixes the findings of release 1.3's review, and signs
off both revisions again, with nothing changed at the ports, in the RTL or in the testbench. A fresh clone of commit
dd616b5 with an empty build folder ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from 23:32 to 00:28 UTC:
synthesis, both revisions to GDS, the ECO, the trial metal-only change, the hand-off views, the sign-off command on
each of the three configurations and every own check. All three configurations gave SIGNOFF PASS, and every own check passed, the ECO's equivalence proof, the comparison of the clock tree with release 1.1's and the pins against release 1.2's included; the log of the make run ends with no error from make (its exit status was not kept, the run having been started in the background). The clone stood beside the project's lock folder, so
the lock check ran in every configuration.

.. image:: release_1_4/routed_base.png
   :width: 480

The routed base revision. The ECO revision is ``release_1_4/routed_eco.png``, the trial change ``routed_trial.png``,
the cells by unit ``placed_units.png``, the spare groups over them ``spares.png`` and the congestion map of global
routing ``congestion.png``, all in ``release_1_4/``.

.. image:: release_1_4/spares.png
   :width: 480

The spare groups (red) over the cells by unit.

How release 1.4 was reached
---------------------------

Each step was judged at global route (the router's overflow after its repair) and by placed timing at the slow corner
(``make timing``: scan, clock gates, OCV and uncertainty in; the aim is -0.375 ns, 5% of the period). The figures of
the development runs are the flow's own and each is one run, not a mean; only the release build's are sign-off
figures. Release 1.3's release build had 1,584 tracks and -1.385 ns.

.. list-table::
   :header-rows: 1

   * - step
     - change and reason
     - overflow
     - placed timing
   * - 1
     - 181 spare groups from one trial placement (lattice points kept within 110 um of its logic); cells with a net
       across a strip moved west of the column at each stage; tree levels and the core reset delay cell changed
     - 853
     - -0.236 ns
   * - 2
     - the constraints take the spare enables as high (sign-off had found 300 unconstrained scan inputs after spare
       flip-flops, whose clock the timer did not see); macro pin edges counted as cells by the plan (188 groups)
     - 4,335
     - --
   * - 3
     - moved cells at the centre of their connections rather than in one line at the column's edge: the map's worst
       gcells (141%) were at ``u_mb_buffer0``'s west end, where the moved cells stood
     - 4,901
     - --
   * - 4
     - the plan without the pin-edge points, to see how far the extra 7 groups moved the result (an experiment, not
       kept)
     - 1,684
     - --
   * - 5
     - registers that serve no strip pin leave the gaps like other cells; port registers stay
     - 1,448
     - -1.330 ns
   * - 6
     - a cell none of whose connections lies in its gap leaves it too: the worst path ran from x 1853 to 2205, 2250,
       1876, 2244 and 1866 um, through repair buffers 350 um deep in the bay
     - 1,084
     - -0.767 ns
   * - 7
     - the bay closes beyond 200 um after global placement
     - 2,519
     - +0.034 ns
   * - 8
     - the bay closes beyond 300 um, and clock-gate copies take their registers from one gap at a time (a copy in one
       gap drove registers in the next)
     - 935
     - -0.940 ns
   * - 9
     - setup repaired again on the legal placement, after the cells that leave the gaps have moved (up to 300 um; the
       worst path ran through a weak cell that a move had left 900 um from its load)
     - 1,322
     - +0.328 ns
   * - 10
     - the reach: fixed registers and points along the pin edges counted, the channels' middle bands open to groups,
       lattice points kept within 220 um of the trial's logic, a second trial with the groups fixed, a wider search
       beside far cells, first tree levels halved past 300 um (the base's reach check had failed by 1 to 190 cells)
     - 1,187
     - +0.377 ns
   * - 11
     - the ECO revision's moved reference pins and the way to them counted as cells (the ECO's reach check had 23 cells
       over 150 um in the north band); this is the release build
     - 1,474
     - +0.405 ns

The overflow moves by thousands of tracks with small changes (steps 2 to 4 changed 7 groups and the place of a few
hundred moved cells), so a step's overflow says more about the direction than about the size of its effect. Each of
steps 5 to 11 kept the fix of the step before it.

Spare groups
------------

Release build, from the flow's plan (``spare_plan.txt``) and ``make spare-reach`` on the routed DEF:

====================================================  =====================================================
figure                                                release 1.4
====================================================  =====================================================
groups                                                210: 31 in the facing channels' bands (9, 9, 6 and 7
                                                      from the MB channel up), 131 on the lattice, 48
                                                      beside far cells (46 in the first pass, 2 in the
                                                      second); 1 on the APB clock
by region (reach check)                               west of the centre column 54, centre column 62,
                                                      between the centre and east columns 41, MB channel
                                                      15, bay 5, line-bank 4/5 channel 9, pixel window 3,
                                                      line-bank 2/3 channel 9, line-bank 0/1 channel 8,
                                                      north band above the east column 4 (both revisions;
                                                      the specification's table gives each region's kinds)
lattice points left out                               45 with no logic within 220 um, 5 beside a channel
                                                      group, 17 with no free row position
cells                                                 3,780 (18 a group): 420 scan flip-flops, 210 clock
                                                      gates, 2,310 gates, 840 ties
area                                                  0.0621 mm2 (295.75 um2 a group), 4.4% of the cells
worst reach (routed, 2 um grid)                       146 um (a tie of ``u_ref_bank0``), base and ECO; 0
                                                      cells over 150 um
utilization (floorplan check, locked outline)         53.46% (ECO 53.48%), 53% within a point: met
====================================================  =====================================================

The plan's figures follow from the rule (150 um round the macros) and the layout; release 1.3's utilization of
51.88% rose by 1.58 points, 1.30 of them the groups and the rest the hold cells of the spare flip-flops' scan links
(3,600 hold cells against 3,068) and the cells that the ECO pins' way brought.

Sign-off runs
-------------

``make signoff`` gave, for the base (``build/signoff_full``), the ECO revision (``build/signoff_eco``) and the trial
metal-only change (``build/signoff_trial``)::

    SIGNOFF PASS rv40_recon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rv40_recon_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rv40_recon_trial: 30 passed; not applicable: rebuilt, levels, faults, record

Excerpts of the base's report (items shortened)::

    PASS  size         2 of 2 items passed
            cells: 52652 cells (at most 96000), buffers and ties aside; 64000 planned
    PASS  structure    7 of 7 items passed
            listed: 0 [[allow]] names that match no finding
    PASS  slack        42 of 42 items passed
            setup/func/slow_1p08V_125C: 0.21513 ns, u_deblocking_filter.line_stage[130] to u_deblocking_filter.g_slot_pixels[1].g_line[3].g_pixel[2].u_pixel.q[7]
            recovery/func/slow_1p08V_125C: 0.30379 ns, rst_n to u_core_reset.second_stage/RESET_B
            removal/shift/fast_1p32V_m40C: 0.12268 ns, apb_presetn to u_apb_reset.first_stage/RESET_B
            hold/shift/fast_1p32V_m40C: 0.086508 ns, spare_g162_ff_1/Q to u_pixel_output.pix_tdata[58]/SCD
    PASS  clocks       16 of 16 items passed
            port_skew/func/slow_1p08V_125C/core_clk: 0.202 ns (at most 0.5), mean 2.337; 0 of 232 port registers over
            slew/func/typ_1p20V_25C: 143.6 ps (at most 150); 0 of 12166 pins over
    PASS  power        4 of 4 items passed
            total: 53.65 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.081083 % (at most 2); drop/VSS: 0.078583 % (at most 2)
    PASS  mutants      2 of 2 items passed
            all: 29 of 30 caught; control: 19 of 20 caught (1 others proved equivalent)
    PASS  coverage     3 of 3 items passed
            lines: 99.771 %, 3050 of 3057; branches: 99.688 %, 1276 of 1280
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 687 of 39041 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  goals        4 of 4 items passed
            power_mw: 53.652 (at most 60); workload_energy_nj: 7044.1 (at most 7880)
            bench_mb_cycles: 672 (at most 800); die_area_um2: 4.8715e+06 (at most 4.8716e+06)

The structure check passes with no ``[[allow]]`` entry for the spare cells: their outputs are on no net, and the
check finds no unread input, constant output or undriven net among them. The worst hold, 0.087 ns at fast, is the scan
link from a spare flip-flop (``spare_g162_ff_1``) to the next flip-flop of its chain, a pixel output register. The ECO
revision's report gives the same items with 53.67 mW, 7,046 nJ, setup 0.21513 ns, hold 0.086508 ns and frozen 5 of 5
(0 changes in logic, clock tree, placement, outline and pin order); its mutants' survivors are numbered 18 and 108.
The trial's gives 53.67 mW, 7,046 nJ, the same slacks, and frozen 4 of 4 (0 changes in base layers, pins, pin order and
outline).

The own checks of ``make signoff`` on the base (``build/own_checks``) and on the ECO revision
(``build/own_checks_eco``), and those run after it on the same build:

==========================================  ==============================  ==============================
own check                                   base                            ECO revision
==========================================  ==============================  ==============================
scan shift (16 chains)                      PASS: 15 of 802 (one 803), one  PASS, the same lengths
                                            of 135
clock tree                                  PASS: insertion 2.560 / 1.639   PASS, the same figures
                                            / 1.130 ns, skew 0.421 / 0.279
                                            / 0.229 ns
floorplan (outline, utilization, pins)      PASS: 53.46%, 0 pins moved      PASS: 53.48%, 0 pins moved
                                            from release 1.2's              from release 1.2's
interfaces, enable trees, views             PASS                            PASS
spare reach                                 PASS: worst 146 um, 0 over      PASS: worst 146 um, 0 over
clock against release 1.1 / the base        PASS: within 0.038 ns           PASS: within 0.002 ns
                                            (insertion), 0.060 ns (port
                                            registers)
ECO equivalence with the frozen RTL         --                              EQUIVALENT
``make sync-reset`` (removal in shift)      0.641 / 0.300 / 0.180 ns        0.641 / 0.300 / 0.180 ns (its
                                                                            own constraints)
``make spare-checks-bad``                   PASS (all six faulty inputs     --
                                            fail)
``make ir-report`` (feed points)            VDD 0.108%, VSS 0.101%          VDD 0.108%, VSS 0.101%
strict antenna deck                         PASS, 0 markers                         PASS, 0 markers
==========================================  ==============================  ==============================


Release runs
------------

``signoff run --release`` then ran on the same build in the same clone, pulled to commit 91b164c, which changes only
``runs/signoff.csv`` (the figures of the ``make signoff`` run) and ``signoff/pending`` (release 1.4's overflow row and
counts) after dd616b5, one configuration after the other, each with its own ``--out``: the base from 00:29 to 00:44
UTC, the ECO revision from 00:44 to 01:00 and the trial change from 01:00 to 01:17. All three gave SIGNOFF PASS, with
the lock and record checks passing and no check left out::

    SIGNOFF PASS rv40_recon: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rv40_recon_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rv40_recon_trial: 31 passed; not applicable: rebuilt, levels, faults

A first try with ``--release --record`` together stopped at once on each configuration (``CI and releases compare
figures with the record; write it in a run of your own``); the record had already been written by the ``make
signoff`` run. The tag ``v1.4`` names commit 91b164c.

Release 1.4 against release 1.3
-------------------------------

Release 1.3's figures are those of its release build (run ``release_1_3``, commit 445b1ab); release 1.4's of this
build. Where a row names an own check, the figure is that check's.

=====================================================  ==========================  ==========================
figure                                                 release 1.3                 release 1.4
=====================================================  ==========================  ==========================
spare groups; cells; area                              none                        210; 3,780; 0.0621 mm2
worst spare reach (routed)                             --                          146 um (rule: 150 um)
utilization (floorplan check)                          51.88% (open)               53.46%, ECO 53.48% (met)
router's overflow, first global route                  1,789 tracks                1,369 tracks
router's overflow after its repair                     1,584 tracks                1,474 tracks (target: 0,
                                                                                   missed; pending row
                                                                                   ``global_route_overflow``)
tracks over capacity (congestion summary)              1,584                       1,474
of them around the line banks                          918                         511 (target: 1,511)
fullest gcell                                          128% at (1555, 821)         134% at (1555, 821)
placed timing, slow corner (``make timing``)           -1.385 ns                   +0.405 ns (aim: -0.375 ns)
setup, slow corner                                     +0.248 ns                   +0.215 ns (both revisions)
hold, worst of every corner and mode                   +0.092 ns                   +0.087 ns (both revisions;
                                                                                   a spare flip-flop's scan
                                                                                   link at fast)
removal at the core reset synchronizer, shift:         0.285, 0.136, 0.059 ns      0.641, 0.300, 0.180 ns
slow, typical, fast (``make sync-reset``)
recovery there, functional, slow (sign-off)            0.697 ns                    0.304 ns (own report:
                                                                                   0.205 ns)
insertion delay, slow / typical / fast (1.1: 2.598,    2.630 / 1.721 / 1.204 ns    2.560 / 1.639 / 1.130 ns
1.653, 1.160)
skew, slow (own check)                                 0.444 ns                    0.421 ns
port registers at slow: syntax, reference, pixels,     2.408, 2.433, 2.524, 0.350  2.365, 2.414, 2.522, 0.374
APB (1.1: 2.358, 2.401, 2.488, 0.350)
port registers, flow's measure as sign-off's against   2.358 / 2.401 / 2.488       2.148 / 2.202 / 2.293 ns
this session's, before the leaf buffers                (one measure, 0.06 ns       as sign-off measures, 2.159
                                                       early)                      / 2.214 / 2.296 ns by the
                                                                                   session's
port-register clock delay buffers                      36                          34
register-tap delay buffers                             none                        1 (registers' mean 2.336 to
                                                                                   2.436 ns at the tree stage)
repair cells; hold cells                               7,199; 3,068                7,176; 3,600
flip-flops (spare)                                     11,746                      12,166 (420)
clock gates (spare)                                    389                         601 (210)
cells, buffers and ties aside (sign-off size)          52,652                      52,652
workload power (typical)                               51.27 mW (ECO 51.275)       53.65 mW (ECO 53.67)
workload energy                                        6,731 nJ                    7,044 nJ (ECO 7,046)
static IR drop, sign-off                               0.083% VDD, 0.108% VSS      0.081% VDD, 0.079% VSS
static IR drop, layout's own report at the workload    0.32% VDD, 0.65% VSS        0.108% VDD, 0.101% VSS
                                                       (estimator resistances)
strict antenna deck                                    0 markers each revision     0 markers: base, ECO and trial
scan chains                                            15 of 774 or 775, one of    15 of 802 (one of 803),
                                                       133                         one of 135
ECO cells added, moved                                 48, 0 (0.07%)               105, 0 (0.14%)
=====================================================  ==========================  ==========================

The sign-off command's worst slack of each check at each corner, in ns, base and ECO revision (its ``slack`` items;
release 1.3's record kept only its worst figures: setup +0.248 ns at slow, hold +0.092 ns and removal +0.059 ns)::

    mode   check      slow            typical         fast
    func   setup      0.215 / 0.215   2.090 / 1.384   2.607 / 1.994
    func   hold       0.279 / 0.300   0.167 / 0.170   0.087 / 0.087
    func   recovery   0.304 / 0.304   1.554 / 1.554   2.245 / 2.245
    func   removal    1.018 / 1.018   0.610 / 0.610   0.389 / 0.389
    shift  setup     14.139 / 14.139 16.142 / 16.142 17.290 / 17.289
    shift  hold       0.279 / 0.300   0.167 / 0.170   0.087 / 0.087
    shift  recovery  16.834 / 16.834 17.840 / 17.840 18.393 / 18.393
    shift  removal    0.409 / 0.409   0.219 / 0.219   0.123 / 0.123

Power by group (``python3 scripts/power_split.py build/signoff_full``) against release 1.3's split (its run record)::

    group                                    1.3 cells     mW   1.4 cells     mW   change
    flip-flops, clocked every cycle              1,672   8.65       1,672   8.63    -0.02
    flip-flops, gated (420 spare in 1.4)        10,074   9.71      10,494   9.73    +0.02
    clock-tree buffers                           3,851  10.16       4,372  12.42    +2.26
    clock gates (210 spare in 1.4)                 389   0.99         601   1.41    +0.42
    SRAMs                                           14  14.94          14  14.94     0.00
    logic and data buffers                     221,088   6.82     216,243   6.52    -0.30
    total                                               51.27               53.65    +2.38

The spare flip-flops get no clock in the functional mode, so the gated flip-flops draw what they drew in 1.3. The
2.68 mW more of the tree and the gates is the price of the spare groups' clock: 210 spare gates are sinks of the tree
spread over the whole core, which takes 521 more tree cells, and each spare gate's clock pin toggles every cycle
though its output does not: the power check's workload activity (``build/signoff_full/activity/activity.tcl``) has
the clock pins of the 209 core-clock spare gates at the clock's 266.7 million transitions a second and their outputs,
and the spare flip-flops' clock pins, at none. How much of the 2.68 mW each of these causes was not separated.

The trial metal-only change
---------------------------

``make metal-eco`` on a copy of the routed ECO revision of this build chose by rule the net
``u_deblocking_filter._07794_`` (from ``u_deblocking_filter._15347_/Y`` to ``u_deblocking_filter._15746_/B1``, 2.368 ns
of setup and 0.483 ns of hold slack at slow on the flow's extraction), whose driver stands 3.8 um from
``spare_g188_buf``. The buffer's input left its tie (``spare_g188_tiehi_net``) for the net, and the net's load moved to
the buffer's output (the new net ``u_deblocking_filter._07794__spare``). The three nets' wires were destroyed and routed
again by incremental global and detailed routing, with every cell where it stood:

==============================================  ==================  ==================
figure                                          before              after
==============================================  ==================  ==================
``u_deblocking_filter._07794_``                 28.0 um of wire     5.2 um
``u_deblocking_filter._07794__spare``           --                  32.2 um
``spare_g188_tiehi_net``                        8.4 um              5.2 um
slack at the load, slow (setup, hold)           2.368, 0.483 ns     2.231, 0.523 ns
worst slack, slow (setup, hold)                 0.418, 0.226 ns     0.449, 0.293 ns
cells added, removed, resized or moved          --                  0 of 233,484 (fill
                                                                    included)
antenna violations on the routed nets           --                  0
==============================================  ==================  ==================

The worst slacks after the change are the flow's final report of the trial's database, whose stock final steps
extract it again; they differ from the ECO revision's own (0.210 and 0.300 ns at its final report) because the trial's
database is read from the ECO's final one. The final stage's checks passed: every spare group whole, fixed, in place and
tied but the used buffer, no cell whose outputs drive nothing, no cell across a strip. The trial's sign-off run (``signoff/rv40_recon_trial.toml``, ``[frozen]`` with ``base_layers``, ``pins``,
``pin_order`` and ``outline`` against the ECO revision's final layout) gave SIGNOFF PASS with every item, frozen 4 of 4
with 0 changes each; its routing, DRC and LVS checks read the changed wires, and LVS compared 233,484 instances. The
strict antenna deck on the trial's GDS: PASS, 0 markers.

Findings of release 1.3's review
--------------------------------

- Placed timing (F4): +0.405 ns on the release build (``make timing``), from -1.385 ns. No cell with a net across a
  strip, and none without a connection in its gap, stands in a gap of the east column after any stage: each stage's
  ``channels:`` line reports 0, from global placement (166 and 7 cells moved) to the final check. The bay closes
  beyond 300 um after global placement, and setup is repaired again on the legal placement (from +0.606 to +0.405 ns
  on the flow's estimate, after 18 and 1 more cells left the gaps).
- Removal at the core reset synchronizer (F5): 0.641, 0.300 and 0.180 ns in shift at slow, typical and fast with a
  ``dlygate4sd3_1`` in front of its reset pins; recovery in the functional mode 0.304 ns at slow by the sign-off command (0.697 ns in 1.3) and 0.205 ns by ``make sync-reset`` (the path is a max delay from ``rst_n``; the 0.1 ns between the two figures was not traced).
  The block's worst removal is now at the APB synchronizer in shift, 0.123 ns at fast (sign-off).
- The port-register measure (F6): the flow now measures as sign-off does (its extraction with the open tool, the slow
  corner alone, the clock-tree check's measure) and prints this session's measure beside it: 2.148 / 2.202 / 2.293 ns
  against 2.159 / 2.214 / 2.296 ns for syntax, reference and pixels before the leaf buffers, so the two now agree
  within 0.012 ns; sign-off's own check then gives the arrivals in the table above.
- The two IR figures (F7): run record ir_reconciliation. The factor was the flow database's estimator resistances in
  the own report; with the LEF's it reads 0.108% VDD, 0.101% VSS on this build, against sign-off's 0.081% VDD, 0.079% VSS. Sign-off's figure is the
  block's share of the 2% limit.
- Tree levels round the strips (F8): no level of the scan-enable or reset trees has loads in two gaps of the east
  column. The longest tree nets on the release layout (``scripts/channel_nets.py`` on the final database) are the
  scan-enable root (4.66 mm routed for 2.73 mm of half-perimeter) and ``core_reset_tree_3_8_out`` (3.26 mm for
  2.00 mm); release 1.3's ``scan_enable_tree_3_23_out`` (3.2 mm for 1.0 mm) has no like. Left: first-level nets whose
  loads lie on both sides of ``u_above_chroma`` in the centre column, which the gaps' rule does not cover
  (``scan_enable_tree_2_179_out``, 1.45 mm for 0.21 mm).

Noticed and left alone
----------------------

- The longest detours of the release layout are nets across ``u_above_chroma`` in the centre column (``net21235``,
  1.72 mm for 0.18 mm; 131 nets over three times their half-perimeter, against 202 in release 1.3): the rule that keeps
  cells out of the east column's gaps does not cover the centre column's channels.
- The router's overflow swung from 853 to 4,901 tracks between development runs that changed a few groups or the places
  of a few hundred moved cells. The release build's 1,474 is one sample of that spread.
- The worst spare reach, 146 um, is 4 um inside the rule; a different placement could put a tie of ``u_ref_bank0`` past
  it, and the reach check would then fail the build.
- The trial placements take about 30 s of the global placement stage.
- ``make timing`` files the spare flip-flops' reset pins under ``port`` in its table by unit, since their names begin
  with no unit's path; their slack there is over 4 ns.
- The own recovery figure at the core reset synchronizer (0.205 ns at slow) is 0.1 ns under the sign-off command's
  (0.304 ns) on the same path; the difference was not traced.
- The fullest gcell, 134% on the vertical layers at (1555, 821) um, stands at the east end of ``u_above_luma``, where
  the deblocking filter's logic between the centre and east columns meets the nets of the line-bank channels (congestion
  map ``release_1_4/congestion.png``); a second hotspot lies in the pixel window between ``u_line_bank3`` and
  ``u_line_bank4``. Neither was worked on in this release.

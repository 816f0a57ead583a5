Release 1.3
===========

Release 1.3 gives the east column the routing room that its wires need (specification, Channels from wires), on
release 1.1's outline with every pin at its release 1.2 position, and signs off both revisions again. A fresh clone of
commit 445b1ab with an empty build folder ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from 16:56 to
17:34 UTC: synthesis, both revisions to GDS, the ECO, the hand-off views, the sign-off command on each configuration
and every own check. Both configurations gave SIGNOFF PASS, and every own check passed. The clone stood beside the
project's lock folder, so the lock check ran in both configurations.

.. image:: release_1_3/routed_base.png
   :width: 480

The routed base revision. The ECO revision is ``release_1_3/routed_eco.png``, the cells by unit
``release_1_3/placed_units.png`` and the congestion map of global routing ``release_1_3/congestion.png``. Release 1.2's
are in ``release_1_2/``; where its wires were is run record wires_1_2.

How release 1.3 was reached
---------------------------

Each step was judged at global route (overflow in the router's report after its repair, and
``scripts/congestion_summary.py``), and from the fourth on at the clock-tree comparison with release 1.1 too. The
figures of the development runs are the flow's own; only the release build's are sign-off figures.

.. list-table::
   :header-rows: 1

   * - step
     - change and reason
     - overflow
     - line banks
     - clock against 1.1
   * - 1.2
     - release 1.2's build
     - 8,915
     - 8,206
     - within 0.054 ns
   * - 1
     - channels from the structural counts (115, 115, 213.66 and 279.10 um), a 20 um south band, the strips' registers fixed beside their pins, the macro step's soft blockages replaced, the pixel register window kept between its strips; one mask bit a pixel
     - 1,348
     - 1,089
     - not measured
   * - 2
     - a write data and mask register for each pair of line banks (R19): the shared register's input nets ran through the 10 um east of the strips; channels hard-closed through global placement
     - 1,918
     - 1,244
     - not measured
   * - 3
     - logic moved out of the channels' bands after global placement, the channels' interiors closed (attempt 1 of the target)
     - 1,335
     - 542
     - not measured
   * - 4
     - the two lower channels from the counts as placed (310 and 589 nets: 120.56 and 229.06 um), the room left a bay between ``u_line_bank5`` and ``u_mb_buffer0`` (attempt 2)
     - 967
     - 395
     - tree of 25 levels at the tree step, about 0.2 ns late there
   * - 5
     - the pixel window opened as a bay, APB registers in a region, the APB tree of inverters, the tree builder's buffer distance 800 um, the port-register lead corrected only beyond half a stage
     - 1,106
     - 748
     - within 0.065 ns
   * - 6
     - the pixel window closed again (attempt 3): open, it drew the read selects under ``u_line_bank3``, whose nets from the capture registers above ran round its east end through the die's 10 um margin
     - 835
     - 360
     - within 0.09 ns
   * - 7
     - release 1.2's slew margin and port-net hold dropped (re-judged below)
     - 817
     - not counted
     - within 0.1 ns
   * - 8
     - every pin at its release 1.2 position (the floorplan check had caught the syntax pins 33.6 um off); port registers held at release 1.1's arrivals
     - 1,584
     - 918
     - port registers -0.09 to -0.10 ns, then within 0.07 ns

The release build is step 8. Moving the 67 syntax pins back by 33.6 um changed the placement enough to take the
overflow from 817 to 1,584 tracks: the flow's results are sensitive to such changes, and each step above is one run,
not a mean over placements.

Sign-off runs
-------------

``make signoff`` gave, for the base (``build/signoff_full``) and the ECO revision (``build/signoff_eco``)::

    SIGNOFF PASS rv40_recon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rv40_recon_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Excerpts of the base's report (items shortened)::

    PASS  size         2 of 2 items passed
            cells: 52652 cells (at most 96000), buffers and ties aside; 64000 planned
    PASS  slack        42 of 42 items passed
            setup/func/slow_1p08V_125C: 0.24818 ns, u_deblocking_filter.line_stage[128] to u_deblocking_filter.line_wdata[0]
            removal/shift/fast_1p32V_m40C: 0.058823 ns, rst_n to u_core_reset.first_stage/RESET_B
    PASS  power        4 of 4 items passed
            total: 51.27 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.083167 % (at most 2); drop/VSS: 0.10808 % (at most 2)
    PASS  mutants      2 of 2 items passed
            all: 29 of 30 caught; control: 19 of 20 caught (1 others proved equivalent)
    PASS  coverage     3 of 3 items passed
            lines: 99.771 %, 3050 of 3057; branches: 99.688 %, 1276 of 1280
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  goals        4 of 4 items passed
            power_mw: 51.27 (at most 60); workload_energy_nj: 6731.4 (at most 7880)
            bench_mb_cycles: 672 (at most 800); die_area_um2: 4.8715e+06 (at most 4.8716e+06)

The ECO revision's report gives the same items with 51.275 mW, 6,732 nJ, setup 0.24818 ns and frozen 5 of 5
(0 changes in logic, clock tree, placement, outline and pin order).

Release runs
------------

``signoff run --release`` then ran on the same build in the same clone, pulled to commit 861681d, which changes only
``runs/signoff.csv`` (the figures of the ``make signoff`` run) and ``signoff/pending`` (release 1.3's counts and the
placed-timing row) after 445b1ab, one configuration after the other, each with its own ``--out``: the base from 17:34
to 17:47 UTC and the ECO revision from 17:47 to 18:03 UTC. Both gave SIGNOFF PASS, with the lock and record checks
passing and no check left out::

    SIGNOFF PASS rv40_recon: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rv40_recon_eco: 31 passed; not applicable: rebuilt, levels, faults

The base's excerpt::

    signoff 1.6d: rv40_recon (block, ihp-sg13g2); logs in /var/cache/rv40/rel13_build/release_base
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 215 s
    PASS  power        4 of 4 items passed, 469 s
    PASS  drc          3 of 3 items passed, 792 s
    PASS  ir           2 of 2 items passed, 797 s
    PASS  mutants      2 of 2 items passed, 806 s
    PASS  record       16 of 16 items passed, 0 s
            note: not a full proof: 684 of 39041 compare points rest on 20000 random cycles (rtl check)

``make ci`` in a fresh clone of 861681d with an empty home (``bash .ci/run``, 17:34 to 17:40 UTC): 9 passed, 0 failed.

Release 1.3 against release 1.2
-------------------------------

Release 1.2's figures are those of its release build (run ``release_1_2``, commit f71e0f1); release 1.3's of this
build. Where a row names an own check, the figure is that check's.

=====================================================  ==========================  ==========================
figure                                                 release 1.2                 release 1.3
=====================================================  ==========================  ==========================
router's overflow, first global route                  7,325 tracks, 11 edges      1,789 tracks, every edge
                                                       with more wires than free   with free tracks
                                                       tracks
router's overflow after its repair                     about 9,100 (two            1,584 tracks (target: 0,
                                                       incremental rounds left     missed; pending row
                                                       1,205 and 980 more)         ``global_route_overflow``)
tracks over capacity (congestion summary)              8,915                       1,584
of them around the line banks                          8,206                       918 (target: 1,511)
fullest gcell                                          139% at (1894, 288), west   128% at (1555, 821), east
                                                       end of ``u_mb_buffer1``     end of ``u_above_luma``
router's tightest area                                 (2664, 778), east end of    (2664, 331), east end of
                                                       ``u_line_bank4``'s pins      ``u_mb_buffer0``'s back
longest detour (routed less half-perimeter)            3,472 um over 299 um        3,200 um over 1,029 um (the
                                                       (a mask net)                scan enable tree's root level)
nets routed over 3 times their half-perimeter           499                         202
channel heights, top to bottom                         100, 100, 100, 100 um       115, 115, 120.56, 229.06 um
back gaps; bay; south band                             40, 40 um; none; 283 um     10, 10 um; 153 um; 20 um
repair cells (rebuffer, load_slew, fanout, max_cap,    9,062                       7,199
remap, wire)
hold cells                                             3,114                       3,068
port-register clock delay buffers                      12                          36
cells, buffers and ties aside (sign-off size)          53,748                      52,652
flip-flops                                             11,829                      11,746
deblocking filter (synthesized, logic and flip-flops)  17,948                      17,362
cell area; utilization (floorplan check)               1.375 mm2; 52.5%            1.345 mm2; 51.88%, ECO 51.89%
                                                                                   (open,
                                                                                   ``check_floorplan_utilization``)
workload power (typical)                               53.91 mW                    51.27 mW (ECO 51.275)
workload energy                                        7,078 nJ                    6,731 nJ (ECO 6,732)
setup, slow corner                                     +0.404 ns                   +0.248 ns
hold and removal, worst of every corner                +0.001 ns (removal, shift,  +0.059 ns (removal, shift,
                                                       fast)                       fast); hold +0.092 ns
removal at the core reset synchronizer, shift:         0.092, 0.030, 0.001 ns      0.285, 0.136, 0.059 ns
slow, typical, fast
recovery there, functional, slow                       0.882 ns                    0.697 ns
insertion delay, slow / typical / fast                 2.615 / 1.701 / 1.189 ns    2.630 / 1.721 / 1.204 ns
                                                                                   (1.1: 2.598 / 1.653 / 1.160)
skew, slow (own check)                                 0.398 ns                    0.444 ns
port registers at slow: syntax, reference, pixels,     2.304, 2.434, 2.457, 0.367  2.408, 2.433, 2.524, 0.350
APB (1.1: 2.358, 2.401, 2.488, 0.350)
clock tree levels (own check)                          19                          17
static IR drop, sign-off                               0.108% VDD, 0.068% VSS      0.083% VDD, 0.108% VSS
static IR drop, layout's own analysis at the workload  0.40% VDD, 0.53% VSS        0.32% VDD, 0.65% VSS (ECO the
                                                                                   same)
strict antenna deck                                    base: 0 markers             base: 0 markers; ECO: 0
                                                                                   markers
workload cycles an MB                                  672                         672
coverage: lines, branches                              99.77%, 99.61% (1,271 of    99.771%, 99.688% (1,276 of
                                                       1,276)                      1,280); 1.1: 99.693%
mutants: all, control                                  29 of 30, 19 of 20          29 of 30, 19 of 20
ECO cells added, moved                                 98, 0 (0.13%)               48, 0 (0.07%)
=====================================================  ==========================  ==========================

Power by group (``python3 scripts/power_split.py build/signoff_full --compare`` release 1.2's split)::

    group                                    cells       mW      cells       mW   change
    flip-flops, clocked every cycle          1,856     9.59      1,672     8.65    -0.94
    flip-flops, gated                        9,973     9.42     10,074     9.71    +0.28
    clock-tree buffers                       3,953    11.03      3,851    10.16    -0.87
    clock gates                                412     1.06        389     0.99    -0.07
    SRAMs                                       14    15.49         14    14.94    -0.55
    logic and data buffers                 233,409     7.32    221,088     6.82    -0.50
    total                                             53.91               51.27    -2.64

Channels, strip ends and hotspots on the release build
------------------------------------------------------

``scripts/channel_nets.py`` on the release build's global route (structural: register-to-pin nets; mouth: nets as
placed):

===========================  ========  ==========  ===========  ==================================
channel                      height    structural  mouth        mouth usage, Metal3 / Metal5
===========================  ========  ==========  ===========  ==================================
u_line_bank0/u_line_bank1    115.00    222         275          89% / 74% (worst gcell 106%, 100%)
u_line_bank2/u_line_bank3    115.00    222         304          95% / 88% (worst gcell 100%, 106%)
u_line_bank4/u_line_bank5    120.56    222         321          99% / 95% (worst gcell 112%, 106%)
u_mb_buffer0/u_mb_buffer1    229.06    290         583          94% / 81% (worst gcell 106%, 100%)
===========================  ========  ==========  ===========  ==================================

Nets with pins north and south of a strip within its width: 77 at ``u_line_bank1`` and ``u_line_bank2`` (1.2: 70 and
72), 50 at ``u_line_bank3`` (55), 57 at ``u_line_bank4`` (241), 68 at ``u_line_bank5`` (108), 126 at
``u_mb_buffer0`` (109) and none at ``u_mb_buffer1`` (300). None of them is write data, mask or address any more.

The router's tightest area and two of the three fullest gcells are the 10 um between ``u_mb_buffer0``'s east end and
the die's edge (Metal2 at 145%). The 36 nets there join the MB capture registers in the MB channel to the deblocking
filter's read selects in the bay above ``u_mb_buffer0``: the open bay drew the selects to the capture registers'
x, on the far side of the strip, and their nets run round its east end, as the pixel window did at step 5. The
fullest gcell, at the east end of ``u_above_luma``, carries the deblocking filter's own nets (39, 11 of them driven by
repair cells): the filter's 17,000 cells fill the 345 um between the centre and east columns to 75% of the rows after
repair, and Metal2 there is at 147%.

The ten longest detours (routed length less the half-perimeter of the pins):

==============================  =======  =========  ======  =====================================================
net                             routed   half-      ratio   cause
                                         perimeter
==============================  =======  =========  ======  =====================================================
scan_enable_tree_3_23_out       3199.7   1029.4     3.11    enable-tree level with loads in the MB channel, the
                                                            bay and the lower line-bank channel, round the strips
core_reset_tree_3_2_out         2981.2   1229.9     2.42    reset-tree level round ``u_above_chroma``
net24460                        1827.6   117.1      15.61   repair buffer in the MB channel to a read select in
                                                            the bay, round ``u_mb_buffer0``'s east end
net24461                        1744.7   96.0       18.18   the same
u_deblocking_filter._00695_     1925.3   291.8      6.60    MB capture register to its read select in the bay
u_deblocking_filter._00696_     1887.0   317.8      5.94    the same
scan_enable_tree_2_59_out       1758.2   253.8      6.93    enable-tree level round ``u_above_chroma``
net16743                        2092.4   657.6      3.18    repair buffer of the reconstruction unit round
                                                            ``u_above_chroma``
u_reconstruct._0066_            1649.7   269.8      6.11    the same strip
scan_enable_tree_root_out       3621.3   2280.9     1.59    the enable tree's root, with loads over the whole die
==============================  =======  =========  ======  =====================================================

Release 1.2's ten were all mask nets from under ``u_mb_buffer1`` and ran 3.0 to 3.5 mm for 0.2 to 0.7 mm of
half-perimeter; 202 nets are over three times their half-perimeter, against 499.

Function of the RTL changes
---------------------------

One mask bit a pixel changes no write at the macros' pins, since every write changes whole pixels; a pair's write
register changes the write data only in the cycles where its pair is not written. The unit benches model the 8-bit
masks at the wrappers and pass: the deblocking filter's 65 runs of its pictures, with ``w3h3_deferred``, whose deferred corner
segments write different pixels of one word (R13), and the reconstruction unit's bench, whose blocks are written as
half-words (``make unit-tests``). The top-level bench's 12 runs pass in the sign-off command's bench and gatesim checks
and in the four-state simulator (``make bench-four-state``), and the workload takes 672 cycles an MB, as in 1.2.

Release 1.2's fixes for the detours, re-judged
----------------------------------------------

Each was taken out in a development build of step 7's layout and the affected checks run:

- The 40% slew margin at the global-route repair goes: without it every pin stays within 52% of its slew limit at
  sign-off (worst ``u_coef_bank1`` ``A_DIN[16]``, 0.304 ns of 0.595 ns). It held about 0.017 mm2 of buffers, and
  utilization falls to 51.88% on the locked outline (open item ``check_floorplan_utilization``).
- The port nets are no longer held from the clock tree to the end of the global-route repair: without the hold, no
  repair removed a port buffer or joined logic to a functional port (one scan input took a second load, as two do
  with the hold).
- The kit's cut resistances in the routed stages stay: without them sign-off's setup slack fell from 0.19 to
  0.034 ns, since every via of every net read a tenth of its resistance in the routed repairs.

Findings of release 1.2's review
--------------------------------

- Cells whose outputs drive nothing: the ECO-limits stage removed none in either revision of this build
  (``dangling: limits, 0 cells removed``), and the final stages report none. A probe buffer added to a copy of the
  routed base stops the final stage's check.
- Removal at the core reset synchronizer in scan shift: 0.285, 0.136 and 0.059 ns at slow, typical and fast (0.092,
  0.030 and 0.001 ns in 1.2), set by the delay cell in front of both stages' reset pins; recovery in the functional
  mode keeps 0.697 ns at slow. The margin at fast is under the 0.1 ns that the delay cell was chosen for: the cell
  gives 0.06 ns there.
- The strict antenna deck ran on both revisions' release GDS (``make antenna-strict``): 0 markers each. The layout's
  own IR report ran on both revisions at the workload with the sign-off parasitics (``make ir-report``): 0.323% on
  VDD and 0.651% on VSS for each, with the 420 and 396 feed points.

Release 1.1
===========

Release 1.1 rebuilds the deblocking filter on two window slots and one lane, with its pixels in the MB and line buffers (see the deblocking filter's structure), on a new outline derived at 53% and 3:2, and signs off both revisions again. A fresh clone of commit 42a66bd with an empty build folder ran ``make signoff`` once at 8 threads, from 05:49 to 06:28 UTC (40 minutes): synthesis, both revisions to GDS, the ECO, the hand-off views, the sign-off command on each configuration with ``--record`` and every own check. Both configurations gave SIGNOFF PASS there, and every own check passed. The clone stood beside the project's lock folder, so the lock check ran in both configurations.

.. image:: release_1_1/routed_base.png
   :width: 600

The routed base revision. The ECO revision is ``release_1_1/routed_eco.png``, the placement by unit ``release_1_1/placed_units.png`` and the congestion map of global routing ``release_1_1/congestion.png``.

Sign-off runs
-------------

``make signoff`` gave, for the base (``build/signoff_full``) and the ECO revision (``build/signoff_eco``)::

    SIGNOFF PASS rv40_recon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rv40_recon_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Excerpts of the base's report (items shortened)::

    PASS  size         2 of 2 items passed
            cells: 57056 cells (at most 96000), buffers and ties aside; 64000 planned
    PASS  slack        42 of 42 items passed
            setup/func/slow_1p08V_125C: 0.19412 ns, u_deblocking_filter.line_pipe[136] to a window slot pixel
            removal/shift/fast_1p32V_m40C: 0.00732 ns, rst_n to u_core_reset.first_stage/RESET_B
    PASS  clocks       16 of 16 items passed
            port_skew/func/slow_1p08V_125C/core_clk: 0.12207 ns (at most 0.5)
    PASS  power        4 of 4 items passed
            total: 73.48 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.083333 % (at most 2); drop/VSS: 0.08225 % (at most 2)
    PASS  mutants      2 of 2 items passed
            all: 28 of 30 caught; control: 19 of 20 caught (1 others proved equivalent)
    PASS  coverage     3 of 3 items passed
            lines: 99.767 %, 3002 of 3009; branches: 99.693 %, 1301 of 1305
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          12 of 12 items passed
    PASS  goals        2 of 2 items passed
            bench_mb_cycles: 672 (at most 800); die_area_um2: 4.8715e+06 (at most 4.9707e+06)

The excerpts are items of ``report.json``, shortened; the ECO revision's report gives the same items with setup 0.14088 ns at its budgets and 73.50 mW.

Release runs
------------

``signoff run --release`` then ran on the same build in the same clone, pulled to commit 5f7de4b, whose commits after 42a66bd change only documents, records, ``runs/signoff.csv`` and the wording of ``signoff/pending``, one configuration after the other, each with its own ``--out``: the base from 06:29 to 06:45 UTC and the ECO revision from 06:45 to 07:02 UTC. Both gave SIGNOFF PASS, with the lock and record checks passing and no check left out.

Base revision (``signoff run signoff/rv40_recon.toml --release -j 8 --out build/release_base``)::

    signoff 1.6d: rv40_recon (block, ihp-sg13g2); logs in /var/cache/rv40/rel11c_build/release_base
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 242 s
    PASS  power        4 of 4 items passed, 457 s
    PASS  mutants      2 of 2 items passed, 785 s
    PASS  ir           2 of 2 items passed, 805 s
    PASS  lvs          12 of 12 items passed, 852 s
    PASS  drc          3 of 3 items passed, 860 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 917 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rv40_recon: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision (``signoff run signoff/rv40_recon_eco.toml --release -j 8 --out build/release_eco``)::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        42 of 42 items passed, 155 s
    PASS  frozen       5 of 5 items passed, 352 s
    PASS  ir           2 of 2 items passed, 650 s
    PASS  rtl          7 of 7 items passed, 828 s
    PASS  lvs          12 of 12 items passed, 880 s
    PASS  drc          3 of 3 items passed, 916 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rv40_recon_eco: 31 passed; not applicable: rebuilt, levels, faults

The tag ``v1.1`` names commit 5f7de4b.

Own checks
----------

================================  ==================================  ==================================
check                             base revision                       ECO revision
================================  ==================================  ==================================
scan shift, 16 chains             PASS (779 or 780, and 133)          PASS (779 or 780, and 133)
clock tree, 2 modes, 3 corners    PASS, skew 0.377 ns at slow         PASS, skew 0.385 ns at slow
clock tree against the base       none                                PASS, within 0.1 ns
floorplan, STAGE=final            PASS, utilization 52.7%             PASS, utilization 52.7%
four-state reset check            PASS                                none (same RTL)
ECO equivalence with the RTL      none                                PASS, EQUIVALENT, 14 SRAMs as
                                                                      boxes
interfaces                        PASS (report)                       PASS (report)
enable trees                      PASS (report), removal timed in     PASS (report)
                                  shift: 0.432 ns core, 0.379 ns APB
hand-off views                    PASS, 15 of 15, worst arc 4.6 ps    PASS, 15 of 15
================================  ==================================  ==================================

The clock-tree check at the slow corner::

    clock tree: func slow pass insertion delay 2.598 ns at u_deblocking_filter.g_line_capture\[5\].u_capture.q\[7\]$_DFF_P_/CLK, limit 3.0 ns
    clock tree: func slow pass skew 0.377 ns (2.221 ns at u_coef_bank1.u_macro/A_CLK to 2.598 ns), limit 0.6 ns

The ECO script's summary::

    eco: 133 cells added, 0 resized, 0 moved, of 76577 in the base (0.17% added or moved)
    eco: after, reference input slack 0.201 ns, output slack 1.817 ns
    eco: after, pixels input slack 0.440 ns, output slack 1.064 ns

Release 1.1 against release 1.0
-------------------------------

Figures at the slow corner in the functional mode unless the row says otherwise. The 1.0 figures are those of run ``release_1_0``.

======================================  ==========================  ==========================
figure                                  release 1.0                 release 1.1
======================================  ==========================  ==========================
synthesized logic cells (size check)    59,911                      57,056
deblocking filter                       22,902                      19,890
intra predictor                         9,917                       9,928
interpolator                            9,441                       9,381
inverse transform                       9,122                       9,040
reconstruction                          3,887                       3,949
other units, wrappers and top level     4,642                       4,868
placed cells without fill               82,335                      76,563
cell area (um2)                         1,483,150                   1,382,943
die (um)                                2722.56 x 1825.74           2696.16 x 1806.84
die area (mm2)                          4.9707                      4.8715
setup slack, base / ECO (ns)            +0.254 / +0.254             +0.194 / +0.141
hold slack, every corner (ns)           +0.108                      +0.007 (removal in shift,
                                                                    not timed in 1.0); +0.102
                                                                    for the other hold checks
core clock mean arrival (ns)            2.273                       2.405
latest sink (ns)                        2.510                       2.598
skew over all sinks (ns)                0.412                       0.377
power on the bench workload (mW)        60.7                        73.5
static IR drop, sign-off (%)            0.068                       0.083
static IR drop, own report at the       not run                     0.52 (VSS), 0.35 (VDD)
workload (%)
longest deblocking pass (cycles)        703                         709
worst-case cycles an MB (workload)      684                         672
excepted endpoints                      28,436                      474
tracks over capacity at global route    5,117                       6,362
of them around the line banks           1,511                       5,093
======================================  ==========================  ==========================

The unit rows are the synthesis's ``cells_by_unit.txt`` without buffers, as the specification's cell-count table gives them. The pass cycles are the deblocking unit testbench's ``FIGURE dbk_pass_cycles`` (``make unit-deblocking_filter``, 15 pictures in 1.1), and the workload cycles the sign-off bench's ``bench_mb_cycles``. The tracks over capacity come from the global route's congestion dump (``make congestion-map``) for 1.1 and from the same dump made from release 1.0's routed database; "around the line banks" counts the gcells from 100 um west of the east column to the east edge.

What changed, and why:

- The filter lost 3,012 cells, far less than the 12,000 that the release aimed at (run record filter_area, ``filter_cells`` in ``signoff/pending``). The outline shrank by 2% with it.
- The filter now reads and writes its pixels in the MB and line buffers for every segment, so the SRAMs take 15.7 mW of the 73.5 mW, and the wires to the east column's line banks fill the channels there: the tracks over capacity around the line banks rose from 1,511 to 5,093, all with free tracks beside them, and detailed routing ended with no violation.
- The worst setup path runs from the filter's line read tags (``line_pipe``) to a window-slot pixel.
- Removal at every reset pin in shift is now timed (run record shift_exceptions). Its worst is 7 ps at the fast corner, at the core reset synchronizer's first stage.
- The clock tree's clusters are bounded to 80 um (commit 42a66bd). Before that bound the routed skew of this design was 0.81 ns.
- The base is laid out with ``pix_tready`` at the ECO's budget (commit 1552b95), so the ECO meets the pixel input by 0.440 ns without moving a cell.

Noticed after the run
---------------------

The interpolator's unit testbench failed from commit c3b32ed, which gave the 256x64 wrapper its ``write_mask`` port, until commit 9bf75ef: the bench left the port open, so every write of its reference store wrote unknowns. The top level ties the port high for those banks, so the design and this release are not touched by it. The bench is fixed, and CI runs every unit bench since.

Not run or not checked
----------------------

- DRC ran without the kit's extra rules and density rules. The GDS holds no metal fill.
- The strict antenna deck (``make antenna-strict``) was not run on release 1.1.
- The rtl check proved 11,140 of 11,829 registers' next states in the base; 689 of 39,275 compare points rest on 20,000 random cycles in 64 runs.
- The four-state top bench (``make bench-four-state``) passed its 12 runs on the RTL of commit 30faa9c, the release RTL, before this run; it is not part of ``make signoff``.
- The layout's own IR analysis and the sign-off command's were not reconciled (run record ir_drop).

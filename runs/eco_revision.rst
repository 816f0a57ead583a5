ECO revision and the whole sign-off of both revisions
=====================================================

This run rebuilt both revisions from a clean build folder (``make signoff SIGNOFF_ARGS=--record`` at commit ca5d961): the base to GDS, then the ECO script on the routed base database, the hand-off views of both, the whole sign-off of each revision and the project's own checks. Both gave SIGNOFF PASS, and every own check passed.

.. image:: eco_revision/routed.png
   :width: 600

The reference pins now sit on the east third of the north edge (red, top right). Nothing else in the picture differs from the base.

What the ECO does
-----------------

The script (``flow/eco_revision.tcl``) holds every clock net and every cell of the base, moves the 67 ``ref_*`` pins east by 1814.88 um, and repairs in two rounds on sign-off-like parasitics (the kit's nominal extraction with 12% more capacitance at slow and 12% less at fast). Its log:

::

    eco: base pins, pixels input slack 0.564 ns, output slack 0.003 ns
    eco: 2938 clock nets and 81472 cells held
    eco: 67 reference pins moved east by 1814.88 um
    eco: first round, reference input slack 0.182 ns, output slack 1.319 ns
    eco: first round, worst capacitance 94.6% and worst slew 25.9% of their limits
    eco: 144 cells added, 0 resized, 0 moved, of 81484 in the base (0.18% added or moved)
    eco: after, reference input slack 0.165 ns, output slack 1.112 ns
    eco: after, pixels input slack 0.563 ns, output slack 0.341 ns
    eco: after, slow setup wns 0.165 ns, hold wns 0.322 ns
    eco: after, fast setup wns 2.071 ns, hold wns 0.102 ns
    eco: after, worst capacitance 66.4% and worst slew 25.9% of their limits

The pixel outputs at 50% kept only 3 ps on the base layout, and the reference inputs lost about 1.5 ns to the 1.8 mm of new wire. The second round buffered the paths under 0.1 ns and the output ``ref_tready``, whose driver read 360.6 fF against 300 fF in a trial of the first round alone. The 144 cells are 65 buffers, delay cells and inverters and 79 antenna diodes, and the sign-off's frozen check, which leaves the diodes out, reports the 65.

Trials that decided the script
------------------------------

Three trials ran in a scratch folder on the same base database before the script took its final form.

================================================  ================  ==============  ===========================
trial                                             added / resized   moved           slow setup after
================================================  ================  ==============  ===========================
setup repair on the new nets' placement estimate  762 / 3166        2829 (4.4%)     -0.687 ns
design and hold repair only, sizes in footprint   76 / 27           0               +0.002 ns, 360.6 fF miss
second round with sizes in footprint              270 / 31          2               +0.344 ns
every base cell held (this run)                   144 / 0           0               +0.165 ns
================================================  ================  ==============  ===========================

The first trial reworked thousands of cells whose extracted timing was met, because the moved pins' nets were seen only as placement estimates, and it broke setup. The footprint rule still let a cell grow in width, which moved two cells, so the script now holds every base cell and lets the repairs add buffers only.

Sign-off report of the ECO revision
-----------------------------------

::

    PASS  frozen       5 of 5 items passed, 676 s
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed, 582 s
    PASS  ir           2 of 2 items passed, 1228 s
    PASS  routing      6 of 6 items passed, 1311 s
    PASS  lvs          12 of 12 items passed, 1624 s
    PASS  rtl          7 of 7 items passed, 1692 s
    PASS  drc          3 of 3 items passed, 1718 s
    SIGNOFF PASS rv40_recon_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==================================  ===================  ===================
figure                              base                 ECO revision
==================================  ===================  ===================
setup slack (ECO budgets for ECO)   +0.410 ns            +0.136 ns
hold slack, fast corner             +0.105 ns            +0.105 ns
cells added, resized, moved         none                 65, 0, 0 (sign-off)
nets rerouted                       none                 221
clock latency (mean arrival)        2.625 ns             2.625 ns
clock skew (sign-off)               0.385 ns             0.386 ns
utilization                         53.06%               53.09%
static IR drop, worst net           0.112%               0.112%
power on the workload               57.06 mW             57.11 mW
==================================  ===================  ===================

The clock-tree comparison (``make eco-own-checks``):

::

    mode   corner   quantity       base      ECO   change
    func   slow     insertion     2.863    2.864   +0.001  pass
    func   slow     skew          0.476    0.477   +0.001  pass
    func   fast     skew          0.275    0.275   +0.000  pass
    clock compare: PASS, every insertion delay and skew within its limit and 0.1 ns of the base

The ECO's routed netlist was proved equal to the frozen RTL (``make eco-equivalence``). The ECO layout's scan shift through all 16 chains and its floorplan check (reference pins on the east third of the north edge, the frozen outline, 53.1%) passed. The base's whole run gave the same figures as run ``signoff_base``.

Release runs
------------

Each configuration was then run once more with the release bars on the same layouts (``signoff run signoff/rv40_recon.toml --release`` and the same for ``signoff/rv40_recon_eco.toml``, each with its own ``--out``). The record check compared the figures with ``runs/signoff.csv`` and passed.

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rv40_recon: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rv40_recon_eco: 31 passed; not applicable: rebuilt, levels, faults

Not checked: as in the base, DRC ran without the kit's extra and density rules, and the rtl check rests on random cycles for some deblocking-filter points.

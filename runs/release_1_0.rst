Release 1.0
===========

Release 1.0 of both revisions is commit 30de78e. A fresh clone of that commit with an empty build folder ran ``make signoff`` once at 8 threads, from 21:16 to 22:49 UTC (93 minutes): synthesis, both revisions to GDS, the ECO, the hand-off views, the sign-off command on each configuration and every own check. Both configurations gave SIGNOFF PASS there. The release runs (``signoff run --release``) then ran on the same build, one configuration after the other, each with its own ``--out``, from 22:49 to 23:24 and from 23:24 to 00:02 UTC. Both gave SIGNOFF PASS, with nothing on the pending list failing and no check left out (the reports list none as not run). The whole release took 166 minutes.

The layout is the one of run ``closure_final`` (commit eace6ca). The routed DEF files of both revisions and the hand-off netlists and pin order are byte for byte those of that run, and every figure of ``runs/signoff.csv`` came out unchanged, so the record check passed without a new line. Commit 30de78e differs from eace6ca in the equivalence recipe (the gate merge of commit 1f84960), in the figures of ``runs/signoff.csv``, ``signoff/pending`` and documents.

.. image:: release_1_0/routed_base.png
   :width: 600

The routed base revision. The ECO revision is ``release_1_0/routed_eco.png``, the placement by unit ``release_1_0/placed_units.png`` and the congestion map of global routing ``release_1_0/congestion.png``.

Release runs
------------

Base revision (``signoff run signoff/rv40_recon.toml --release -j 8 --out build/release_base``)::

    signoff 1.6d: rv40_recon (block, ihp-sg13g2); logs in /var/cache/rv40_recon/rel10_build/release_base
    PASS  slack        39 of 39 items passed, 663 s
    PASS  power        4 of 4 items passed, 1080 s
    PASS  ir           2 of 2 items passed, 1767 s
    PASS  drc          3 of 3 items passed, 1936 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          12 of 12 items passed, 1966 s
    PASS  rtl          7 of 7 items passed, 2048 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rv40_recon: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision (``signoff run signoff/rv40_recon_eco.toml --release -j 8 --out build/release_eco``)::

    signoff 1.6d: rv40_recon_eco (block, ihp-sg13g2); logs in /var/cache/rv40_recon/rel10_build/release_eco
    PASS  slack        39 of 39 items passed, 479 s
    PASS  frozen       5 of 5 items passed, 883 s
    PASS  ir           2 of 2 items passed, 1768 s
    PASS  rtl          7 of 7 items passed, 2165 s
    PASS  drc          3 of 3 items passed, 2276 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          12 of 12 items passed, 2287 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rv40_recon_eco: 31 passed; not applicable: rebuilt, levels, faults

The ``make signoff`` run gave the same checks with the same items::

    SIGNOFF PASS rv40_recon: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rv40_recon_eco: 31 passed; not applicable: rebuilt, levels, faults

Own checks
----------

Every own check of ``make signoff`` passed in both revisions.

================================  ==================================  ==================================
check                             base revision                       ECO revision
================================  ==================================  ==================================
scan shift, 16 chains             PASS (835 or 836, and 133)          PASS
clock tree, 2 modes, 3 corners    PASS, skew 0.412 ns at slow         PASS, skew 0.408 ns at slow
clock tree against the base       none                                PASS, within 0.1 ns
floorplan, STAGE=final            PASS, utilization 53.7%             PASS, utilization 53.7%
interfaces                        PASS (report)                       PASS (report)
enable trees                      PASS (report)                       PASS (report)
ECO equivalence with the RTL      none                                PASS, proved equal, 14 SRAMs as
                                                                      boxes
strict antenna deck (GDS)         PASS, 0 markers                     PASS, 0 markers
================================  ==================================  ==================================

The clock-tree check at the slow corner::

    clock tree: func slow pass insertion delay 2.510 ns at u_deblocking_filter.g_line_capture\[5\].u_capture.q\[63\]$_DFF_P_/CLK, limit 3.0 ns
    clock tree: func slow pass skew 0.412 ns (2.099 ns at u_coef_bank0.u_macro/A_CLK to 2.510 ns), limit 0.6 ns

The ECO script's summary::

    eco: 90 cells added, 0 resized, 0 moved, of 82349 in the base (0.11% added or moved)
    eco: after, slow setup wns 0.257 ns, hold wns 0.278 ns
    eco: after, fast setup wns 2.185 ns, hold wns 0.113 ns

Interfaces, enable trees and reset trees gave the tables of run ``closure_final`` digit for digit.

The strict antenna deck (``make antenna-strict``) is not part of ``make signoff``. It ran from commit cd601ac on the GDS files of this build, at 5 threads, in 50 minutes for the base and 52 for the ECO revision, and ended with ``antenna strict: PASS, 0 markers`` on both. It counts an antenna diode only from the metal layer that joins it, which neither the sign-off command's antenna check nor the kit's deck does.

The leakage of the base layout (``make leakage`` from commit ef45d23, on this build's routed database) is 0.0999 mW at the slow corner, 0.0214 mW at the typical and 0.0478 mW at the fast one.

Figures against the record
--------------------------

Every figure of ``runs/signoff.csv`` for both configurations came out the same in this run, to the digits that the file keeps. The main ones:

======================================  ===========  ===========  ===========================
figure                                  base         ECO          ``runs/signoff.csv``
======================================  ===========  ===========  ===========================
setup slack (ns)                        +0.254       +0.254       0.253558, 0.254412
hold slack (ns)                         +0.108       +0.108       0.107808, 0.107778
power on the bench workload (mW)        60.68        60.72        60.6772, 60.7185
cell area (um2)                         1,483,150    1,484,005    1.48315e+06, 1.48401e+06
wire length (um)                        6,528,446    6,648,622    6.52845e+06, 6.64862e+06
synthesized cells, all                  63,523       63,523       63523
timed and excepted endpoints            68,991 and   68,991 and   68991, 28436
                                        28,436       28,436
worst-case cycles an MB                 684          684          684
======================================  ===========  ===========  ===========================

Noticed in this run
-------------------

The excepted endpoints (28,436) were traced on the routed base with the layout tool's timer, one mode at a time. The shift mode gives ``scan_en`` an input delay from each clock, and the paths that the APB clock's reference launches to the core scan flip-flops' enables (12,924 endpoints) fall under the exception between the APB and core clocks, and the reverse 166 under the other one. The same pins are timed from the core clock's reference, with setup and hold, so nothing is left untimed, but the crossing exceptions cover more than their comment names. ``rst_n`` reaches 953 endpoints and ``apb_presetn`` 104 in shift, where ``test_mode`` bypasses the synchronizers, against 3 each in the functional mode. The endpoints of both modes add to 14,218, exactly half the recorded figure. How the sign-off command counts was not read, and the factor of two is taken to be the two exceptions on each endpoint, the maximum delay and the removed hold check.

Not run or not checked
----------------------

- DRC ran without the kit's extra rules and density rules, as in every run of this project. The GDS holds no metal fill.
- The rtl check proved 11,854 of 12,669 registers' next states, and 815 of 41,795 compare points rest on 20,000 random cycles in 64 runs.
- The ECO equivalence proof reads the netlist with the clock gate copies merged back into their gates, after a structural check of each copy.
- The four-state top bench (``make bench-four-state``) was not part of this run. It last passed on the RTL of commit b0a44bd, which the RTL has not changed since.
- The LEF abstract, the Liberty models and the SPEF files are written by ``make views`` and checked by no command.
- The size stays about twice the estimate of 32,000 cells (``size_estimate`` in ``signoff/pending``).

The sign-off command's notes in both release runs say what its checks left out:

- The SRAMs are black boxes, compared and simulated at their pins only.
- The equivalence and rtl checks compare with ``scan_en`` and ``test_mode`` at 0 and leave the 16 ``scan_out`` pins out. The project's scan-shift check traces the chains instead.
- The crossings check judges structure only, takes ``scan_en`` and each ``scan_in`` as 0, so that it searches no path along the scan chains, and takes ``rst_n`` as listed with its reason, not verified.
- The power leaves out glitches, since its activity comes from a run without cell delays.
- The router's checker skips some LEF58_ENCLOSURE rules, and nets with a non-default rule are held to the LEF's spacing.
- The kit's extraction rules are nominal only, and the corners scale their capacitance by 1.12 and 0.88.

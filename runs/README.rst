Runs
====

Each row is one run of the flow or of the sign-off that decided something. Figures are at the slow corner in the functional mode unless a column says otherwise, and hold is the worst over the corners. The record of each run is in this folder under the run's name.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first_synthesis
     - 6c29372
     - detailed placement
     - -3.709
     - -266
     - -0.62 (no tree)
     - not routed
     - not routed
     - 2,270,113 (synthesis)
     - :doc:`first_synthesis`
   * - first_full_pass
     - 408324c
     - GDS, whole sign-off
     - -1.510
     - -50.2
     - -0.017
     - 0 (about 7,700 edges over the adjusted capacity)
     - 0
     - 1,449,098 cells, 68.96%
     - :doc:`first_full_pass`
   * - first_full_pass, second run
     - 408324c and the routed repair
     - GDS, whole sign-off (slack and electrical passed)
     - pass
     - 0
     - pass
     - as the first run
     - not recorded
     - about 1.46 mm2
     - :doc:`first_full_pass`
   * - outline_53
     - c1c7244
     - detailed placement on the new outline
     - +0.559
     - 0
     - -0.669 (no tree)
     - not routed
     - not routed
     - 51.2% placed
     - :doc:`first_full_pass`
   * - outline_53, routed
     - c1c7244 and c02d1aa
     - GDS; sign-off of placement, slack, electrical, clocks, routing
     - +0.410
     - 0
     - +0.105
     - none real
     - 0 router violations
     - 1,453,900 cells, 53.06%
     - :doc:`outline_53`
   * - signoff_base
     - 102c695 and 23ef784
     - GDS, whole sign-off and own checks: SIGNOFF PASS
     - +0.410
     - 0
     - +0.105
     - none real
     - 0
     - 1,453,879 cells, 53.06%
     - :doc:`signoff_base`
   * - eco_revision
     - ca5d961
     - both revisions to GDS, whole sign-off of each and own checks: SIGNOFF PASS twice
     - +0.136 (ECO budgets)
     - 0
     - +0.105
     - none real
     - 0
     - 1,454,960 cells, 53.09%
     - :doc:`eco_revision`
   * - closure
     - 0724153
     - both revisions to GDS in the working build; partial sign-off (slack, electrical, clocks and crossings pass), own clock-tree check fails on skew
     - +0.230
     - 0
     - +0.062
     - 6,454 tracks over the adjusted capacity at global route, all with free tracks
     - 0 (router)
     - 83,091 cells
     - :doc:`closure`
   * - closure_signoff
     - 9d1861c
     - both revisions from a clean checkout to GDS, whole sign-off of each and own checks: every sign-off check but record passes, the own floorplan check fails on utilization
     - +0.322 (base), +0.165 (ECO budgets)
     - 0
     - +0.086
     - 7,515 tracks over the adjusted capacity at global route, all with free tracks
     - 0
     - 1,505,455 cells, 54.1%
     - :doc:`closure_signoff`
   * - closure_final
     - eace6ca
     - both revisions from a clean checkout to GDS, whole sign-off of each and own checks: every sign-off check but record passes, every own check passes
     - +0.254 (base and ECO budgets)
     - 0
     - +0.108
     - 5,117 tracks over the adjusted capacity at global route, all with free tracks
     - 0
     - 1,483,150 cells, 53.7%
     - :doc:`closure_final`
   * - release_1_0
     - 30de78e
     - release 1.0: ``make signoff`` from a clean checkout, then ``signoff run --release`` on both configurations, SIGNOFF PASS in every run, every own check passes
     - +0.254 (base and ECO budgets)
     - 0
     - +0.108
     - 5,117 tracks over the adjusted capacity at global route, all with free tracks
     - 0
     - 1,483,150 cells, 53.7%
     - :doc:`release_1_0`
   * - filter_area
     - 30de78e, c3b32ed and 30faa9c
     - synthesis only: the filter split by part in 1.0, three attempts at the new structure
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - filter 22,902 cells in 1.0, 19,890 in 1.1
     - :doc:`filter_area`
   * - shift_exceptions
     - 54011b4 and 3d5004b
     - timing checks of the sign-off command on the routed base of release 1.0, with the old and the new shift SDC
     - +0.254
     - 0
     - -0.020 (removal in shift, newly timed)
     - as release 1.0
     - as release 1.0
     - excepted endpoints 28,436 and 474
     - :doc:`shift_exceptions`
   * - ir_drop
     - 42a66bd
     - the layout's own IR analysis on the routed base of release 1.1, by activity, parasitics and feed points
     - as release_1_1
     - as release_1_1
     - as release_1_1
     - as release_1_1
     - as release_1_1
     - worst 0.52% at the workload, 2.27% at the default activity
     - :doc:`ir_drop`
   * - release_1_1
     - 42a66bd (build), 5f7de4b (release runs)
     - release 1.1: ``make signoff`` from a clean checkout, both configurations SIGNOFF PASS, every own check passes; then ``signoff run --release`` on both configurations
     - +0.194 (base), +0.141 (ECO budgets)
     - 0
     - +0.007
     - 6,362 tracks over the adjusted capacity at global route, all with free tracks
     - 0
     - 1,382,943 cells, 52.7%
     - :doc:`release_1_1`
   * - power_1_1
     - 42a66bd (layout), 5f7de4b and ee7d50c (SRAM access count)
     - release 1.1's workload power split by unit and group from its sign-off power table, and each unit's SRAM accesses an MB
     - as release_1_1
     - as release_1_1
     - as release_1_1
     - as release_1_1
     - as release_1_1
     - 73.48 mW, 28.25 of it in 5,379 flip-flops clocked every cycle; 1,858 SRAM accesses an MB
     - :doc:`power_1_1`
   * - power_1_2
     - ee7d50c (first layout) to f71e0f1 (release build)
     - the gated RTL's power on its first layout (``signoff run --only power``) and on the release build, split by unit and group; the flow fixes that the new layouts needed
     - as release_1_2
     - as release_1_2
     - as release_1_2
     - as release_1_2
     - as release_1_2
     - 53.34 mW on the first layout, 53.91 mW on the release build; 1,856 flip-flops clocked every cycle
     - :doc:`power_1_2`
   * - release_1_2
     - f71e0f1 (build), c8e2562 (release runs)
     - release 1.2: ``make signoff`` from a clean checkout, both configurations SIGNOFF PASS, every own check passes; then ``signoff run --release`` on both configurations
     - +0.404 (base), +0.252 (ECO budgets)
     - 0
     - +0.001
     - 8,915 tracks over the adjusted capacity at global route
     - 0
     - 1,375,199 cells, 52.5%
     - :doc:`release_1_2`
   * - wires_1_2
     - f71e0f1 (release 1.2's build)
     - where the wires of release 1.2's east column are: net counts at each channel's mouth and strip end, layer usage at the hotspots, the nets through the fullest gcells, the longest detours (``scripts/channel_nets.py``)
     - as release_1_2
     - as release_1_2
     - as release_1_2
     - 8,915 tracks, 8,206 around the line banks; fullest gcell 139% at the west end of ``u_mb_buffer1``
     - as release_1_2
     - as release_1_2
     - :doc:`wires_1_2`
   * - release_1_3
     - 445b1ab (build), 861681d (release runs)
     - release 1.3: channels from their wires; ``make signoff`` from a clean checkout, both configurations SIGNOFF PASS, every own check passes; then ``signoff run --release`` on both configurations
     - +0.248 (base and ECO)
     - 0
     - +0.059
     - 1,584 tracks over the adjusted capacity after repair, 918 around the line banks
     - 0
     - 1,345,300 cells, 51.88%
     - :doc:`release_1_3`
   * - ir_reconciliation
     - 445b1ab's layout (release 1.3), script of 4c0983d
     - the two static IR figures compared with one setting changed at a time (layer resistances, feed points, powers, tool), VSS at typical
     - --
     - --
     - --
     - --
     - --
     - own report 0.651% with the flow database's resistances, 0.143% with the LEF's; sign-off 0.108%
     - :doc:`ir_reconciliation`
   * - release_1_4
     - dd616b5 (build), 91b164c (release runs)
     - release 1.4: 210 spare groups, the trial metal-only change, release 1.3's findings; ``make signoff`` from a clean checkout, base, ECO and trial SIGNOFF PASS, every own check passes; then ``signoff run --release`` on all three
     - +0.215 (base and ECO); placed +0.405
     - 0
     - +0.087
     - 1,474 tracks over the adjusted capacity after repair, 511 around the line banks
     - 0
     - 1,412,090 cells, 53.46%
     - :doc:`release_1_4`
   * - release_1_5
     - d6d765b (build), 5b74bcd (release runs)
     - release 1.5: the RTL repairs of the reference port and the CORE_RESET detector, a new layout of both revisions with setup repaired on sign-off's extraction and the port registers measured with its capacitance; ``make signoff`` from a clean checkout, base, ECO and trial SIGNOFF PASS, every own check passes; then ``signoff run --release`` on all three
     - +0.156 (base and ECO); placed +0.204 ns
     - 0
     - +0.081 (removal); hold +0.109
     - 4,313 tracks over the adjusted capacity after repair, 1,846 around the line banks
     - 0
     - 1,418,859 cells, 53.42%
     - :doc:`release_1_5`

Sign-off checks of the project
==============================

The sign-off command judges the routed block on its own terms. A few targets of the specification lie outside what it measures, and the project's own scripts cover them. Each script prints its progress as it runs, ends with a line that says PASS or FAIL, and exits with a non-zero status on failure. A missing input file, report section or tool, or a line that a script cannot read, is a failure. You run each one from the project's root through its make target, and ``make signoff`` runs them after the command.

==========================  =====================================  ==============================================
make target                 scripts                                target checked
==========================  =====================================  ==============================================
``scan-shift``              ``tools/scan_shift.sh``,               every scan chain shifts a pattern from
                            ``scripts/scan_chains.py``,            ``scan_in[k]`` to ``scan_out[k]`` after exactly
                            ``scripts/cell_models.py``,            its length, with no bit lost or inverted
                            ``tb/scan_shift_tb.sv``
``clock-tree``              ``scripts/check_clock_tree.tcl``       insertion delay, skew and clock-path slew of
                                                                   the core clock tree, in both modes at three
                                                                   corners; every clock gate a ``clock_gate``
                                                                   wrapper's cell or its split copy, with its
                                                                   test enable driven from ``scan_en``
``clock-compare-release``   ``scripts/compare_clock_trees.py``     insertion delay at each mode and corner and
                            with ``--against-release 1.1`` and     mean arrival at each interface's port
                            ``tests/cases/clock_tree_release_1_1   registers within 0.1 ns of release 1.1's, and
                            .log``                                 skew within its limit
``check-floorplan-final``   ``scripts/check_floorplan.tcl``        outline, utilization and pin sides of the
                            with ``STAGE=final``                   routed layout
``xcheck``                  ``tb/xcheck_tb.sv``                    no control output is unknown after reset, in
                                                                   a four-state simulation of the RTL
``interfaces``              ``scripts/report_interfaces.tcl``      worst setup and hold slack of each interface's
                                                                   inputs and outputs against the base and the ECO
                                                                   budgets at the slow and fast corners, and each
                                                                   input port's first registers. It fails when an
                                                                   input port reaches a clock gate's enable in the
                                                                   same cycle, when a session cannot run or when
                                                                   the parasitics do not fit the layout
``enable-trees``            ``scripts/report_enable_trees.tcl``    depth, fanout, latest arrival and slew of the
                                                                   ``scan_en`` and reset trees, with the resets'
                                                                   recovery and removal slack in both modes. A
                                                                   report that fails only when a figure is missing
``views-check``             ``scripts/check_views.py``,            the hand-off abstract against the routed DEF,
                            ``scripts/view_timing.tcl``            and the timing models' port arcs against the
                                                                   flat timing of the routed block at each corner,
                                                                   within 20 ps
``eco-own-checks``          the scan-shift, clock-tree,            the same six on the ECO layout (reference pins
                            floorplan, interface, enable-tree      on the east third of the north edge), and its
                            and views scripts with                 insertion delay, skew and port-register
                            ``REVISION=eco``, and                  arrivals within 0.1 ns of the base's in both
                            ``compare_clock_trees.py``             modes at every corner
==========================  =====================================  ==============================================

Flat timing across a hierarchy does not apply, because the design is one flat level.

Three scripts measure rather than judge, and their figures go to the run records: ``scripts/power_split.py`` splits the sign-off power check's instance table by unit and by group (it fails on an unparsed line, an empty table or an ungated flip-flop whose clock pin does not toggle at its port's rate), ``scripts/congestion_summary.py`` counts the tracks over capacity at global route and finds the fullest gcell, and ``make sram-access`` counts each unit's SRAM reads and writes on the workload around the unchanged top-level bench.

Each check added in release 1.2 was seen to fail on a bad input once, on the layout built from commit ec63d14, a copy of it, or a trial layout:

- ``clock-tree``, on a copy of the final DEF with one gate cell renamed (``u_reconstruct.u_sum_icg``) and another gate's test enable taken off its net: FAIL in every mode and corner, with 1 gate that is no wrapper's cell and 1 test enable not from ``scan_en``.
- ``clock-compare-release``, against a copy of release 1.1's lines with the slow insertion delay lowered by 0.2 ns and the reference registers' mean arrival by 0.2 ns: FAIL on both items.
- ``interfaces``, on a trial layout whose ``pix_tdata`` register was clocked through a gate enabled by the pixel output's pop, which follows ``pix_tready`` in the same cycle: FAIL, with ``pix_tready`` reaching ``u_pixel_output.u_tdata_gate.u_cell/GATE``.


Release 1.3 adds three checks and a measure, each seen to fail on a bad input once:

- The floorplan check's pin positions (``make check-floorplan-final``, against ``tests/cases/pins_release_1_2_base.txt`` or ``_eco.txt``, which ``make pin-reference`` wrote from the release 1.2 build): a pin counts as moved beyond 0.01 um, or on another layer, and an unparsed line of the list fails. It failed on release 1.3's first floorplan with the 67 syntax pins 33.6 um off; the release build has 0 moved in both revisions.
- The final stage's check of cells whose outputs drive nothing (``flow/dangling_cells.tcl``, in the flow's final report of both revisions): it stops the stage on such a cell, as it did on a copy of the routed base with a probe buffer added on ``rst_n``'s net (``probe_dangling drives nothing``).
- The floorplan check's utilization item now prints two places; release 1.3's 51.88% stands as an open item (``check_floorplan_utilization`` in ``signoff/pending``), which the check reads and reports as ``open``. Release 1.4's 53.46% (ECO 53.48%) meets the target, and the row is gone.
- ``scripts/channel_nets.py`` measures the nets at the east column's channels, the layer usage at the hotspots and the longest detours (run records wires_1_2 and release_1_3). It fails on an unparsed line of its dump (seen with a line ``x,1,2``), on a dump with no die, core, macros or nets, and on a net whose pin count differs from its listed pins.

Release 1.4 adds these checks, each seen to fail on a bad input once (``make spare-checks-bad``, on copies of the routed base of the build of commit dd616b5, which passes only if all six fail):

- The spare reach (``make spare-reach``, ``scripts/spare_groups.py check``): every standard cell (fill and decap aside) within 150 um of the nearest spare group's centre, as a Manhattan route round the macros on a 2 um grid with one bin added; it fails on an unreadable component, a missing LEF size or a layout with no group. It failed on a copy of the DEF with the group in the pixel output's window taken out (``tests/cases/spare_bad_def.py``).
- The clock-gate check of ``make clock-tree`` admits a bare gate named ``spare_gNNN_gate`` only with its enable on a ``tielo`` and its test enable from ``scan_en``: it failed on a copy with ``spare_g000_gate``'s enable moved to a flip-flop's D net (``not a wrapper's gate: spare_g000_gate (enable not tied low)``).
- The spare groups' check at the end of the tree, global-route and final stages (``flow/spare_check.tcl``): every cell of every planned group with its master, at the plan's position, fixed, each input on a driven net and on its tie, each tie on at most 8 inputs, the flip-flops clocked by their own gate. It stopped on a database with a spare nand2's input opened and on one with a spare inverter moved by one site (``tests/cases/spare_checks_bad.tcl``).
- The final stage's check of cells whose outputs drive nothing leaves spare cells out and still stops on any other: it stopped on a database with a functional buffer added that drives nothing.
- The check of the east column's gaps (``flow/channel_cells.tcl``): no cell with a net across a strip, or with no connection in its gap, in any gap; it stopped on a database with a buffer of the MB channel moved into the bay.

``make sync-reset`` reports removal and recovery at the core reset synchronizer's two stages in every mode and corner (a report: it fails only where a path is missing), and the interface and enable-tree reports let a spare output, which is on no net, pass as they let an output that drives nothing.

Scan shift
----------

The stitched netlist is simulated in four states with the kit's Verilog models of the cells and the kit's behavioural SRAM models, without timing checks. ``scan_chains.py`` first traces every chain back from ``scan_out[k]`` through buffers, inverters and the scan data pins of the flip-flops until it reaches ``scan_in[k]``. It fails if a chain ends anywhere else, if a chain is empty, or if any scan flip-flop of the netlist lies on no chain. The traced lengths go to the testbench as plusargs (``+chain_length_K=N``).

The testbench holds ``test_mode``, ``scan_en``, ``rst_n`` and ``apb_presetn`` at 1 and runs ``clk`` and ``apb_pclk`` at the shift period of 40 ns, a quarter period apart. Chains 0 to 14 shift on the core clock and chain 15 on the APB clock. Every chain gets its own pseudo-random bit stream on the falling edge of its clock, and the bit that leaves ``scan_out[k]`` after rising edge n must equal the bit sent before edge n - L + 1, where L is the chain's length. The first 512 bits out of each chain are compared, so every flip-flop of a chain carries both values many times. The last line of the testbench is ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``.

The kit's cell models have no delays. Behind a clock buffer or a clock gate, a flip-flop could then take its neighbour's new output in the same time step, depending on the simulator's event order, and a bit would be lost. ``cell_models.py`` therefore writes a copy of the kit's models into the build folder with a delay of 0.1 ns on the output of every flip-flop and latch, which orders the edges as the silicon does.

You run it on any stitched netlist::

    tools/scan_shift.sh build/flow/rv40_recon_gp.v build/own_checks/scan_shift

Clock tree
----------

The check reads the final DEF with the LEF views, the Liberty files of one corner, the parasitics extracted for that corner and the constraints of one mode, and propagates the clocks. It runs one session for each mode (``func`` and ``shift``) and each corner, as listed below.

=========  ======================  =====================  ===========================
corner     cell Liberty            SRAM Liberty           parasitics file
=========  ======================  =====================  ===========================
slow       ``slow_1p08V_125C``     ``slow_1p08V_125C``    ``slow_1p08V_125C.spef``
typical    ``typ_1p20V_25C``       ``typ_1p20V_25C``      ``typ_1p20V_25C.spef``
fast       ``fast_1p32V_m40C``     ``fast_1p32V_m55C``    ``fast_1p32V_m40C.spef``
=========  ======================  =====================  ===========================

The parasitics are taken from ``SPEF_DIR``, which by default is the folder in which the sign-off command leaves the files that it extracted from the final layout.

The clock network is traced from the port ``clk`` through buffers, inverters and clock gates. Its sinks are the clock pins of the registers and the ``A_CLK`` pins of the 14 SRAMs, taken together. The check fails if the clock reaches any other pin, if an SRAM clock pin is not found, or if no tree has been built (no buffer on the network, or sinks and gates hung straight on the port's net). Each sink's arrival of the rising edge is taken midway between its early and late value, so that the derates of the constraints cancel, as in the sign-off command's own clock figures. The insertion delay is the latest arrival, and the skew is the latest less the earliest. The ranges of the registers and of the SRAM pins are printed beside them.

==============================  =====================================
quantity                        limit
==============================  =====================================
insertion delay, every sink     at most 3.0 ns
skew over every sink            at most 0.6 ns
slew at every clock-tree pin    the constraints' clock-path limit, or
                                the kit's Liberty limit
==============================  =====================================

The slew is read at every pin of the tree, the pins of buffers and gates and the sinks' clock pins included. The constraints of both modes set no clock-path slew limit (``set_max_transition -clock_path``) today, so the check says so and holds each pin to the kit's Liberty limit instead. That is the pin's own ``max_transition``, or the library's ``default_max_transition`` where the pin has none (2.507 ns for the cells, 0.38 to 0.60 ns on the SRAM inputs). If a constraint file sets a clock-path limit later, that limit applies in its mode, and a limit that is not a plain number fails the check.

Hand-off views
--------------

``make views-check`` runs after ``make views`` (``make eco-own-checks`` runs it on the ECO revision's views). The abstract part reads the LEF and the final DEF. It requires the LEF's size to equal the DEF's die within 5 nm, the LEF and the DEF to have the same pins, every signal pin to have the DEF's direction, layers and rectangles and to touch the block's edge, and ``VDD`` and ``VSS`` to have the DEF's direction and layers. The obstructions must cover Metal1 to Metal5 at every point of a 5 um grid over the outline, except within 0.5 um of a pin on that layer.

The timing part compares each Liberty model with a flat timing of the routed block at the same corner: the DEF, the corner's SPEF of the hand-off and the functional constraints, one session a corner (``scripts/view_timing.tcl``). For each input it compares the model's setup and hold against ``clk`` or ``apb_pclk`` with the flat worst setup and hold at that port, with the constraints' derates. For each output it compares the model's clock-to-output with the flat arrival, with the derates set to 1 and no load beyond the pin, since the model's arc is nominal and unloaded. The model's figure is read at the first entry of each table. Every arc must agree within 20 ps, the tolerance stated in the integration notes. ``rst_n`` and ``apb_presetn`` are left out, because the constraints bound them by exceptions that the models do not carry.

It leaves out: the LEF's antenna figures, the obstruction of TopMetal1 over the straps, the model's table entries beyond the first (the slew and load dependence), the models' internal arcs and power, and the SPEF files themselves, which it uses but does not compare with another extraction.

``make views-check-bad`` runs the same check on an abstract with ``syn_tdata[0]`` moved by 2 um along its edge and on a slow model with that pin's setup arc 0.1 ns later (written by ``tests/cases/views_bad.py``), and passes only if both fail.

Outline and utilization
-----------------------

The floorplan check of continuous integration (``make check-floorplan``) reads the placed database with ``STAGE=placed`` and passes only when its log's last line is ``check: PASS``, so that a script stopped part-way fails it; ``make check-floorplan-bad`` runs it on a database that does not exist and passes only if it fails. The same script runs on the routed layout with ``STAGE=final`` (``make check-floorplan-final``). It then reads the final DEF, and it requires a rectangular die, a core of 3:2 within 0.01 of the ratio, the outline fixed at RTL freeze (since release 1.1 a core of 2676.00 by 1784.16 um in a die of 2696.16 by 1806.84 um, within 0.005 um), and a utilization of 53% within one point. The outline is checked at every stage. Utilization counts the standard cells without fill and decap cells, plus the macros, over the core area. On earlier stages the utilization must stay at or below 53%. The pin sides (syntax west between the coefficient banks, reference bus in the west third of the north edge, pixels east between the line buffers, ``clk`` and ``rst_n`` at the middle of the south edge, and APB, ``irq``, test and scan pins south) are checked at every stage.

Results on the current layout
-----------------------------

These figures come from run ``release_1_5`` (the build of commit d6d765b), on the final DEF of the base revision with the parasitics that the sign-off command extracted for each corner. The ECO revision's figures are in that run's record.

===============  ==================================================  ===========================================
check            input                                               result
===============  ==================================================  ===========================================
scan shift       routed netlist, 12 chains of 802 flip-flops, 3 of   PASS
                 803 and one of 137, spare flip-flops included
clock tree       final DEF, both modes, three corners                PASS: insertion delay 2.633 ns and skew
                                                                     0.439 ns at slow, 1.728 and 0.302 ns at
                                                                     typical, 1.205 and 0.221 ns at fast; 591
                                                                     clock gates, each a wrapper's cell or its
                                                                     copy or one of 211 spare gates with its
                                                                     enable tied low, every test enable from
                                                                     scan_en
clock slew       every clock-tree pin, kit's limits                  PASS, worst 0.281 ns at slow
against 1.1      the base's check against release 1.1's lines        PASS: insertion delay within 0.075 ns,
                                                                     port registers within 0.065 ns
outline          final DEF, ``STAGE=final``                          PASS: frozen outline, 3:2, pins at release
                                                                     1.2's positions; utilization 53.42%
four-state       RTL after reset                                     PASS
interfaces       final DEF, both budgets, slow and fast              PASS; no input port reaches a clock gate's
                                                                     enable
enable trees     final DEF, both modes, slow and fast                PASS (report); removal in shift 0.786 ns
                                                                     (core) and 0.383 ns (APB) at fast
hand-off views   LEF, Liberty and SPEF of ``make views``             PASS: 15 of 15, worst arc 5.1 ps
spare reach      final DEF                                           PASS: 211 groups, worst 142 um, 0 cells
                                                                     over 150 um
===============  ==================================================  ===========================================

At the slow corner the registers spread from 2.194 to 2.633 ns, and the SRAM clock pins lie from 2.287 to 2.466 ns.

Integration notes
=================

``rv40_recon`` is the RV40 reconstruction unit of the video decoder, and the chip carries one instance of it. It takes parsed macroblocks from the entropy unit on the syntax stream and reference windows from the fetch engine on the reference stream, and it returns deblocked 4:2:0 pictures on the pixel stream. Software starts each picture over APB3. You receive it as one flat hard macro in IHP SG13G2 that contains its clock trees, power grid and scan chains, built for a 133 MHz core clock and a 50 MHz APB clock. Its ports, stream formats and registers are in :doc:`interface`, and its timing budgets are derived in :doc:`specification`.

Revisions
---------

The block is delivered in two revisions, and the chip takes one of them. The base revision keeps the reference pins in the west third of the north edge. The ECO revision serves a chip that moves the fetch engine. It puts the reference pins on the east third of the north edge and tightens the budgets of the reference and pixel streams. It was made by a script on the routed base, which added 41 cells (port buffers, delay cells and antenna diodes, run ``release_1_5``; 105 in release 1.4, 48 in release 1.3, 98 in release 1.2, 133 in release 1.1) and left the clock tree, the macros and the placed cells of the base where they were. Both revisions have the same outline, function and clock tree.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - base revision
     - ECO revision
   * - reference pins
     - north edge, west third
     - north edge, east third
   * - reference budget outside
     - 45% of the core period
     - 55% of the core period
   * - pixel budget outside
     - 40% of the core period
     - 50% of the core period
   * - functional constraints
     - ``constraints/rv40_recon_func.sdc``
     - ``constraints/rv40_recon_eco_func.sdc``
   * - routed layout
     - ``build/flow/final/``
     - ``build/flow/eco/final/``
   * - sign-off configuration
     - ``signoff/rv40_recon.toml``
     - ``signoff/rv40_recon_eco.toml``
   * - hand-off views
     - ``make views``, into ``build/flow/views/``
     - ``make eco-views``, into ``build/flow/eco/handoff/views/``

Outline and pins
----------------

The die is 2696.16 by 1806.84 um, with the core (2676.00 by 1784.16 um) about 10 um inside it (releases 1.1 and 1.2; release 1.0 had a die of 2722.56 by 1825.74 um). The outline is a rectangle of 3:2 and is fixed at RTL freeze, so both revisions have the same one.

Signal pins lie at the die edge, on Metal2 on the north and south edges and on Metal3 on the west and east edges. Each pin is 0.2 um wide and reaches 0.72 um into the die. The floorplan script (``flow/pins.tcl``) gives each group a window along its edge, found from the macros beside it or from the die's width, and the pin placer sets the group in bus order at a pitch of two routing tracks inside that window. The table gives the spans as they stand in the routed layouts of both revisions of release 1.1 (run ``release_1_1``). Releases 1.2 and 1.3 keep every pin where release 1.2 put it: release 1.3 places each pin from release 1.2's list, and the floorplan check holds both revisions to it. A span runs from the first pin's centre to the last pin's centre, in um from the lower-left corner of the die, measured along x on the north and south edges and along y on the west and east edges. The pins of a group are listed from the lower end of the span, which is the south end of a west or east edge and the west end of a north or south edge, so bit 0 of each bus lies at that end.

.. list-table::
   :header-rows: 1
   :widths: 11 37 7 8 7 15 15

   * - group
     - pins, from the lower end
     - edge
     - layer
     - pitch (um)
     - base span (um)
     - ECO span (um)
   * - syntax
     - ``syn_tvalid``, ``syn_tlast``, ``syn_tready``, ``syn_tdata[0]`` to ``[63]`` (67 pins)
     - west
     - Metal3
     - 0.84
     - 1267.14 to 1322.58
     - 1267.14 to 1322.58
   * - reference
     - ``ref_tvalid``, ``ref_tlast``, ``ref_tready``, ``ref_tdata[0]`` to ``[63]`` (67 pins)
     - north
     - Metal2
     - 0.96
     - 535.20 to 598.56
     - 2332.80 to 2396.16
   * - pixels
     - ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``, ``pix_tready``, ``pix_tdata[0]`` to ``[63]`` (68 pins)
     - east
     - Metal3
     - 0.84
     - 905.94 to 962.22
     - 905.94 to 962.22
   * - core clock and reset
     - ``clk``, ``rst_n``
     - south
     - Metal2
     - 0.96
     - 1343.52 to 1344.48
     - 1343.52 to 1344.48
   * - APB
     - ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``, ``irq``, ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]`` (84 pins)
     - south
     - Metal2
     - 0.96
     - 1088.16 to 1167.84
     - 1088.16 to 1167.84
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]`` (34 pins)
     - south
     - Metal2
     - 0.96
     - 1368.48 to 1400.16
     - 1368.48 to 1400.16

The ECO script (``flow/eco_revision.tcl``) moves each ``ref_*`` pin east by 1797.60 um, which is the multiple of the Metal2 track pitch (0.48 um) nearest to two thirds of the die's width. The reference bus therefore keeps its layer, pin size, pitch and order, and all other pins stay where the base has them.

The full table, one line for each bit, is the pin file of the hand-off views (``rv40_recon_pins.txt``, see Hand-off views). It gives each signal port with its edge, layer and pin centre in um from the lower-left corner of the die. The edges follow in the order west, north, east and south, and each edge runs from its lower coordinate up. The supply ports are left out, since they are the straps.

Clocks and resets
-----------------

``clk`` and ``apb_pclk`` enter at the south edge, ``clk`` at the middle beside ``rst_n`` and ``apb_pclk`` at the west end of the APB group. Each drives a buffered tree inside the block, and the two clocks are asynchronous to each other. The trees were timed with an ``sg13g2_buf_2`` driving each clock pin. The core tree is held to an insertion delay of at most 3.0 ns and a skew of at most 0.6 ns over all of its sinks, the clock pins of the 14 SRAMs included. The ECO revision kept the base's tree, and its insertion delay and skew must stay within 0.1 ns of the base's at every corner.

The chip balances its neighbours' trees to the block's mean clock arrival at each corner, which is also where the port budgets count from (see Port budgets). The tables give the functional mode, from run ``release_1_5`` (the build of commit d6d765b); the ECO revision keeps the base's tree. Release 1.5 holds the insertion delay at each corner and the mean arrival at each interface's port registers within 0.1 ns of release 1.1's (``make clock-compare-release``, the spare flip-flops counted among the sinks): insertion delay changes by +0.035, +0.075 and +0.045 ns at slow, typical and fast, and the largest change at the port registers is -0.065 ns, at the pixel port registers (slow corner); the APB tree is built of inverters, as since release 1.2, and its port registers arrive within 0.035 ns of release 1.1's. The 211 spare clock gates are sinks of the core tree like the functional gates (one stands on the APB tree). The shift mode uses the same trees, and the clock-tree check reports it as well.

.. list-table:: Core clock tree (``clk``), functional mode
   :header-rows: 1
   :widths: 22 34 15 15 14

   * - corner
     - quantity
     - base (ns)
     - ECO (ns)
     - limit (ns)
   * - slow (1.08 V, 125 C)
     - mean arrival at the registers
     - 2.413
     - 2.413
     -
   * -
     - latest sink
     - 2.633
     - 2.633
     - 3.0
   * -
     - skew over all sinks
     - 0.439
     - 0.439
     - 0.6
   * - typical (1.20 V, 25 C)
     - mean arrival at the registers
     - 1.561
     - 1.561
     -
   * -
     - latest sink
     - 1.728
     - 1.728
     - 3.0
   * -
     - skew over all sinks
     - 0.302
     - 0.302
     - 0.6
   * - fast (1.32 V, -40 C)
     - mean arrival at the registers
     - 1.074
     - 1.074
     -
   * -
     - latest sink
     - 1.205
     - 1.205
     - 3.0
   * -
     - skew over all sinks
     - 0.221
     - 0.221
     - 0.6

.. list-table:: APB clock tree (``apb_pclk``), functional mode
   :header-rows: 1
   :widths: 22 48 15 15

   * - corner
     - quantity
     - base (ns)
     - ECO (ns)
   * - slow (1.08 V, 125 C)
     - mean arrival at the registers
     - 0.385
     - 0.385
   * -
     - earliest at the APB port registers
     - 0.376
     - 0.376
   * -
     - latest at the APB port registers
     - 0.391
     - 0.391
   * - typical (1.20 V, 25 C)
     - mean arrival at the registers
     - 0.248
     - 0.248
   * -
     - earliest at the APB port registers
     - 0.240
     - 0.240
   * -
     - latest at the APB port registers
     - 0.255
     - 0.255
   * - fast (1.32 V, -40 C)
     - mean arrival at the registers
     - 0.172
     - 0.172
   * -
     - earliest at the APB port registers
     - 0.163
     - 0.163
   * -
     - latest at the APB port registers
     - 0.180
     - 0.180

Each arrival is the rising edge's arrival at a clock pin, taken midway between its early and late value, so the on-chip-variation derates cancel. The figures come from two places:

- The mean arrival is the sign-off command's mean over the clock's registers, SRAMs left out, which is the arrival that the port budgets count from. Its report gives it as ``clock_arrival_core_clk_func_<corner>_ns`` and ``clock_arrival_apb_clk_func_<corner>_ns`` (``report.json`` in the output folder of each revision's sign-off run, which ``make signoff`` puts in ``build/signoff_full/`` and ``build/signoff_eco/``).
- The latest sink and the skew come from the clock-tree check (``make clock-tree`` for the base, ``make eco-own-checks`` for the ECO revision), whose logs are ``build/own_checks/clock_tree.log`` and ``build/own_checks_eco/clock_tree.log``. Its sinks are the registers and the SRAM clock pins taken together.

The same logs give the arrival at the port registers of each interface, in one line for each interface, mode and corner (``port registers syntax``, ``reference``, ``pixels``, ``apb`` and ``scan``, with their count, mean, earliest and latest arrival). The APB rows of the table above are the ``apb`` lines. The check measures the APB tree at its port registers only, and the sign-off command's clocks check holds the port registers of each interface near their clock's mean arrival. ``build/own_checks_eco/clock_compare.log`` sets the ECO revision's figures beside the base's.

``rst_n`` and ``apb_presetn`` are active low, and each may be asserted and released at any time. Each must be held low for at least 8 periods of the slower clock, which is 160 ns in functional operation and 320 ns with both clocks at 25 MHz. Each release passes a two-stage synchronizer in its own clock domain, so that clock must run for the release to take effect. What each reset does alone and together is given in :doc:`interface`.

Port budgets
------------

Every stream input is captured in a register before any logic, except ``pix_tready`` and the APB address and write inputs (see :doc:`interface`, Ports), and each stream and APB output leaves from a register. The constraints give the chip a share of each clock period outside the block, and the block keeps to the rest, less 200 ps of setup uncertainty. For an input, the outside share runs from the launching clock edge to the pin. For an output, it runs from the pin to the capturing register, its setup included.

.. list-table::
   :header-rows: 1
   :widths: 24 30 18 18 10

   * - interface
     - ports
     - outside, base
     - outside, ECO
     - clock
   * - syntax
     - ``syn_*``
     - 40% (3.00 ns)
     - 40% (3.00 ns)
     - core
   * - reference
     - ``ref_*``
     - 45% (3.375 ns)
     - 55% (4.125 ns)
     - core
   * - pixels
     - ``pix_*``
     - 40% (3.00 ns)
     - 50% (3.75 ns)
     - core
   * - APB and interrupt
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - 50% (10.0 ns)
     - 50% (10.0 ns)
     - APB
   * - core reset
     - ``rst_n``
     - 50% (3.75 ns)
     - 50% (3.75 ns)
     - core
   * - APB reset
     - ``apb_presetn``
     - 50% (10.0 ns)
     - 50% (10.0 ns)
     - APB
   * - test controls
     - ``test_mode``, ``scan_en``
     - 50% (3.75 ns)
     - 50% (3.75 ns)
     - core
   * - core scan chains
     - ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
     - 50% (3.75 ns)
     - 50% (3.75 ns)
     - core
   * - APB scan chain
     - ``scan_in[15]``, ``scan_out[15]``
     - 50% (10.0 ns)
     - 50% (10.0 ns)
     - APB

The budgets count from the mean clock arrival at the block's registers at each corner, not from the clock pin. The constraints take it from the sign-off command's SDC procedures in ``/opt/signoff/sdc.tcl``, which name as reference pin the register whose arrival lies nearest the mean at every corner. Your flow must provide that file, or you can replace those three lines by setting ``core_outside`` to ``-clock core_clk -reference_pin PIN`` and ``apb_outside`` in the same way, where PIN is the clock pin of a register whose arrival lies near the block's mean arrival in the table of clock arrivals above. The minimum delays are 0 ns, so hold at the boundary assumes that your neighbours' clocks arrive at the block's mean arrival. A skew between the two comes off the hold margin of the paths that cross the boundary.

The constraints drive each input, the clock pins included, from an ``sg13g2_buf_2`` and load each output with 20 fF, in both modes. Your drivers must be at least that strong and your loads no larger, or the budgets above no longer hold at the pins.

In the functional mode each reset is bounded to one period of its clock from its pin to its synchronizer, with half of it outside, and has no hold check, because its release passes the synchronizer. The crossings between the two clocks are bounded inside the block in the same way and need nothing from you. In the functional mode ``test_mode`` and ``scan_en`` are held at 0 by case analysis, so the block's timing holds only with both tied low.

In scan shift both clocks run at 40 ns from the tester. The stream ports keep the base's shares of that period in both revisions, since the shift constraints are shared. The APB ports and both resets keep 50%, and ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` get 50% (20 ns). The sign-off limits ask for at least 40% outside on every port in shift. Since release 1.1, ``test_mode`` bypasses the synchronizers in shift, so the resets reach every reset pin from their ports, and recovery and removal are timed there against the clock of each pin's domain; only each reset's path into the other domain's peer-reset synchronizer keeps a bound of one period with no hold check (run record shift_exceptions). Your tester must release each reset with that clock's timing.

Power and layers
----------------

Signals inside the block use Metal1 to Metal5. The block's grid uses the Metal1 rails of the cell rows, Metal5 stripes over the SRAMs and TopMetal1 straps over the whole block. TopMetal2 over the whole outline belongs to the chip, and the block has no shape on it.

The block's supply pins are its TopMetal1 straps, VDD and VSS, which run north to south over the full height of the die. They are 2.2 um wide at a pitch of 75.6 um for each net: 36 VSS straps centred 23.68 um plus a multiple of 75.6 um from the die's west edge, and 35 VDD straps at 61.48 um plus a multiple of 75.6 um. The chip feeds them from its TopMetal2 straps, through vias where the straps of the same net cross.

For the block's figure to hold, the chip must provide:

- TopMetal2 straps running east to west over the whole outline, one VDD strap every 151.2 um, 75.6 um plus a multiple of 151.2 um above the die's lower edge, and one VSS strap 75.6 um above each VDD strap. That is 12 VDD and 11 VSS straps over the block, and 420 VDD and 396 VSS crossings with the block's straps of the same net.
- Straps of at least 2.0 um, the kit's minimum TopMetal2 width. A TopMetal1 strap of 2.2 um takes one TopVia2 across its width (0.9 um with 0.5 um of enclosure on both sides), and a TopMetal2 strap of width W takes one more TopVia2 along its width for every 1.96 um beyond 2.0 um.
- At least one TopVia2 at every crossing. One via is 2.2 ohm and may carry 10 mA by the kit's rules. At the workload the block draws about 45 mA from VDD (54 mW at 1.2 V), about 0.15 mA a crossing on average, so one via drops about 0.3 mV. That drop, and the drop in the TopMetal2 straps, belong to the chip's share below.

The block's analysis places an ideal supply at each crossing. ``scripts/feed_points.py`` writes the points from the routed DEF into ``signoff/rv40_recon.power.toml`` (``make feed-points``), and both revisions use the same points. If your straps are wider apart, the block's drop rises, and the analysis must be run again with your pitch.

The static IR-drop limit of 2% of the supply is shared between the block and the chip, because their drops add. The block's share is the sign-off command's figure, its static analysis at the workload's per-instance powers with ideal supplies at the feed points and the kit's layer resistances (see Power on the workload for the figures of the release). The layout's own report (``make ir-report``) stands beside it with the same feed points and resistances. Up to release 1.3 that report read 0.65% on VSS, because it analysed the grid with the resistances that the flow's database keeps for its wire estimates (Metal1 ten times the technology LEF's); with the LEF's values it reads 0.143% on release 1.3's layout against sign-off's 0.108% (run record ir_reconciliation), 0.108% on VDD and 0.101% on VSS on both revisions of release 1.4 against sign-off's 0.081% and 0.079% (run ``release_1_4``), and 0.088% on VDD and 0.124% on VSS on the base of release 1.5 against sign-off's 0.094% and 0.100% (run ``release_1_5``). The two differ by up to a third either way; it is a second view, and the sign-off figure is the one that counts against the limit, because it is the signed-off analysis with the kit's resistances, the chip's feed points and the workload's per-instance powers. What the block does not take of the 2% is left to your grid from the bumps down to the TopVia2 arrays.

Power on the workload
---------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - base
     - ECO
   * - power on the bench workload (mW)
     - 53.4
     - 53.4
   * - energy of the workload run of 131,294 ns (nJ)
     - 7,009
     - 7,010
   * - static IR drop, worse of VDD and VSS (% of the supply)
     - 0.100
     - 0.100

The figures come from run ``release_1_5`` (the build of commit d6d765b). The power is the sign-off command's power check. It simulates the testbench's workload run on the final netlist and takes the activity of the pins from it. That run streams a 6x4 picture of worst-case macroblocks (bidirectional, quarter-pel in both directions, every block coded) with no gaps and no back-pressure, with the core clock at 7.5 ns and the APB clock at 20 ns. The power is computed at the typical corner (1.20 V, 25 C) in the functional mode, with parasitics extracted from the layout and with the constraints' drivers and 20 fF output loads. The figure is the average over the whole run, which includes the reset, the configuration over APB and the filling and draining of the pipeline. Release 1.0 drew 60.7 mW on the same run and release 1.1 73.5 mW. Release 1.2 clocks the registers that hold through gates, so that 1,856 flip-flops run in every cycle against 5,379 in 1.1 (53.9 mW, run record power_1_2). Release 1.3 draws 51.3 mW (ECO 51.3 mW): 1,672 flip-flops run in every cycle and the SRAMs take 14.9 mW (run record release_1_3). Release 1.4 draws 53.7 mW on both revisions: its clock tree takes 12.4 mW against 10.2 mW in 1.3, with 4,372 tree cells against 3,851, since the 210 spare gates are sinks of the tree spread over the whole core, and the clock gates 1.4 mW against 1.0 mW; the spare flip-flops get no clock in the functional mode (run record release_1_4).

The IR drop is the sign-off command's static analysis at that power, with ideal supplies at the 420 VDD and 396 VSS feed points of the configuration's power sources on the TopMetal1 straps. The layout's own analysis at the same activity, with the same parasitics and feed points and the technology LEF's resistances, gives 0.088% on VDD and 0.124% on VSS on the base (``make ir-report``; not run on the ECO revision of release 1.5; method in run records ir_drop and ir_reconciliation). Release 1.3's integration notes gave 0.32% and 0.65% for that report; those figures came from the flow database's estimator resistances and are withdrawn. The block's share of the limit is the sign-off command's figure (see Power and layers).

The figure leaves out the following:

- Glitches, which the check does not count.
- Leakage at the slow corner. The figure holds 0.02 mW of leakage at 25 C. At 125 C the leakage is 0.09 mW (``make leakage`` on the build of run ``release_1_1``; not run on release 1.2), still small beside the dynamic power.
- The chip's clock sources, its drivers of the block's inputs and clock pins, and its wires beyond the pins, which are the chip's power.
- Scan shift and test mode, which the workload does not run.
- Lighter pictures. The workload is the worst case, so decoding ordinary streams takes less.

Spare cells and metal-only changes
----------------------------------

From release 1.4 both revisions carry spare cell groups, so that a functional change found after the base layers are fixed can be made in metal alone. Each group is 18 cells in one row, named ``spare_gNNN_<role>``: two scan flip-flops with asynchronous reset (``ff_0``, ``ff_1``) behind their own clock gate (``gate``), two nand2, two nor2, two inv_2, a mux2, an xnor2, an a21oi, an o21ai, a buf_4 and four tie cells (``tielo_0`` to ``tielo_2``, ``tiehi``). Every standard cell lies within 150 um of a group, measured as a route round the macros. The list of every spare cell, with its cell, position, clock and reset domain and gate, is ``rv40_recon_spares.csv`` among the hand-off views of each revision.

Unused, a group draws only leakage: the gate's enable is tied low, so its flip-flops get no clock in the functional mode; in scan shift the test enable (``scan_en``) passes the clock and the flip-flops shift with their chain. Their D inputs are tied low and their resets are on their domain's reset tree. The constraints time the spare flip-flops as if their gate were enabled, so their clock branch, scan links, recovery and removal are signed off like every other flip-flop's.

A metal-only change uses the cells of the groups nearest to the logic it changes, and leaves every cell where it stands:

#. Disconnect each spare input it needs from its tie, and connect it to the net that the change needs; connect the spare output to the loads that move to it. No cell is added, removed, resized or moved, fill included.
#. To use a flip-flop, tie its group's gate enable high (the gate's clock branch then runs; the tree is unchanged) and connect its D input to the new logic. Mend its hold, if it needs that, with the group's own buffer or gates.
#. Destroy the wires of the touched nets, route them again by incremental global and detailed routing, and sign off with the sign-off command's frozen check holding ``base_layers``, ``pins``, ``pin_order`` and ``outline`` to the layout that the chip took.

``make metal-eco`` is the start of that flow: on a copy of the routed ECO revision it puts one spare buf_4 into one net of non-critical logic, chosen by rule, and ``signoff/rv40_recon_trial.toml`` signs the result off against the ECO revision (run records release_1_4 and release_1_5).

Scan and test
-------------

The block has full scan with 16 chains, each from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold the core-clock flip-flops and chain 15 the APB-clock ones, so no chain crosses a clock and no lock-up latch is needed. The chains are stitched by location during layout. The chain lengths are those that the scan-shift check traced in the routed netlist of each revision in run ``release_1_5`` (the spare flip-flops included):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - revision
     - chains 0 to 14 (flip-flops each)
     - chain 15 (flip-flops)
   * - base
     - 802, three of 803
     - 137
   * - ECO
     - 802, three of 803
     - 137

In shift mode ``test_mode`` is 1, and both clocks run at 25 MHz from the tester. ``scan_en`` is 1 while the chains shift and 0 for a capture cycle. With ``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n`` and ``apb_presetn`` reach the flip-flops directly, and the tester holds both high while the chains shift and capture. Every clock gate takes ``scan_en`` on its test enable, so all flip-flops are clocked during shift.

The shift constraints time ``scan_en`` as an input from its pin, half a period (20 ns) outside, against the core clock, so the change between shift and capture has setup and hold checks at each scan select and clock gate of the core chains. Its paths into chain 15 and the APB clock gates are bounded to one period with no hold check, since the tester changes ``scan_en`` only while both clocks are stopped. ``scan_en`` drives a planned buffer tree with its root at the south pin, built after global placement. Each level groups the pins below it by location into groups of at most eight, with a buffer at each group's centre, so every branch has the same depth. Two delay cells ahead of the root hold the change back for the hold check at capture. ``make enable-trees`` reports the tree's depth, latest arrival and slew on the routed layout.

The scan-shift check (``make scan-shift``, and ``make eco-own-checks`` for the ECO revision) prints one line for each chain (``scan shift: chain K on CLOCK, N flip-flops``) and writes the lengths to ``chain_lengths.f`` in ``build/own_checks/scan_shift/`` or ``build/own_checks_eco/scan_shift/``. It proves only that each chain shifts. The block comes with no test patterns.

Hand-off views
--------------

Every view is written from the routed database of its revision. ``make views`` builds the base's layout first if it is out of date and then writes the files below into ``build/flow/views/``. ``make eco-views`` builds the ECO revision and writes the same files from its database into ``build/flow/eco/handoff/views/``. A step runs again only when the content of its inputs has changed.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - file
     - content
     - how it is made
     - judged by
   * - ``rv40_recon.gds``
     - the layout, with the cells and SRAMs merged in
     - copied from the final step of the flow
     - the sign-off command's DRC and LVS checks, which read the GDS that this file copies. DRC runs without the kit's extra rules and density rules. The strict antenna deck (``make antenna-strict``) found no marker in either revision of release 1.0 (run ``release_1_0``), none in the base of release 1.2 (run ``release_1_2``) none in either revision of release 1.3 (run ``release_1_3``), none in either revision of release 1.4 or in its trial metal-only change (run ``release_1_4``), and none in either revision of release 1.5 or in its trial metal-only change (run ``release_1_5``); it was not run on release 1.1 or on the ECO revision of 1.2
   * - ``rv40_recon.lef``
     - the abstract, with outline, pins and obstructions
     - written from the routed database
     - the project's view check (``make views-check``, and ``make eco-own-checks`` for the ECO revision): size, and each pin's name, direction, layer and rectangle against the routed DEF, and obstructions on Metal1 to Metal5 everywhere but the pins
   * - ``rv40_recon_<corner>.lib``
     - timing model of the block, one cell ``rv40_recon``
     - written from the functional constraints and the corner's SPEF, one session a corner
     - the project's view check: every port arc (input setup and hold, clock to output) against a flat timing of the routed block at the same corner, within 20 ps
   * - ``rv40_recon_<corner>.spef``
     - parasitics of every routed net
     - extracted with the PDK's rules, capacitance scaled to the corner
     - no check of its own. The view check uses it for its flat timing, and the sign-off command extracts the parasitics afresh
   * - ``rv40_recon.v``
     - routed netlist, without fill cells
     - written from the routed database
     - no check of the file. The sign-off command's logic, simulation and LVS checks judge the netlist of the same database, which they read as DEF
   * - ``rv40_recon_pg.v``
     - the same netlist with its supply connections
     - written from the routed database
     - as ``rv40_recon.v``
   * - ``rv40_recon_func.sdc``
     - functional constraints
     - copied from ``constraints/``
     - the sign-off command's timing checks, which read the file that this one copies
   * - ``rv40_recon_shift.sdc``
     - scan shift constraints
     - copied from ``constraints/``
     - the sign-off command's timing checks, which read the file that this one copies
   * - ``rv40_recon_pins.txt``
     - pin order, with port, edge, layer, x and y in um
     - read from the pins of the routed database
     - no check of the file. The floorplan check judges the pin edges and layers of the same database, and in the ECO revision the sign-off command's frozen check holds the pin order to the base's
   * - ``rv40_recon_spares.csv``
     - every spare cell (release 1.4): name, cell, position and orientation in um, clock and reset domain, and the gate that clocks it
     - read from the routed DEF and the flow's spare plan (``scripts/spare_list.py``)
     - no check of the file. The flow's spare check at the final stage judges the groups of the same database (each cell with its master, at its planned place, fixed and tied), and ``make spare-reach`` their reach

The sign-off command itself reads the synthesized netlist, the routed DEF and the GDS of each revision (``signoff/rv40_recon.toml`` and ``signoff/rv40_recon_eco.toml``). The LEF abstract and the Liberty models are not signed off by it. The project's view check compares them with the routed block (see the sign-off checks page, Hand-off views), with these limits:

- The tolerance between a model's arc and the flat timing is 20 ps at every corner. The models' figures are read at the first entry of each table, which is the smallest input slew and load, so the check does not cover the models' slew and load dependence.
- The flat setup and hold include the constraints' derates, as the models do. The clock-to-output arcs are compared without derates and without a load beyond the pin, because the model's arc is nominal and unloaded; add your load and your derates at the chip level.
- ``rst_n`` and ``apb_presetn`` are left out, because the constraints bound them by exceptions that the models do not carry. The SPEF files are used but not compared with another extraction.

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. Each model is timed with the standard cells of its corner and with the SRAMs' views of the same corner, where the fast SRAM view is characterized at -55 C. Each timing model and its SPEF come from a session of their own, with only that corner's libraries loaded, because a session with several corners gives the fast model the slow corner's clock-to-output delays.

The PDK's extraction rules are nominal only. The SPEF of the slow corner therefore has 12% more capacitance than the extraction, and that of the fast corner 12% less, the spread of the PDK's other rule sets, which sign-off applies in the same way. The scale stands in the ``*C_UNIT`` line of each file, and resistance stays nominal at every corner.

The timing models are written from ``constraints/rv40_recon_views.sdc``, which reads the functional constraints without their ``set_driving_cell`` line, so that your driver of the clock and data ports is not counted twice. The models contain the 5% on-chip-variation derates of those constraints. Note that the exceptions between the core and APB clocks are given with ``-to`` and are not carried into the models, which can make a model tighter than the block's timing.

The LEF obstructs Metal1 to TopMetal1 over the whole outline. Its signal pins are on Metal2 and Metal3 at the edges, and ``VDD`` and ``VSS`` are the TopMetal1 straps. TopMetal2 is free for you.

Each of the 183 connected signal inputs of the LEF carries the gate area behind it (``ANTENNAGATEAREA``, 0.11 to 1.45 um2 in releases 1.1 and 1.2), and each of the 120 outputs its driver's diffusion area (``ANTENNADIFFAREA``), with the partial metal areas of the block's own wires. The block's antenna check covers only the wires inside the outline. In the base of release 1.2 only ``pix_tready``, ``scan_in[7]`` and ``scan_in[12]`` have a diode inside, which the block's own wires needed (release 1.1: ``scan_in[7]``, ``scan_in[9]``, ``scan_in[12]`` and ``scan_in[14]``), and their LEF pins carry the diode's diffusion area. Check the nets that enter the block against these values in your router, and add a diode outside the block where a net is too long. The 19 unread inputs (``apb_pwdata[7]`` and ``apb_pwdata[14]`` to ``apb_pwdata[31]``) connect to nothing inside and carry no gate area.

The GDS contains filler cells but no metal or active fill, and the block's density was not checked. Fill the block's area in your fill step, or mark its outline for your density check.

In the ECO revision's views, ``rv40_recon_func.sdc`` is a copy of the ECO's functional constraints (``constraints/rv40_recon_eco_func.sdc``), and the timing models are written from them. The shift constraints are the same file in both revisions. Both SDC files source ``/opt/signoff/sdc.tcl`` (see Port budgets).

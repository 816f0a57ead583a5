Verification
============

The block is verified against a bit-exact Python reference model by a self-checking testbench of the top level, ``rv40_recon_tb``. The model decodes each test picture from its MB records, coefficient blocks and reference pictures, and writes the three input streams and the expected pixel stream into ``tests/cases/``. The testbench streams those beats into the block with random gaps, takes the pixel stream with random back-pressure, compares every pixel beat with the model's, and checks the registers and the interrupt after each picture. Its last line is ``BENCH PASS`` or ``BENCH FAIL`` with the reason.

Reference model
---------------

The model is the package ``model``, in plain Python 3 with integer arithmetic only. Each unit model follows its unit's section of the specification, and ``model.picture.decode_picture(W, H, mbs, refs)`` joins them into a picture:

#. It builds the syntax beats of every MB, or takes an edited beat list for a malformed case.
#. It reads the beats back as the block does, with the outcomes of the malformed-syntax table of the interface document, and so gets each MB's record as the later stages see it.
#. It builds the reference windows of every inter MB from the reference pictures, in stream order.
#. It reconstructs each MB, intra MBs through the intra model and inter MBs as the clipped sum of prediction and residual.
#. It deblocks the picture in RV40's own edge order and cuts it into output tiles.

``model.stimulus`` draws random but legal MBs from a seed. Its knobs choose the MB-type mix (intra only, P only, B mix), the worst case (bidirectional, four quarter-pel vectors in each direction, every block coded), a new QP in every MB, and large levels (up to 2,047). Reference pictures are smooth random images with some hard-edged patches, so that the six-tap filter overshoots and clips.

Test cases
----------

You regenerate every case from the project's root::

    python3 -m model.gen_cases

Each case is seeded by its own name, so the files do not change unless the model or the generator does. Name cases on the command line to write only those. Every file opens with a comment that gives its case, its seed and this command. A case folder holds four files, each read with ``$readmemh``:

============  ==================================================================================
file          content
============  ==================================================================================
meta.hex      width and height in MBs, beat counts of the three streams, the expected INTERRUPT_STATUS, MB_COUNT and SYNTAX_ERROR_MB, and whether pixel data is compared
syn.hex       syntax beats, one a line, ``{tlast, tdata}``
ref.hex       reference beats, ``{tlast, tdata}``
pix.hex       expected pixel beats, ``{tuser, tlast, tdata}``
============  ==================================================================================

================  ======  ====================================================================================
case              MBs     content
================  ======  ====================================================================================
intra4            4x3     intra 4x4 MBs, every MB with all nine modes, the reserved header bits 36:35 stepped
intra16           4x4     intra 16x16 MBs, each 16x16 mode with each value of bits 36:35, coded (0, 0) levels that the DC block replaces, two DC blocks that saturate the DC transform
intra_mix         5x3     both intra types, a new QP every MB, large levels
p_picture         6x3     intra, forward and skip MBs, a new QP every MB, skip MBs with a stale cbp field
b_picture         6x3     every MB type, a new QP every MB, large levels
stacked           10x2    ten type pairs stacked in one column (intra and inter in every pairing), QPs of each pair far apart
wide              80x2    B mix at the largest width
stall             4x3     B mix, sparse coefficients, for the back-pressure run
small             2x2     intra 4x4, forward, bidirectional and intra 16x16
tiny              1x1     one forward MB
pair              2x1     a bidirectional and an intra 4x4 MB
malformed         5x3     B mix with six syntax faults (below)
bad_type          3x2     two header-only MBs of mb_type 6 and 7 as the only faults (below)
workload          6x4     the worst case in every MB
reference_fault   3x2     forward, intra, bidirectional, backward, skip and forward MBs with three reference faults (below)
================  ======  ====================================================================================

The header bits 36:35 are reserved, and the generator fills them on purpose with nonzero values: stepped in the intra4 and intra16 cases, random in every intra MB that ``model.stimulus`` draws, and nonzero in the two MBs of the bad_type case. The block must ignore them, so every pixel beat of those cases tests that a reserved value changes no prediction.

The malformed case is built by editing the beat list of a legal picture. MB 2 (inter) gets mb_type 6 and MB 8 gets mb_type 7, MB 4 (intra 4x4) gets 4x4 modes 9, 12 and 15, MB 6 ends with a tlast in the middle of its third block, MB 13 ends on its first coefficient beat, and MB 9 loses its tlast and is followed by three extra beats, the last with tlast. SYNTAX_ERROR_MB must read 2.

In the bad_type case MB 1 has mb_type 6 and MB 3 has mb_type 7. Each is sent as its six header beats with tlast on the last, which is the right length for the type, so the type is the only fault. Their other fields ask for plane prediction, a coded DC block and a random cbp, all of which the block must ignore. SYNTAX_ERROR must be raised and SYNTAX_ERROR_MB must read 1.

The two largest DC blocks of the intra16 case (every level 2,047 in MB 5 and -2,047 in MB 10, at QP 20) drive the DC transform past the 16-bit range in both directions.

The reference_fault case edits the reference beats instead. MB 2 (bidirectional) sends only 101 of its 288 words, with tlast on the last, and MB 3 (backward) loses its tlast and sends seven extra words, the last with tlast. MB 5 (forward) loses its tlast and is followed by 600 extra words, the last with tlast, which fills the 512-word reference store before its end arrives. REFERENCE_ERROR and PICTURE_DONE must be raised and every later picture must decode normally. The interface document does not define the pixels of a faulty MB, so the bench checks the number of pixel beats and their tlast and tuser but not their data in this case.

Testbench
---------

The bench instantiates the block once, as ``dut``, and reads nothing inside it. The core clock has the period of ``+period_ns`` (7.5 ns by default) and the APB clock 20 ns, started 3.1 ns later, so the two are asynchronous and their edges never meet. Every run starts with both resets asserted together for the minimum length of 160 ns.

The two stream sources present each beat after a random gap and hold it until it is taken. Gaps and the back-pressure of the pixel sink come in runs of random length. After a picture's last syntax beat, and between pictures on the reference stream, the sources present a stray beat whose acceptance fails the run. The APB master drives each access 1 ns after an APB edge and samples ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` 1 ns before the edge that ends the access phase. It can also drive a write to another slave of the bus, with ``apb_penable`` rising while ``apb_psel`` stays low. ``test_mode`` and ``scan_en`` are 0 except in the test-mode part of the ``reset_both`` run.

These rules are checked in every run:

- Every pixel beat matches the model's, tdata, tlast and tuser, and no beat comes beyond the picture's last.
- A pixel beat that waits for ``pix_tready`` stays valid and unchanged.
- No syntax or reference beat is accepted while no picture is started (between pictures, after SIZE_ERROR, after a core reset), and no syntax beat after the picture's last.
- While ``rst_n`` is low, ``syn_tready``, ``ref_tready`` and ``pix_tvalid`` are 0. While ``apb_presetn`` is low, ``apb_pready`` and ``irq`` are 0.
- ``apb_pready`` is high in every access phase, and ``apb_prdata`` and ``apb_pslverr`` are known.
- After each picture, INTERRUPT_STATUS, MB_COUNT and SYNTAX_ERROR_MB read the model's values, BUSY is 0, and a write of one clears the status bits.
- A watchdog fails the run when no stream beat moves for 40,000 core cycles while a picture is expected to run, and the whole run is bounded at 20 ms of simulated time.

Runs
----

Each run is selected with ``+test=NAME`` and takes ``+seed=N`` (1 by default) for the gaps, back-pressure and reset times. ``+cases=DIR`` reads the cases from another folder.

==============  ==================================  ==============================================================================
run             cases                               checks
==============  ==================================  ==============================================================================
intra           intra4, intra16, intra_mix          nine 4x4 modes and four 16x16 modes with the chroma prediction derived from them, unavailable neighbors at the picture edges, luma DC block, QP change every MB, reserved header bits ignored
inter           p_picture, small                    forward and skip MBs, skip MBs without coefficients whatever their cbp, vectors out of the picture (edge clamping)
bidir           b_picture, stacked                  backward and bidirectional MBs, the mixed-type record flow, stacked MBs of differing QP in every intra and inter pairing
wide            wide                                80x2 MBs, every pixel of MB columns 64 to 79 included
stall           stall, small                        long runs of gaps on both inputs and of back-pressure (up to 90% of the cycles), held pixel beats
apb             small, tiny                         every register's reset value and fields, write of read-only registers, unmapped addresses, writes to another slave, writes of PICTURE_SIZE and CONTROL while BUSY, W1C, interrupt masking, ``irq``
malformed       malformed, bad_type,                every fault of the malformed-syntax table, a bad mb_type alone, SYNTAX_ERROR and SYNTAX_ERROR_MB, early and late reference tlast, a reference store filled by one MB, REFERENCE_ERROR, a clean picture after them
                reference_fault, small
size_error      tiny                                sizes 0x1, 1x0, 81x1, 1x46, 0x0, 127x63, 80x46 and 81x45: SIZE_ERROR, BUSY falls, no port moves, then a 1x1 picture
reset_core      p_picture, tiny, pair               ``rst_n`` alone (below)
reset_apb       p_picture, tiny, pair               ``apb_presetn`` alone (below)
reset_both      b_picture, tiny, pair               both resets together, then both in test mode (below)
workload        workload                            the sustained worst case and its cycle figure
==============  ==================================  ==============================================================================

Reset runs
~~~~~~~~~~

Every reset in these runs lasts exactly 160 ns, the minimum of the interface document. Each run has three parts:

#. Mid-traffic, three times: a 6x3 picture is started and the reset is asserted at a random time after its second syntax beat and before three quarters of its pixel beats have left.
#. START handshake: a 1x1 picture is started, and the reset is asserted 1 ns plus ``k`` core periods after the edge that ends the START write, for ``k`` from 0 to 29, which sweeps it over every core and APB cycle of the configuration handshake and into the first step.
#. Status handshake: a 1x1 or 2x1 picture runs, and the reset is asserted 1 ns plus ``k`` core periods after its last pixel beat, for ``k`` from 0 to 29, which sweeps it over the status handshake.

After a core reset alone the bench reads STATUS in the first APB cycle after the release, checks that CORE_IN_RESET read 1 during the reset, that BUSY and CORE_IN_RESET fall, that CORE_RESET is set and raises ``irq``, that the other registers kept their values, and that no port moves while the source offers the first syntax beat from the first cycle after the release. The picture is then started again from its first MB and must match the model. In the status sweep, PICTURE_DONE and MB_COUNT must arrive together or not at all: the two pictures alternate between 1 and 2 MBs, so a mixed count is seen.

After an APB reset alone the bench reads ID in the first APB cycle after the release has taken effect (the setup phase in the cycle after the second APB edge), and checks that every register holds its reset value and ``irq`` is 0. A picture in progress must run to its end with every pixel correct, its status must not reach the registers, and a new START must then decode normally. In the START sweep the bench finds out from the streams whether the core took the picture before the reset, and feeds it to the end if so.

After both resets the registers must hold their reset values, except that CORE_RESET may read either value, because the two domains leave reset through their own synchronizers. Each iteration ends with a full picture, which shows that no handshake was left half done.

The ``reset_both`` run ends with ``test_mode`` at 1, in which the resets bypass their synchronizers. Both resets are asserted for 160 ns, and an APB read of ID whose setup phase starts at the first APB edge after the release must be served, one cycle earlier than the synchronizer allows in functional mode. A 1x1 picture is then decoded in test mode, and a 2x1 picture after ``test_mode`` returns to 0.

A random start state is covered in the four-state simulator (below) and by the random initial values of the two-state simulators.

Throughput figure
~~~~~~~~~~~~~~~~~

The workload run streams the 6x4 worst-case picture with no gaps and no back-pressure and stamps the core cycle of the last beat of every tile. It prints::

    FIGURE mb_cycles N

where ``N`` is the core cycles from the last beat of tile ``(W, 0)`` (the right flush of MB row 0) to the last beat of tile ``(W, H-1)`` (the right flush of the last MB row), divided by the ``(H-1) x W`` MB tiles in between, rounded to the nearest integer. Row 0 fills the pipeline, and every counted row holds its ``W`` MB steps and its one right-flush step, so the flush time is included but flush tiles are not counted as MBs. The bottom flush row, which comes once a picture, is left out. The run prints the figure whatever its value, and the sign-off holds it to at most 800 cycles, the limit for 6 interpolator lanes. The block is built with 4 lanes (``INTERP_LANES = 4``), for which about 1,000 cycles would be allowed, and is held to the tighter limit because its cycle count does not depend on the width (see the interpolator section).

Results
-------

Every run passes on the RTL in Verilator, in the sign-off command's bench check (run ``closure_final``), and in the four-state simulator (``make bench-four-state``, which runs each test in a process of its own and prints one PASS or FAIL line for each). The times below are the four-state simulator's, compile included, one test at a time on a loaded machine, on the RTL of commit b0a44bd.

==============  ========  ========================================================
run             4-state   notes
==============  ========  ========================================================
intra           2.4
inter           1.4
bidir           3.2
wide            4.6
stall           2.0
apb             0.8
malformed       2.0
size_error      0.6
reset_core      5.9       status sweep: abandoned in 12 steps, taken in 18
reset_apb       8.9       START sweep: the core took the picture from step 7 (step 6 in Verilator)
reset_both      6.6
workload        1.8       ``FIGURE mb_cycles 684``
==============  ========  ========================================================

The reset, ``apb`` and ``malformed`` runs were also run from random register values in Verilator (``+verilator+rand+reset+2`` with seeds 2 to 5) when the bench was written, and passed. That run is not kept as a run record. No make target repeats that, and ``make bench-four-state`` starts from the simulator's own initial values. The sign-off command's gatesim check runs every test on the routed netlist from random start states in each sign-off run. Each check of the bench was seen to fail once: a flipped expected pixel in an 80x2 picture (in MB column 70) and a wrong SYNTAX_ERROR_MB in the case files, a design that accepts writes of PICTURE_SIZE while BUSY (run ``apb``), one whose ``pix_tuser`` follows tlast (every run), one that predicts 4x4 modes 9 to 15 as vertical instead of DC (run ``malformed``), one that takes a write whose ``apb_psel`` is low (run ``apb``), one that takes mb_type 6 and 7 as legal types (run ``malformed``), and one whose reset synchronizers ignore ``test_mode`` (run ``reset_both``). ``xcheck_tb`` passes on the RTL and fails when the pixel output's beat count loses its reset.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off's coverage and mutant checks run the twelve runs above::

    signoff run signoff/rv40_recon.toml --only coverage --out build/signoff_coverage
    signoff run signoff/rv40_recon.toml --only mutants --out build/signoff_mutants

=====================  ==========================  ==========================  ==========================  ==========================  ===========  =========
figure                 release 1.5                 release 1.3                 release 1.2                 release 1.1                 release 1.0  required
=====================  ==========================  ==========================  ==========================  ==========================  ===========  =========
lines                  99.77 % (3,040 of 3,047)    99.77 % (3,050 of 3,057)    99.77 % (3,037 of 3,044)    99.77 % (3,002 of 3,009)    99.7 %       90 %
branches               99.69 % (1,273 of 1,277)    99.69 % (1,276 of 1,280)    99.61 % (1,271 of 1,276)    99.69 % (1,301 of 1,305)    99.7 %       90 %
mutants, all           28 of 30                    29 of 30                    29 of 30                    28 of 30                    29 of 30     26 of 30
mutants, control       18 of 20                    19 of 20                    19 of 20                    19 of 20                    19 of 20     14 of 20
=====================  ==========================  ==========================  ==========================  ==========================  ===========  =========

Release 1.5 repairs the reference input, the interpolator and the registers (the next picture's reference words kept across a picture start, and no CORE_RESET after overlapping resets) and leaves the bench unchanged. Its figures come from the sign-off run of its release build (run ``release_1_5``). Branch coverage misses the same four points as releases 1.1 to 1.4. Four mutants of its draw survive, numbered 18, 29, 101 and 109 in the base's draw and 18, 29, 100 and 108 in the ECO revision's: 18 and 109, the two that have survived since release 1.0 (below); 29, the deblocking filter's plane compare in ``item_blocked`` that release 1.1's draw also left (below); and 101, which sets ``ref_mb_end_pop`` in the interpolator's ``picture_start`` branch. That one pops an MB end at a picture start, which loses data only when the next picture's windows are already stored, and the frozen bench's fetch engine waits for each START, so no run sees it. The interpolator's unit bench, whose second run splits its case into two pictures with the stream running on, catches it: with the mutant the second picture's first MB fails with a reference error and 48 writes (``make unit-interpolator`` on a copy of the RTL with the mutant, not kept). Mutant 29 was also run in the deblocking filter's unit bench with the compare stuck at 0 for each slot and buffer in turn: each of the four copies fails (pictures ``w3h2_reopen``, ``w80h2_mixed``, ``w2h2_intra`` and ``w7h2_reopen``, at every stall rate).

Release 1.4 changes neither the RTL nor the bench. The sign-off runs of its release build (run ``release_1_4``, the build of commit dd616b5) give the release 1.3 column's figures on both revisions: lines 99.77% (3,050 of 3,057), branches 99.69% (1,276 of 1,280), mutants 29 of 30 and 19 of 20 in control logic, with the same two survivors, numbered 18 and 109 in the base's draw and 18 and 108 in the ECO revision's. The spare flip-flops are not in the RTL, so the bench does not exercise them; the scan-shift check (:doc:`signoff_checks`, Scan shift) shifts through them along their chains.

The release 1.3 figures come from the sign-off run of the release build (run ``release_1_3``, RTL frozen at commit 19c13ba), the release 1.2 figures from that of run ``release_1_2`` (RTL frozen at commit 71acbb5), and the release 1.1 figures from that of a clean build of commit 30faa9c. The draw is the command's own and changes with the RTL, so the draws of the releases are not the same mutants.

Release 1.3 takes out the branch that release 1.2's gate made unreachable: the block-base update of the intra predictor's whole-block unit is clocked only at ``STEP_ORIGIN`` or on ``load``, so ``else if (load)`` became ``else`` in ``rtl/intra_whole.sv``. Its branch coverage, 99.688%, misses only the four points that release 1.1 misses; with 1,280 branches against 1.1's 1,305 they weigh a little more than 1.1's 99.693%, and both read 99.69% at two places. The top-level bench is a frozen copy, so no run can be added for those points.

Release 1.2's branch coverage was below 1.1's. It missed 1.1's four points and one of its own: the block-base update of the intra predictor's whole-block unit is clocked through a gate whose enable is the two conditions that load it (``STEP_ORIGIN`` or ``load``), so the implicit ``else`` of ``if (step_q == STEP_ORIGIN) ... else if (load)`` in ``rtl/intra_whole.sv`` cannot run. The design also has 29 branches fewer than 1.1 (1,276 against 1,305), most of them the multiplexer enables that the gates replace, so the same misses weigh more. The RTL is frozen with that branch, and the miss stays listed.

No input reaches the four points that coverage leaves open in releases 1.1 and 1.2 alike. The interpolator turns a chroma position of (3, 3) into (2, 2) before the chroma filter, so the filter's (3, 3) bias is never selected. The syntax input replaces 4x4 modes 9 to 15 by DC before the intra predictor reads them, the interpolator's state register holds only its five named states, and the sequencer cannot reach its size check with the discard flag set, because an APB reset during the confirmation returns it to idle.

Two mutants survive in release 1.3's draw as in release 1.2's, numbers 18 and 108, which are the two that have survived since release 1.0 (the APB reset synchronizer and the context handshake, described below). Release 1.1's draw had a third, number 29, which sets the plane compare of slot 1's wait on write buffer 1 to 0 in the deblocking filter (``item_blocked``). A slot whose fill reads meet a write that has already returned to a buffer must wait for that buffer, and for slot 1 and buffer 1 the wait is needed only when slot 1 reopens while buffer 1 still holds the returned lines of the segment before, and a later fill read of the new segment takes a word that that segment writes. None of the frozen bench's pictures has that timing, so every run passes with the mutant. The unit testbench catches it: its pictures ``w7h2_reopen`` (a B picture as the block decodes it) and ``w3h2_reopen`` (a fixed draw of the inter case) give a wrong pixel with the wait of slot 1 on buffer 1 taken out and with that of slot 0 on buffer 0 taken out, one each, and all 15 pictures pass with the RTL (``make unit-deblocking_filter``). The top-level bench and its cases are frozen copies, so the better test cannot go there, and that mutant stayed a survivor of 1.1's draw. Both bars were met with it. No mutant of release 1.2's draw survives in the filter.

The other two change no output. The lost reset of the first stage of the sequencer's APB reset synchronizer only lets ``apb_in_reset`` rise one cycle earlier after a core reset, while the sequencer is idle and its synchronized request is still 0, so the discard flag that it sets is cleared by the next configuration anyway. The reconstruction stage's ``context_ready`` set in the first cycle of a step instead of the sixth is never used early. The inverse transform hands over its first residual block of a step no earlier than 25 cycles after ``step_start``, after the eight reads of its slot and the transform pipeline, and the residual that the reconstruction stage holds is empty at every ``step_start``. That second condition is an assertion in the reconstruction stage, which every bench run checks. It held in all 12 runs, and a copy with the condition inverted failed at the first step of run ``apb`` and in the unit testbench. A trace of every output in all 12 runs, from zeros, ones and three random starts, was the same with either mutant on as without (a run not kept as a record). No port test can therefore catch them.

The proofs behind those two arguments are in ``formal/``. You run them outside CI from the project's root::

    make proofs

Each proof runs in sby with the z3 solver (engine ``smtbmc z3``) and writes into ``build/formal/``. The target fails unless every proof gives the result in the table below, and a proof that cannot run or stays undecided fails it too. Each row's target runs that proof alone. The sequencer proof compares the sequencer with a copy whose synchronizer has lost the reset, both made from the RTL at run time and started from one arbitrary state. Its control makes the same comparison on a sequencer whose capture leaves the discard flag set, and must find a difference at the outputs. The latency proofs start the inverse transform from any state. The proofs read the RTL without its concurrent assertions, and the clock-gate cell passes the clock, so a gated register loads in every cycle. The sequencer proof therefore compares the record-load enable as well as the outputs. The times in the table are wall-clock seconds with three proofs at a time (``make -j 3 proofs``).

=======================  ===========================================================  ===================  =========================================
target                   property                                                     method               result
=======================  ===========================================================  ===================  =========================================
proof-sequencer          outputs and record-load enable equal with and without the    k-induction,         PASS (3 s)
                         lost reset, under any inputs                                 depth 4
proof-sequencer-control  the same, with a capture that leaves the discard flag set    k-induction,         FAIL as required, ``status_req`` differs
                                                                                      depth 16             in the ninth cycle (77 s)
proof-latency-25         ``res_valid`` low for 24 cycles after ``step_start``         bounded, 32 cycles   PASS (33 s)
proof-latency-26         ``res_valid`` low for 25 cycles after ``step_start``         bounded, 32 cycles   FAIL as required, ``res_valid`` is high
                                                                                                           25 cycles after ``step_start`` (10 s)
=======================  ===========================================================  ===================  =========================================

The bench does not check that a write of one to an INTERRUPT_STATUS bit in the cycle in which the core sets it leaves the bit set, because that cycle cannot be seen from the ports.

Design-review cases
-------------------

==========  ===================================================================================
finding     covered by
==========  ===================================================================================
R1          run ``wide``: 80x2 MBs, every output pixel compared, MB columns 64 to 79 included
R2          runs ``inter``, ``bidir`` and ``malformed``: random type mix with a new QP every MB
R3, S1      run ``bidir`` (case stacked) and run ``intra`` on pictures of 2x2 MBs and larger, compared bit for bit, and run ``workload``, whose figure includes the flush
R7          runs ``reset_core``, ``reset_apb`` and ``reset_both`` (both handshakes swept, minimum length, access in the first cycle after each reset) and run ``size_error``
R10         runs ``intra`` and ``bidir``: coded chroma blocks with large DC levels
R12         ``model/check_lane.py`` (the review's case and 60 random pictures on the lane model, and its two probes, which must fail); unit pictures ``w2h2_between``, ``w7h2_reopen`` and ``w3h2_reopen``
R13         unit picture ``w3h3_deferred``: both segments of every deferred corner filtered, with masked line-bank writes
==========  ===================================================================================

Running the testbench
---------------------

The bench needs the IHP SRAM models (with ``FUNCTIONAL`` defined) and the kit's model of the clock-gate cell ``sg13g2_slgcp_1``. Write a file list in the build folder, from the project's root::

    mkdir -p build/bench
    S=/opt/pdk/ihp-sg13g2/libs.ref
    { echo +define+FUNCTIONAL
      ls $S/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
         $S/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
         $S/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
         $S/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
         $S/sg13g2_stdcell/verilog/sg13g2_udp.v $S/sg13g2_stdcell/verilog/sg13g2_stdcell.v
      ls rtl/rv40_pkg.sv; ls rtl/*.sv | grep -v rv40_pkg
      echo tb/rv40_recon_tb.sv; } > build/bench/bench.f

Build it in Verilator and run one test::

    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module rv40_recon_tb -f build/bench/bench.f -Mdir build/bench/obj
    build/bench/obj/Vrv40_recon_tb +test=intra +period_ns=7.5

Run every test in turn::

    for test in intra inter bidir wide stall apb malformed size_error \
                reset_core reset_apb reset_both workload; do
      build/bench/obj/Vrv40_recon_tb +test=$test | tail -2
    done

Add ``+verilator+rand+reset+2 +verilator+seed+N`` to start from random register values. ``make bench-four-state`` runs every test in the four-state simulator from the same files, one process for each test (``-j 4`` runs four at once), with each test's log in ``build/sim/bench_NAME.log``.

Unit testbenches
~~~~~~~~~~~~~~~~

Each unit has its own self-checking testbench, described in its section of the specification, with a file list in ``tests/unit/`` and its vectors in ``tests/cases/unit_*``. ``make unit-tests`` runs all of them in the simulator, and ``make unit-NAME`` runs one, where ``NAME`` is ``sequencer``, ``apb``, ``reconstruct``, ``syntax_transform``, ``interpolator``, ``intra_predictor`` or ``deblocking_filter``. Each prints its last lines and ``PASS`` or ``FAIL``. A bench passes only when the simulator exits with status 0, the log's last line is that bench's own pass line (``BENCH PASS`` for the sequencer, registers and reconstruction benches, the bench's ``PASS`` or ``0 failed`` line for the others) and no line starts with ``BENCH FAIL``, because three benches report a failed check or their watchdog with a message and ``$finish``, which exits 0. ``make unit-tests-bad`` runs the registers' bench on two faulty copies of ``rtl/apb_registers.sv`` in the build folder, one with ``ID_VALUE`` changed (``BENCH FAIL: 169 errors``) and one whose ``apb_pready`` never rises (``BENCH FAIL: watchdog``), and passes only if the gate fails both.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``xcheck_tb`` holds both resets for 160 ns with every input at a known value, then samples every control output (each tvalid, tready, tlast and tuser, ``apb_pready``, ``apb_pslverr`` and ``irq``) after each core edge for 2 us, and fails with ``$error`` on an unknown value. Its last line is ``XCHECK PASS`` or ``XCHECK FAIL``. It runs in the four-state simulator with::

    make xcheck

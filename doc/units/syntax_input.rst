Syntax input
============

``syntax_input`` receives one MB in each syntax step. It takes the beats of the syntax stream, decodes the six header beats into ``syn_record`` and writes the coefficient beats into the coefficient bank ``syn_bank``, where the inverse transform reads them in the next step. The stream format and the treatment of malformed MBs are those of the interface document (:doc:`../interface`). The reference model is ``model/syntax.py``: ``mb_beats`` builds the beats of an MB, ``expected_beat_count`` gives their number and ``read_mb`` reads a stream as this unit does, faults included.

Stream port
-----------

``syn_tdata``, ``syn_tvalid`` and ``syn_tlast`` go straight into the port register, and ``syn_tready`` comes from a register. A beat that was accepted is in the port register one cycle later. Behind it is a two-entry skid buffer. The MB logic takes the oldest beat of the buffer, or the port register's beat directly when the buffer is empty, so a steady stream passes at one beat a cycle with the buffer empty.

``syn_tready`` is computed one cycle ahead, so it assumes that a beat is accepted whenever it is high. It is high in the next cycle only if all of these hold:

- the MB is being received (the step has ``syn_active`` high and the MB's last beat has not been taken),
- the buffer can hold every beat that may still arrive if the MB logic stops taking beats, that is the buffer's occupancy after this cycle plus the current ``syn_tready`` is at most 1,
- the beats of this MB accepted so far, plus the one that may arrive in this cycle, do not pass the MB's last beat. Until the header's first beat has been decoded the count is taken as six beats, the least that a well-formed MB has.

For a well-formed stream the unit therefore never accepts a beat of the next MB before the next step. After a fault a few beats of the next MB may be accepted early. They wait in the skid buffer for the next step, and no beat is lost.

MB reception
------------

At ``step_start`` with ``syn_active`` high the beat count starts at 0. Header beats are decoded one a cycle, so the header never stalls the stream. Each coefficient beat takes two cycles, because the bank is 32 bits wide: word ``8b + 2j`` gets bits 31:0 of beat ``j`` of block ``b`` and word ``8b + 2j + 1`` bits 63:32, which is the bank map of the specification. A coefficient beat thus leaves the stream at half rate, and the skid buffer holds ``syn_tready`` low in between.

The blocks follow the order of the interface document. The unit keeps a mask of the blocks still to come (the DC block for an intra 16x16 MB with ``dc_coded``, then the coded bits of ``cbp``) and takes the lowest one each time, so the address of each word follows from the mask and the beat within the block.

The expected number of beats is ``N = 6 + 4*(blocks in the mask)``. It is computed from the decoded header and is ready two cycles after beat 0, well before beat 5 can need it.

``syn_done`` is high from the cycle after the MB's last beat was taken (and, after a fault, after the last beat written or discarded) until the next ``step_start``. The last coefficient write is issued in that cycle, so the bank holds the whole MB before the sequencer can end the step. In a step with ``syn_active`` low, ``syn_done`` is high from the first cycle after ``step_start`` and ``syn_tready`` stays low. ``picture_start`` returns the unit to idle, with ``syn_tready`` low, but keeps the beats in the skid buffer.

Record
------

``syn_record`` holds the decoded header from the beat that wrote each field until the next MB writes it again. ``mb_x`` and ``mb_y`` are 0, since the sequencer fills them.

================  ==============================================================================
field             value
================  ==============================================================================
mb_type           beat 0 bits 2:0, 1 (intra 16x16) for the types 6 and 7
qp                beat 0 bits 7:3
cbp               beat 0 bits 31:8 for types 0 to 4, 0 for skip and for the types 6 and 7
dc_coded          beat 0 bit 32 for intra 16x16, 0 otherwise
luma16_mode       beat 0 bits 34:33, DC for the types 6 and 7
chroma_mode       beat 0 bits 36:35 (reserved bits, which no unit reads), DC for the types 6 and 7
intra4_modes      beat 1, each mode of 9 to 15 replaced by DC (2), for every type
mv_forward        beats 2 and 3
mv_backward       beats 4 and 5
================  ==============================================================================

Because ``cbp`` and ``dc_coded`` are cleared where no blocks are sent, later units can take them as the blocks that have words in the bank.

Malformed MBs
-------------

A fault sets ``syn_error``, which stays high until the next ``step_start``. The sequencer records the MB's number from it.

=============================================  ==============================================================================================
fault                                          what the unit does
=============================================  ==============================================================================================
mb_type 6 or 7 in beat 0                       records an intra 16x16 MB with DC modes and no blocks, writes header beats 1 to 5 as zeros, then discards beats up to the one with ``syn_tlast``
4x4 mode 9 to 15 in an intra 4x4 MB            records that block's mode as DC. Other types take the same replacement without a fault, since they ignore beat 1.
``syn_tlast`` before beat ``N-1``              stops taking beats and reads every missing beat as zero: missing header fields become 0 and the missing words of coded blocks are written as 0
no ``syn_tlast`` on beat ``N-1``               completes the MB, then discards beats up to and including the next one with ``syn_tlast``, within the same step
=============================================  ==============================================================================================

While zero beats are written ``syn_tready`` is low. The zero words take the same two cycles a beat as stream beats, so the worst case, a tlast on beat 0 of an MB with every block coded, still ends in about 210 cycles.

Timing
------

The longest path runs from the skid buffer state through the take decision to the block mask. A well-formed MB with ``n`` coded blocks needs ``6 + 8n`` cycles at a full stream, plus about three cycles from ``step_start`` to the first beat. The worst case (intra 16x16, 25 blocks) is 206 cycles of the 760 of a step. The unit testbench (``make unit-syntax_transform``) measured 207 cycles for it with the stream valid in every cycle.

A synthesis of the unit alone at the slow corner, with the project's synthesis script and this module as the top, gives about 1,600 cells, 645 of them registers (most of them the record and the skid buffer), with about 2.1 ns to spare at 7.5 ns. These are estimates before layout.

Clock gates (release 1.2)
-------------------------

The port and skid registers load on ``syn_tvalid``, an input port, and keep their multiplexer enables, because no input port may reach a gate's enable in the same cycle. The header registers had gates already.

Verification
------------

``tb/unit/syntax_transform_tb.sv`` feeds the stream of ``tests/cases/unit_transform`` through this unit into two ``sram_256x32`` banks with the macro's behavioural model, runs ``inverse_transform`` on the bank of the previous step, and checks:

- ``syn_record`` and ``syn_error`` of every MB against ``read_mb``,
- for every well-formed MB, that exactly the stream's beats up to its last one were accepted when ``syn_done`` rises,
- that ``syn_tready`` is low in steps without syntax work,
- with ``+valid_percent=100``, that header beats 1 to 5 of well-formed MBs are accepted in consecutive cycles,
- every residual block and its number against ``residual_blocks``.

The cases come from ``model/gen_unit_transform.py``. They hold MBs of every type with random QPs and coded-block patterns, a sweep of every QP with all 25 blocks coded for intra 4x4 or inter and for intra 16x16, intra 16x16 MBs with and without the DC block, levels up to the 16-bit limits (which saturate both the dequantization and the DC transform), and malformed MBs: an early tlast in the header and among the coefficients, a late tlast, mb_type 6 and 7 with and without further beats, and bad 4x4 modes. The stream source leaves a beat out at random (25% by default, ``+valid_percent=N`` to change it), the sink takes a block every 3 to 8 cycles, and about one step in ten has no syntax work.

You regenerate the cases from the repository's top folder with ``python3 model/gen_unit_transform.py 1`` (the argument is the seed) and run the testbench with ``make unit-syntax_transform``. Its file list is ``tests/unit/syntax_transform.f``, and ``+cases=DIR`` points it at another set of cases. The bench prints its progress every eight MBs, the longest syntax and transform steps, and ``PASS`` or ``FAIL`` with a nonzero exit.

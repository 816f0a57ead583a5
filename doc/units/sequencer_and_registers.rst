Sequencer and registers
=======================

``mb_sequencer`` runs a picture in lockstep steps in the core clock domain, and ``apb_registers`` is the APB3 slave in the APB clock domain. Software writes the picture size and START into the registers, the registers hand the size to the sequencer through a four-phase handshake, and the sequencer returns the picture's status through a second handshake once the last tile has left.

Steps
-----

A picture takes ``2 + (W+1) x (H+1)`` steps. The sequencer pulses ``picture_start``, then ``step_start`` one cycle later for the first step. Every descriptor (``syn_active``, ``rec_active``, ``dbk_*``, the banks, buffers and records) changes at the clock edge that raises ``step_start`` and holds until the next one. The sequencer ignores the done signals in the ``step_start`` cycle, because a unit clears its done level at the following edge. From the next cycle on it waits for ``syn_done``, ``rec_done`` and ``dbk_done`` together, and raises ``step_start`` one cycle after it sees all three. The overhead is therefore one cycle a step, plus the cycle a unit needs to clear and raise its done level.

Steps are of two kinds:

- An advance step moves every MB one stage on. The deblocking stage takes the MB that the reconstruction stage held (a normal pass), the reconstruction stage takes the MB that the syntax stage received, and the syntax stage receives the next MB in raster order while any remain.
- A flush step runs a flush pass, and the syntax and reconstruction stages are idle. A right flush ``(W, y)`` follows the normal pass ``(W-1, y)``, the bottom flushes ``(0, H)`` to ``(W-1, H)`` follow the right flush of the last MB row, and the corner ``(W, H)`` is the last step.

The first two steps of a picture are advance steps in which the deblocking stage is idle. Flush steps hold the records, banks and buffers of the advance step before them, so the MBs that the syntax and reconstruction stages hold wait there for the next advance step.

=====================  ==========================================================================
descriptor             rule
=====================  ==========================================================================
``syn_bank``           toggles at every advance step, and ``rec_coef_bank`` is always the other bank
``rec_mb_buffer``      toggles at every advance step, and ``dbk_mb_buffer`` is always the other buffer
``rec_record``         loaded from ``syn_record`` at an advance step, with ``mb_x`` and ``mb_y`` filled in
``dbk_record``         loaded from ``rec_record`` at an advance step
``dbk_x``, ``dbk_y``   pass position, with ``dbk_kind`` 0 normal, 1 right flush, 2 bottom flush, 3 corner
=====================  ==========================================================================

In a flush pass ``dbk_mb_buffer`` is still the buffer of the last normal pass, so a right flush can read MB ``(W-1, y)``. Because the records move only at advance steps, ``syn_record`` must stay valid from the end of the step in which the MB was received until the next ``step_start`` of an advance step, through any flush step between them.

After the corner pass the sequencer waits for ``out_empty``, lowers ``picture_active`` and sends the status. ``MB_COUNT`` counts the steps in which the reconstruction stage was active. ``SYNTAX_ERROR_MB`` is the number of the first MB for which ``syn_error`` was high during its syntax step, and 0 when no MB had a fault. ``REFERENCE_ERROR`` is raised if ``ref_error`` was high in any cycle of the picture.

Assertions in ``mb_sequencer`` check that a record changes only in a ``step_start`` cycle, that a flush step changes no record, that the deblocking record and buffer of a normal pass are those of the previous step's reconstruction, that the reconstruction bank is the previous step's syntax bank, and that two active stages never share a bank or a buffer.

Picture size check
~~~~~~~~~~~~~~~~~~

The sequencer checks the size it captured. A width of 1 to 80 and a height of 1 to 45 start the picture. Any other size sends a status with ``SIZE_ERROR`` set and ``MB_COUNT`` 0, and no step runs, so no stream port accepts data.

APB slave
---------

``apb_pready`` is a register that is 0 in reset and 1 from the first cycle after it, so every access completes with no wait state. ``apb_prdata`` and ``apb_pslverr`` are registered at the end of the setup phase from a decode of ``apb_paddr`` and ``apb_pwrite``, so they are valid through the access phase. These two registers are the exception to capturing each APB input in a register first: the decode fits in the 10 ns left by the 50% input budget. A write takes effect at the end of the access phase, and only if ``apb_pslverr`` is low in that phase.

==========================  =====================================================================
access                      side effect
==========================  =====================================================================
CONTROL, START = 1          BUSY rises and the size is sent to the core, except while CORE_IN_RESET is 1
PICTURE_SIZE write          taken only while BUSY is 0, and the register itself is the value sent to the core
INTERRUPT_STATUS write      each bit written as 1 is cleared, unless its event arrives in the same cycle
INTERRUPT_ENABLE write      sets the five enables
status from the core        sets PICTURE_DONE or SIZE_ERROR, and SYNTAX_ERROR and REFERENCE_ERROR, loads MB_COUNT and SYNTAX_ERROR_MB, and BUSY falls, all in one cycle
core reset seen             BUSY falls, CORE_IN_RESET is 1, CORE_RESET is set once
==========================  =====================================================================

``irq`` is registered from the masked OR of INTERRUPT_STATUS, so it follows a bit by one APB cycle. A write of CONTROL or PICTURE_SIZE while BUSY is 1 gets ``apb_pslverr``, and so does a write of CONTROL with START at 0 in that state.

Clock-domain crossings
----------------------

Each direction is a four-phase handshake. The sender raises its request with the data already stable and keeps the data until the acknowledge returns. Each request and acknowledge passes through a ``synchronizer``, whose first stage feeds only its second stage. Each side also synchronizes the other side's reset, inverted so that the flag reads 0 while its own side leaves reset (``apb_in_reset`` in the core, ``core_in_reset`` in the registers).

A receiver captures the data in the cycle after it sees the request, then keeps it only if the other side's reset flag stays low for three more cycles. A reset that was asserted before the capture edge reaches the flag within that window, so a value captured while the sender was in reset, or while it was entering reset, is dropped.

===================================================  =================================
event, in the order of the handshake                 cycles after the previous event
===================================================  =================================
START write accepted, ``cfg_req`` rises              1 APB
core sees ``cfg_req`` and captures the size          3 core (2 to synchronize, 1 to capture)
``cfg_ack`` rises, size check                        3 core (confirmation)
``picture_start``                                    1 core
first ``step_start``                                 1 core
``cfg_req`` falls                                    3 APB
``cfg_ack`` falls                                    3 core
registers ready for the next request                 3 APB
---------------------------------------------------  ---------------------------------
``status_req`` rises, after ``out_empty``            0 core
registers capture the status                         3 APB
INTERRUPT_STATUS, MB_COUNT, BUSY, ``status_ack``     3 APB (confirmation)
``irq``                                              1 APB
``status_req`` falls                                 3 core
``status_ack`` falls                                 3 APB
sequencer idle, ready for the next picture           3 core
===================================================  =================================

Each synchronized step can take one cycle more, depending on the phase of the two clocks. At 133 MHz and 50 MHz a START write starts the picture about 70 ns later, and the status reaches the registers about 130 ns after the last beat has left. The sequencer takes a new size only in its idle state, after the status handshake of the previous picture has finished.

Resets
------

Each reset is asserted asynchronously and released through a ``reset_synchronizer`` of its own domain, which the sequencer and the registers see as ``rst_n`` and ``apb_rst_n``. A reset drops every request and acknowledge of its own side at once.

=====================  =========================================================================================
reset                  behaviour
=====================  =========================================================================================
core alone             The sequencer returns to idle, so every stage stops and no stream port accepts data. The registers see ``core_in_reset`` within 3 APB cycles: BUSY falls, a START not yet sent is dropped, a configuration or status transfer in flight is abandoned, CORE_IN_RESET reads 1 and CORE_RESET is set. Every other register keeps its value. A START written while CORE_IN_RESET is 1 is ignored.
APB alone              Every register returns to its reset value, ``irq`` to 0 and ``apb_pready`` to 0. The sequencer sees ``apb_in_reset`` within 3 core cycles. It drops ``cfg_ack`` or ``status_req``, abandons a configuration that it has not yet confirmed, and marks a running picture so that the picture runs to its end and sends no status. The next picture starts only after a new START.
both                   Both domains return to their reset values. CORE_RESET is not set when the core is still in reset as the registers leave theirs, because the edge detector takes the core as in reset until ``core_in_reset``'s synchronizer has sampled twice after the APB reset. A core reset that begins in the first APB cycle after the release is therefore taken as overlapping and sets no CORE_RESET, one that begins later sets it, and one that begins at the end of that cycle can do either.
=====================  =========================================================================================

CORE_IN_RESET reads 0 for the first two APB cycles after an APB reset even if the core is still in reset, since its synchronizer starts from 0.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must last until the other domain has seen it and abandoned its half of a transfer. The other side needs up to 3 of its cycles for the reset flag to pass its synchronizer, and 1 more to act. The request or acknowledge that the reset side dropped needs the same 3 cycles, so the other side is idle at most 4 of its cycles after the assertion. The reset side then needs 2 cycles of its own clock for the release. The minimum length of the interface document covers this with a margin of two. A shorter reset can leave the other side waiting for an acknowledge that never comes.

Verification
------------

``tb/unit/sequencer_tb.sv`` drives the sequencer with stand-ins for the three stages that finish after random delays. It follows every step and checks the pass order over the grid, the idle stages of flush and fill steps, the record, bank and buffer that each MB carries from stage to stage, the step count, the status fields and the size check. It prints ``FIGURE step_overhead_cycles``, the largest number of cycles from the last done signal to the next ``step_start``, which is 1. You run it with ``make unit-sequencer``.

``tb/unit/apb_registers_tb.sv`` runs the registers and the sequencer together with their reset synchronizers, at 7.5 ns and 20 ns. It covers every register, the read-only, unmapped and locked cases of ``apb_pslverr``, W1C with an event in the same cycle, the size errors, a core reset and an APB reset in the middle of a picture, overlapping resets with the APB reset ending first (1 to 5 APB cycles after the core reset began), in which INTERRUPT_STATUS must read 0 in every cycle of the remaining core reset and after both have ended, core resets that begin 1 to 4 APB cycles after an APB reset's release, which must set CORE_RESET, and a sweep of minimum-length resets (core, APB and both) started at every core cycle of a picture from its START to the end of its status handshake. After each reset of the sweep a full picture must complete with the right MB_COUNT. A monitor fails the run if a picture starts with a size that software did not write. You run it with ``make unit-apb``.

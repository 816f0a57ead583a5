Reconstruction
==============

``reconstruct`` is the glue of the reconstruction stage. It reads the intra context of each MB from the above-row buffers, hands residual blocks to the intra predictor and writes the blocks that come back, or, for an inter MB, adds the residual to the interpolator's prediction in the MB buffer. At the end of each MB it has written the MB's bottom rows to the above-row buffers and kept its right columns for the next MB, and it raises ``rec_done``.

Context
-------

At every step with ``rec_active`` high the unit reads, for MB ``(x, y)`` with ``y > 0``, luma words ``2x``, ``2x+1`` and ``2x+2`` of ``u_above_luma`` and words ``x``, ``80+x``, ``x+1`` and ``81+x`` of ``u_above_chroma``, one word of each buffer a cycle from the cycle after ``step_start``. Luma word ``2x+2`` gives the four above-right luma pixels (``ctx_above_right_luma``), and the first four pixels of chroma words ``x+1`` and ``81+x`` give the above-right Cb and Cr pixels (``ctx_above_right_cb``, ``ctx_above_right_cr``), which the intra predictor needs for chroma block 1 of an intra 4x4 MB. The read data of both buffers is registered as it leaves the macro and loaded into the context registers two cycles after each read. In the last MB column these words hold no neighbor, and ``avail_above_right`` is low.

Before the new above row replaces the old one, the unit copies the last pixel of the previous MB's above row (luma pixel 15, Cb and Cr pixel 7) into the above-left registers, and the right columns collected during the previous MB into the left context. The availability outputs are registered at ``step_start``:

=====================  =========================
output                 high when
=====================  =========================
``avail_left``         ``x > 0``
``avail_above``        ``y > 0``
``avail_above_left``   ``x > 0`` and ``y > 0``
``avail_above_right``  ``y > 0`` and ``x < W-1``
=====================  =========================

``intra_start`` is pulsed for intra MBs (types 0, 1, 6 and 7) in cycle 7 of the step, counting the cycle after ``step_start`` as 1, and the first residual block is offered on ``ires_*`` from the cycle after it. The context outputs then hold until the next MB's step starts, which is after the last reconstructed block has been taken. The context is read for inter MBs too, because the above-left pixels of the next MB come from it, but ``intra_start`` is not pulsed for them.

Intra MBs
---------

Residual blocks 0 to 23 are taken into one block register and offered to the intra predictor in order. Each reconstructed block is written to the MB buffer as four half-word writes with a pixel mask (``mbr_wmask``, one bit a pixel since release 1.3), one row a cycle, so a block takes 4 cycles and ``irec_ready`` is high in the cycle of the fourth write and whenever no block is being written.

Inter MBs
---------

Until ``interp_done`` the unit forwards ``pred_wr_*`` to the MB buffer port one cycle later, through the port registers. Once ``interp_done`` has been seen, each block is processed in eight port cycles: four reads of its rows, then four writes of prediction plus residual, clipped to 0 to 255. The read data of both MB buffers is registered first and then selected by ``rec_mb_buffer``, and the sum is registered before it reaches the port registers. The next block's reads follow its predecessor's writes, and a read of a word that the previous block wrote sees the new data, since only the other half-word changes.

===================================================  ==========
event                                                cycle
===================================================  ==========
``interp_done`` high                                 0
first read on the port                               2
last write on the port                               193
``rec_done``                                         194
===================================================  ==========

The pass takes 194 cycles in the unit testbench (``make unit-reconstruct``) when the inverse transform offers each block in time, which is within the budget of 200. The residual register is released in the cycle of the last row's add, so the next block can be taken before the port frees.

Bottom rows and right columns
-----------------------------

Every row write, intra or inter, also feeds two collectors. Row 3 of blocks 12 to 15, 18, 19, 22 and 23 is paired with its neighbor: the left block's four pixels wait in a register, and the right block's write sends the whole word to ``u_above_luma`` word ``2x`` or ``2x+1``, or ``u_above_chroma`` word ``x`` or ``80+x``. The last pixel of each row of blocks 3, 7, 11, 15, 17, 19, 21 and 23 goes into the left-context collector. ``rec_done`` rises in the cycle after the macros have sampled the last MB buffer write and the last above-row write.

A step with ``rec_active`` low raises ``rec_done`` in its first cycle.

Clock gates (release 1.2)
-------------------------

The capture registers of the MB buffers load only in the cycle after this unit's inter read of the buffer that it owns, and those of the above-row buffers in the cycle after any access, since that is when the macro's output changes. The MB buffer port's address, data and mask load only in a cycle that raises the port's enable; the sum row only when an inter read lands; the above-row write data only when an above-row write is issued. Each byte of the right columns kept for the next MB has its own gate, opened by the row write that lands in it, so a bank of 8 registers is clocked once an MB. The unit reads the above row of every MB that has one from the macros at the MB's start and keeps no word across MBs in place of a read, so the writes of the MB above, in a picture one or two MBs wide, are always seen. The unit bench's pictures ``1x4`` and ``2x4``, all intra, check that: with the above-row read left out in pictures up to two MBs wide, the bench fails with 279 errors.

Verification
------------

``tb/unit/reconstruct_tb.sv`` models the two MB buffers and the above-row buffers with the macros' read timing, and has stand-ins for the inverse transform (random residuals from -256 to 255, with gaps), the interpolator (a random prediction written as half-words, with gaps) and the intra predictor (a fixed prediction pattern plus the residual, with back-pressure). It runs pictures of up to 6x4 MBs with random types and idle steps. At each ``intra_start`` it checks the availability flags and every context pixel, the above-right luma and chroma pixels included, against the pictures it has built, and at each ``rec_done`` it checks all 48 words of the MB buffer, the above-row words of the MB and that the other MB buffer was not touched. It prints ``FIGURE inter_pass_cycles``, the longest pass of the pictures without stalls as the bench counts it (194 to 195), and fails above 200. You run it with ``make unit-reconstruct``.

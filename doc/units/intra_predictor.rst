Intra predictor
===============

``intra_predictor`` predicts the 24 blocks of an intra MB, adds each residual block and clips the sum to 0 to 255. Every block of an intra 4x4 MB, luma and chroma, is predicted one at a time from the pixels of the blocks reconstructed before them, with the nine directional modes and RV40's variants of them. Each chroma block takes the mode of a luma block. Luma and chroma of an intra 16x16 MB are predicted as whole 16x16 and 8x8 blocks (vertical, horizontal, DC, and plane for luma) and handed out in 4x4 blocks, chroma in the luma mode. The arithmetic follows FFmpeg's RV40 decoder (the 4x4 and 16x16 prediction of its RV30/40 common decoder, with the availability adjustments made there, and the H.264 prediction functions in their RV40 variants). The reference model is ``model/intra.py``, function ``reconstruct_intra_mb``.

The unit is made of three modules:

====================  =========================================================================
module                content
====================  =========================================================================
``intra_predictor``   handshakes, loop registers, the edge loader, residual add and clip
``intra_luma4x4``     the nine 4x4 modes of luma and chroma, a combinational block between the loop registers
``intra_whole``       the DC values of each component and the luma plane parameters and pixels
====================  =========================================================================

Normal operation
----------------

``reconstruct`` pulses ``intra_start`` once the context of an intra MB is in place. The record, the ``avail_*`` flags and every ``ctx_*`` port must then hold until the next ``intra_start``. The unit reads them at several times during the MB, not only at the pulse.

The residual blocks arrive on ``ires_*`` in the order 0 to 23 (luma 0 to 15 in raster order, Cb 16 to 19, Cr 20 to 23), and each reconstructed block leaves on ``irec_*`` in the same order, with ``irec_block`` equal to the block's number. A block is taken when ``ires_valid`` and ``ires_ready`` are both high at a clock edge, and its reconstruction is on ``irec_data`` from the next cycle until ``irec_ready`` takes it. ``ires_block`` is only checked by an assertion, since the order is fixed.

``ires_ready`` is high when the loop registers hold the next block's edges and mode and the output register is free or is being emptied in the same cycle. It is a combinational function of ``irec_ready``, never of ``ires_valid``, so no loop through ``reconstruct`` can form.

Timing
~~~~~~

The loop takes one block a cycle. When block ``n`` is taken, its reconstruction is computed in that cycle from the loop registers and ``ires_data``, and at the same clock edge it is written to ``irec_data``, its bottom row goes to the top-row registers, and its right column goes into the left edge of block ``n+1``. Block ``n+1`` can therefore be taken in the next cycle. A luma block's pixels are used by the next block's prediction one cycle later (left edge), by the block below and to the left three cycles later (above-right edge) and by the block below four cycles later (above edge).

In a chroma component, counting its blocks 0 to 3, the block below and to the left of block 1 is the next block, block 2, whose above-right edge is block 1's bottom row. To keep that row off the loop's path, block 2 (18 or 22) is loaded from the top-row registers one cycle after block 1 is taken, so it can be taken two cycles after block 1. Block 3 takes block 2's right column as feedback, like a luma block.

The critical path of the unit is the loop: from the left-edge registers through the 4x4 filters (up to five operands for DC), the mode select, the residual add, the clip and the edge select back into the left-edge registers. ``ires_data`` enters that path only at the add, so it must come from a register, which it does in ``reconstruct``.

Before each component of an intra 16x16 MB the unit computes that component's DC value, and for luma the plane parameters, which takes 22 cycles. An intra 4x4 MB needs neither.

===========================================================  ==========================================
event                                                        first cycle ``ires_ready`` can be high
===========================================================  ==========================================
``intra_start`` in cycle 0, intra 4x4 MB                     2
``intra_start`` in cycle 0, intra 16x16 MB                   22
block 15 (or 19) of an intra 16x16 MB taken in cycle ``f``   ``f + 23``
block 17 (or 21) of an intra 4x4 MB taken in cycle ``f``     ``f + 2``
any other block taken in cycle ``f``                         ``f + 1``
===========================================================  ==========================================

At the stage's rate of one block in four cycles an intra MB takes about 170 cycles, well inside the stage budget.

Neighbors and availability
--------------------------

The MB-level availability is that of the specification: left for ``x > 0``, above for ``y > 0``, above-left for both, and above-right for ``y > 0`` and ``x < W-1``. There are no slices, so no other rule applies. Inside a component of the MB, a 4x4 block can use every block of that component before it in raster order.

Luma block ``b`` is block ``(i, j)`` with column ``i = b%4`` and row ``j = b/4`` of a grid of ``n = 4`` blocks a side. Chroma block ``b`` (16 to 19 for Cb, 20 to 23 for Cr) is block ``(i, j)`` with ``i = b%2`` and ``j = (b/2)%2`` of a grid of ``n = 2``. Each block's edges are eight above pixels ``t0`` to ``t7``, the above-left pixel ``lt`` and eight left pixels ``l0`` to ``l7``, taken from its own component. The block has these neighbors:

=============  ======================================================================
neighbor       available when
=============  ======================================================================
up             ``j > 0``, or the above MB is available
left           ``i > 0``, or the left MB is available
above-right    ``j = 0`` and ``i < n-1``: the above MB. ``j = 0``, ``i = n-1``: the above-right MB. ``j > 0``: ``i < n-1``
below-left     ``i = 0``, ``j < n-1`` and the left MB is available
above-left     the MB or block that holds the pixel is available
=============  ======================================================================

For a chroma component this gives the following, which is FFmpeg's rule for the chroma of an intra 4x4 MB. The above-right pixels of block 1 are the bottom row of the above-right MB's chroma, and block 3 has none.

=====  ==========  ==========  ====================  ==========  ============
block  up          left        above-right           below-left  above-left
=====  ==========  ==========  ====================  ==========  ============
0      above MB    left MB     above MB              left MB     above-left MB
1      above MB    yes         above-right MB        no          above MB
2      yes         left MB     yes (block 1)         no          left MB
3      yes         yes         no                    no          yes
=====  ==========  ==========  ====================  ==========  ============

The edges are then filled as follows. The substitution value 128 only reaches a prediction for a mode that a valid stream does not use at that position (RV40 codes only DC, vertical and horizontal where a neighbor is missing), so the value is the rule of this block, not of FFmpeg's decoder. For the same reason the below-left pixels of chroma block 0, which FFmpeg's decoder reads whether or not the left MB is available, are taken only from an available left MB.

=============  ================================================================================
pixels         value
=============  ================================================================================
``t0..t3``     the row above the block if up is available, else 128
``t4..t7``     the row above-right if up and above-right are available, else ``t3`` four times
``l0..l3``     the column to the left if left is available, else 128
``l4..l7``     the column below-left if below-left is available, else ``l3`` four times
``lt``         the pixel above-left if available, else 128
=============  ================================================================================

The above-right pixels of luma block 3 are ``ctx_above_right_luma``, and those of chroma blocks 17 and 21 are ``ctx_above_right_cb`` and ``ctx_above_right_cr``. Filling ``l4..l7`` with ``l3`` gives exactly FFmpeg's "no down" variants of the down-left, vertical-left and horizontal-up modes, and filling ``t4..t7`` with ``t3`` is FFmpeg's rule for a missing above-right block.

4x4 modes
---------

The mode of luma block ``b`` is ``intra4_modes[b]`` in the numbering of the syntax stream. Chroma block ``(i, j)`` of both components takes the mode of luma block ``(2i, 2j)``, so blocks 16 to 19 and 20 to 23 take ``intra4_modes`` 0, 2, 8 and 10. Modes 9 to 15 are taken as DC. The mode is then adjusted with the block's own neighbors:

- with neither up nor left, every mode becomes DC with the value 128,
- with no up, vertical becomes horizontal,
- with no left, horizontal becomes vertical.

In the table, pixel ``(r, c)`` is row ``r`` and column ``c`` of the block. ``F2(a, b) = (a + b + 1) >> 1`` and ``F3(a, b, c) = (a + 2b + c + 2) >> 2``. The edge ``e`` of the down-right mode runs ``e0..e8 = l3, l2, l1, l0, lt, t0, t1, t2, t3``.

======  ===================  ==========================================================================================
mode    name                 prediction of pixel ``(r, c)``
======  ===================  ==========================================================================================
0       vertical             ``t[c]``
1       horizontal           ``l[r]``
2       DC                   both: ``(t0+t1+t2+t3 + l0+l1+l2+l3 + 4) >> 3``, left only: ``(l0+..+l3 + 2) >> 2``, up only: ``(t0+..+t3 + 2) >> 2``
3       down-left            ``d = r + c``. For ``d < 6``: ``(t[d] + 2t[d+1] + t[d+2] + l[d] + 2l[d+1] + l[d+2] + 4) >> 3``. For ``d = 6``: ``(t6 + t7 + l6 + l7 + 2) >> 2``
4       down-right           ``F3(e[3+c-r], e[4+c-r], e[5+c-r])``
5       vertical-right       see below
6       horizontal-down      see below
7       vertical-left        ``k = c + r/2``. Even ``r``: ``F2(t[k], t[k+1])``. Odd ``r``: ``F3(t[k], t[k+1], t[k+2])``. Except (0,0): ``(2t0 + 2t1 + l1 + 2l2 + l3 + 4) >> 3`` and (1,0): ``(t0 + 2t1 + t2 + l2 + 2l3 + l4 + 4) >> 3``
8       horizontal-up        see below
======  ===================  ==========================================================================================

The down-left, vertical-left and horizontal-up modes are RV40's. They blend the above edge with the left edge and use the below-left pixels, where H.264's use the above edge (or the left edge) alone.

Vertical-right, with ``z = 2c - r``:

====================  ==================================================================
pixels                value
====================  ==================================================================
``z`` even, >= 0      ``F2(u[k], t[k])`` with ``k = c - r/2``, ``u = lt, t0, t1, ..``
``z`` odd, > 0        ``F3(v[k], u[k], t[k])`` with ``k = c - r/2``, ``v = l0, lt, t0, ..``
``z = -1``            ``F3(l0, lt, t0)``
``z = -2``            ``F3(lt, l0, l1)``
``z = -3``            ``F3(l0, l1, l2)``
====================  ==================================================================

Horizontal-down is vertical-right mirrored about the diagonal: rows and columns swap, and so do ``t`` and ``l``.

Horizontal-up (RV40):

====================  ===================================================
pixels                value
====================  ===================================================
(0,0)                 ``(t1 + 2t2 + t3 + 2l0 + 2l1 + 4) >> 3``
(0,1)                 ``(t2 + 2t3 + t4 + l0 + 2l1 + l2 + 4) >> 3``
(0,2), (1,0)          ``(t3 + 2t4 + t5 + 2l1 + 2l2 + 4) >> 3``
(0,3), (1,1)          ``(t4 + 2t5 + t6 + l1 + 2l2 + l3 + 4) >> 3``
(1,2), (2,0)          ``(t5 + 2t6 + t7 + 2l2 + 2l3 + 4) >> 3``
(1,3), (2,1)          ``(t6 + 3t7 + l2 + 3l3 + 4) >> 3``
(2,3), (3,1)          ``F3(l3, l4, l5)``
(2,2), (3,0)          ``(t6 + t7 + l3 + l4 + 2) >> 2``
(3,2)                 ``F2(l4, l5)``
(3,3)                 ``F3(l4, l5, l6)``
====================  ===================================================

Whole-block modes
-----------------

An intra 16x16 MB predicts its luma as one 16x16 block in ``luma16_mode``, and Cb and Cr each as one 8x8 block in the same mode, with plane replaced by DC. The numbering is that of the syntax stream (0 vertical, 1 horizontal, 2 DC, 3 plane). MB types 6 and 7 are predicted as intra 16x16 with DC luma and chroma, whatever their mode fields hold.

The above row ``T``, the left column ``L`` and the above-left pixel ``LT`` are the MB's context (``N = 16`` for luma, 8 for chroma). The mode is adjusted with the MB's availability first:

- with neither above nor left, DC with the value 128,
- with no above, vertical and plane become horizontal,
- with no left, horizontal and plane become vertical.

============  ======================================================================================================
mode          prediction of pixel ``(r, c)`` of the ``N x N`` block
============  ======================================================================================================
vertical      ``T[c]``
horizontal    ``L[r]``
DC            both: ``(sum T + sum L + N) >> (log2 N + 1)``. Left only: ``(sum L + N/2) >> log2 N``. Above only: ``(sum T + N/2) >> log2 N``
plane         luma only: ``clip((a + r*V + c*H) >> 5)``
============  ======================================================================================================

The chroma DC is RV40's: one value over all 16 neighbors for the whole 8x8 block, where H.264 uses one per 4x4 quadrant.

The plane gradients use the edges extended by ``T[-1] = L[-1] = LT``:

- ``H0 = sum over k = 1..8 of k * (T[7+k] - T[7-k])``, and ``V0`` the same over ``L``,
- ``H = (H0 + (H0 >> 2)) >> 4``, ``V = (V0 + (V0 >> 2)) >> 4`` (RV40's rounding), ``a = 16 * (L[15] + T[15] + 1) - 7 * (V + H)``.

The shifts are arithmetic, rounding toward minus infinity, and ``clip`` limits to 0 to 255.

Reconstruction
--------------

Each pixel is ``clip(prediction + residual)``, with the residual as a signed 9-bit value. In an intra 4x4 MB the bottom row of each luma block, and of chroma blocks 0 and 1 of each component, replaces the stored above row at its columns, and the block's right column is the left edge of the next block in the row. The sixteen top-row registers are loaded from ``ctx_above_luma`` (or with 128 when the above MB is missing) at ``intra_start``. When block 15 is loaded, the first twelve take the Cb above row (or 128) and ``ctx_above_right_cb``, and when block 19 is loaded, the Cr ones. By then no later block reads the values that they replace. The chroma blocks of an intra 16x16 MB read their above row from the same registers.

Plane pixels come from registers that are loaded with the block's clipped plane values when its edges are loaded, so they stay off the loop's path. ``intra_whole`` computes the per-component parameters with one adder chain instead of a tree. The chain runs for chroma too, for the DC value, and its chroma gradients are not used. In 16 cycles it picks the pixel pairs of the above and then the left edge, adding each pair one cycle later into the gradient and the edge sum. It then scales the gradients and forms the DC value, weighs the gradients for the origin, and sets the plane origin, a cycle each.

Clock gates (release 1.2)
-------------------------

The whole-block predictor's edge-step registers, running sums, above-edge copies, plane weights and block bases each load only in their own steps of ``step_q``, and the bases also on ``load``. They had those enables as multiplexers before; release 1.2 makes each a gate of the wrapper ``clock_gate``.

Verification
------------

``model/gen_unit_intra.py`` draws MBs at every position of a 3x3 MB picture, so that every combination of the four availability flags occurs, with random content (noise, ramps and flat areas), random 4x4 modes including 9 to 15, random 16x16 modes, intra 16x16 and 4x4 types with some of types 6 and 7, and residuals that are zero, small, wide or at the extremes. Missing context, including the above-right chroma pixels of the last MB column, is filled with random pixels, and the reserved header bits 36:35 with a random value, to show that the unit ignores them. It writes ``tests/cases/unit_intra/vectors.hex``.

``tb/unit/intra_predictor_tb.sv`` drives the context and residual stream as ``reconstruct`` does, with ``ires_valid`` possibly high in the cycle of ``intra_start``, and with four settings of gaps on ``ires_valid`` and back-pressure on ``irec_ready`` (none, ready one cycle in four, 50% on both, random). It compares every block number and pixel with the model and ends with ``PASS`` or ``FAIL``.

You run it from the repository's top with ``make unit-intra_predictor``, whose file list is ``tests/unit/intra_predictor.f``. It drives the inputs on the falling clock edge, so that it gives the same result in an event-driven simulator and in Verilator. ``+vectors=PATH`` selects another vector file.

Intra predictor
===============

``intra_predictor`` predicts the 24 blocks of an intra MB, adds each residual block and clips the sum to 0 to 255. Luma blocks of an intra 4x4 MB are predicted one at a time from the pixels of the blocks reconstructed before them, with the nine directional modes and RV40's variants of them. Luma of an intra 16x16 MB and the chroma of both intra types are predicted as whole 16x16 or 8x8 blocks (vertical, horizontal, DC, plane) and handed out in 4x4 blocks. The arithmetic follows FFmpeg's RV40 decoder (the 4x4 and 16x16 prediction of its RV30/40 common decoder, with the availability adjustments made there, and the H.264 prediction functions in their RV40 variants). The reference model is ``model/intra.py``, function ``reconstruct_intra_mb``.

The unit is made of three modules:

====================  =========================================================================
module                content
====================  =========================================================================
``intra_predictor``   handshakes, loop registers, the edge loader, residual add and clip
``intra_luma4x4``     the nine 4x4 modes, a combinational block between the loop registers
``intra_whole``       the DC values and plane parameters of each component, and the plane pixels
====================  =========================================================================

Normal operation
----------------

``reconstruct`` pulses ``intra_start`` once the context of an intra MB is in place. The record, the ``avail_*`` flags and every ``ctx_*`` port must then hold until the next ``intra_start``. The unit reads them at several times during the MB, not only at the pulse.

The residual blocks arrive on ``ires_*`` in the order 0 to 23 (luma 0 to 15 in raster order, Cb 16 to 19, Cr 20 to 23), and each reconstructed block leaves on ``irec_*`` in the same order, with ``irec_block`` equal to the block's number. A block is taken when ``ires_valid`` and ``ires_ready`` are both high at a clock edge, and its reconstruction is on ``irec_data`` from the next cycle until ``irec_ready`` takes it. ``ires_block`` is only checked by an assertion, since the order is fixed.

``ires_ready`` is high when the loop registers hold the next block's edges and mode and the output register is free or is being emptied in the same cycle. It is a combinational function of ``irec_ready``, never of ``ires_valid``, so no loop through ``reconstruct`` can form.

Timing
~~~~~~

The loop takes one block a cycle. When block ``n`` is taken, its reconstruction is computed in that cycle from the loop registers and ``ires_data``, and at the same clock edge it is written to ``irec_data``, its bottom row goes to the bottom-row registers, and its right column goes into the left edge of block ``n+1``. Block ``n+1`` can therefore be taken in the next cycle. A block's pixels are used by the next block's prediction one cycle later (left edge), by the block below and to the left three cycles later (above-right edge) and by the block below four cycles later (above edge).

The critical path of the unit is the loop: from the left-edge registers through the 4x4 filters (up to five operands for DC), the mode select, the residual add, the clip and the edge select back into the left-edge registers. ``ires_data`` enters that path only at the add, so it must come from a register, which it does in ``reconstruct``.

Before a component's first whole block the unit computes that component's DC value and plane parameters, which takes 22 cycles. For an intra 4x4 MB this runs for luma while the luma blocks stream, and it adds 22 cycles before block 16 and 22 before block 20.

===========================================================  ==========================================
event                                                        first cycle ``ires_ready`` can be high
===========================================================  ==========================================
``intra_start`` in cycle 0, intra 4x4 MB                     2
``intra_start`` in cycle 0, intra 16x16 MB                   22
block 15 (or 19) taken in cycle ``f``                        ``f + 23``
any other block taken in cycle ``f``                         ``f + 1``
===========================================================  ==========================================

At the stage's rate of one block in four cycles an intra MB takes about 165 cycles, well inside the stage budget.

Neighbors and availability
--------------------------

The MB-level availability is that of the specification: left for ``x > 0``, above for ``y > 0``, above-left for both, and above-right for ``y > 0`` and ``x < W-1``. There are no slices, so no other rule applies. Inside the MB, a 4x4 block can use every block before it in raster order.

For luma 4x4 block ``(i, j)`` (column ``i = b%4``, row ``j = b/4``) the edges are eight above pixels ``t0`` to ``t7``, the above-left pixel ``lt`` and eight left pixels ``l0`` to ``l7``. The block has these neighbors:

=============  ======================================================================
neighbor       available when
=============  ======================================================================
up             ``j > 0``, or the above MB is available
left           ``i > 0``, or the left MB is available
above-right    ``j = 0`` and ``i < 3``: the above MB. ``j = 0``, ``i = 3``: the above-right MB. ``j > 0``: ``i < 3``
below-left     ``i = 0``, ``j < 3`` and the left MB is available
above-left     the MB or block that holds the pixel is available
=============  ======================================================================

The edges are then filled as follows. The substitution value 128 only reaches a prediction for a mode that a valid stream does not use at that position (RV40 codes only DC, vertical and horizontal where a neighbor is missing), so the value is the rule of this block, not of FFmpeg's decoder.

=============  ================================================================================
pixels         value
=============  ================================================================================
``t0..t3``     the row above the block if up is available, else 128
``t4..t7``     the row above-right if up and above-right are available, else ``t3`` four times
``l0..l3``     the column to the left if left is available, else 128
``l4..l7``     the column below-left if below-left is available, else ``l3`` four times
``lt``         the pixel above-left if available, else 128
=============  ================================================================================

The above-right pixels of block 3 are ``ctx_above_right_luma``. Filling ``l4..l7`` with ``l3`` gives exactly FFmpeg's "no down" variants of the down-left, vertical-left and horizontal-up modes, and filling ``t4..t7`` with ``t3`` is FFmpeg's rule for a missing above-right block.

4x4 modes
---------

The mode of luma block ``b`` is ``intra4_modes[b]`` in the numbering of the syntax stream. Modes 9 to 15 are taken as DC. The mode is then adjusted:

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

An intra 16x16 MB predicts its luma as one 16x16 block in ``luma16_mode``. Both intra types predict Cb and Cr each as one 8x8 block in ``chroma_mode``. The numbering is that of the syntax stream (0 vertical, 1 horizontal, 2 DC, 3 plane). MB types 6 and 7 are predicted as intra 16x16 with DC luma and chroma, whatever their mode fields hold.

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
plane         ``clip((a + r*V + c*H) >> 5)``
============  ======================================================================================================

The chroma DC is RV40's: one value over all 16 neighbors for the whole 8x8 block, where H.264 uses one per 4x4 quadrant.

The plane gradients use the edges extended by ``T[-1] = L[-1] = LT``, with ``h = N/2``:

- ``H0 = sum over k = 1..h of k * (T[h-1+k] - T[h-1-k])``, and ``V0`` the same over ``L``,
- luma (RV40's rounding): ``H = (H0 + (H0 >> 2)) >> 4``, ``V = (V0 + (V0 >> 2)) >> 4``, ``a = 16 * (L[15] + T[15] + 1) - 7 * (V + H)``,
- chroma (H.264's 8x8 rounding): ``H = (17*H0 + 16) >> 5``, ``V = (17*V0 + 16) >> 5``, ``a = 16 * (L[7] + T[7] + 1) - 3 * (V + H)``.

The shifts are arithmetic, rounding toward minus infinity, and ``clip`` limits to 0 to 255.

Chroma of intra 4x4 MBs
~~~~~~~~~~~~~~~~~~~~~~~

FFmpeg's RV40 decoder predicts the chroma of an intra 4x4 MB block by block with the 4x4 modes of luma blocks 0, 2, 8 and 10, and the chroma of an intra 16x16 MB with the luma mode, plane replaced by DC. The syntax stream carries ``chroma_mode`` instead, and the context has no above-right chroma pixels, which the 4x4 modes would need. This block therefore predicts chroma as described above for both intra types. The entropy unit matches FFmpeg for intra 16x16 MBs if it sends ``chroma_mode`` equal to the luma mode with plane replaced by DC. It cannot match it for intra 4x4 MBs.

Reconstruction
--------------

Each pixel is ``clip(prediction + residual)``, with the residual as a signed 9-bit value. The bottom row of each luma block of an intra 4x4 MB replaces the stored above row at its columns, and its right column is the left edge of the next block in the row. The bottom-row registers are loaded from ``ctx_above_luma`` (or with 128 when the above MB is missing) at ``intra_start``.

Plane pixels come from registers that are loaded with the block's clipped plane values when its edges are loaded, so they stay off the loop's path. ``intra_whole`` computes the per-component parameters with one adder chain instead of a tree. In 16 cycles it picks the pixel pairs of the above and then the left edge, adding each pair one cycle later into the gradient and the edge sum. It then scales the gradients and forms the DC value, weighs the gradients for the origin, and sets the plane origin, a cycle each.

Verification
------------

``model/gen_unit_intra.py`` draws MBs at every position of a 3x3 MB picture, so that every combination of the four availability flags occurs, with random content (noise, ramps and flat areas), random 4x4 modes including 9 to 15, random whole-block modes, intra 16x16 and 4x4 types with some of types 6 and 7, and residuals that are zero, small, wide or at the extremes. Missing context is filled with random pixels to show that the unit ignores them. It writes ``tests/cases/unit_intra/vectors.hex``.

``tb/unit/intra_predictor_tb.sv`` drives the context and residual stream as ``reconstruct`` does, with ``ires_valid`` possibly high in the cycle of ``intra_start``, and with four settings of gaps on ``ires_valid`` and back-pressure on ``irec_ready`` (none, ready one cycle in four, 50% on both, random). It compares every block number and pixel with the model and ends with ``PASS`` or ``FAIL``.

You run it from the repository's top with the PDK's cell models, ``rtl/rv40_pkg.sv``, ``rtl/clock_gate.sv``, ``rtl/intra_luma4x4.sv``, ``rtl/intra_whole.sv``, ``rtl/intra_predictor.sv`` and the testbench, top ``intra_predictor_tb``. It drives the inputs on the falling clock edge, so that it gives the same result in an event-driven simulator and in Verilator. ``+vectors=PATH`` selects another vector file.

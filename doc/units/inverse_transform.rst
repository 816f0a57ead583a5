Inverse transform
=================

``inverse_transform`` turns the quantized levels of one MB into 24 residual blocks. In each reconstruction step it reads the coefficient bank ``rec_coef_bank``, dequantizes every coded block, applies the RV40 4x4 integer transform and hands the blocks to ``reconstruct`` in the order 0 to 23, one 4x4 block of 9-bit values per handshake. For an intra 16x16 MB it first transforms the luma DC block (24) and puts its 16 results into coefficient (0, 0) of luma blocks 0 to 15. There is no chroma DC transform. The arithmetic is that of FFmpeg's RV30/40 decoder (its block decoding, which chooses a quantizer for each coefficient position, and its dequantization tables) and of its DSP functions (the transform with rounding that is added to the prediction, and the transform without rounding that is used for the DC block). The reference model is ``model/transform.py``.

Operation
---------

At ``step_start`` with ``rec_active`` high the unit takes ``mb_type``, ``qp``, ``cbp`` and ``dc_coded`` from ``rec_record`` and works through a list of block slots: block 24 first for an intra 16x16 MB, then blocks 0 to 23. Each slot lasts 8 cycles. A coded block reads its eight words ``8b`` to ``8b+7`` in that time, one a cycle. An uncoded block reads nothing and goes through the same pipeline with zero levels, so every slot leaves the pipeline in order and the pipeline has a fixed schedule. A block is coded when the MB type is 0 to 4 and its ``cbp`` bit is set, and block 24 when the MB is intra 16x16 and ``dc_coded`` is set. Skip MBs, and the types 6 and 7 that the syntax input never passes on, give 24 zero blocks.

The residual is ready 24 cycles after its slot started. The output buffer holds four blocks, and a slot for blocks 0 to 23 starts only while fewer than four blocks are issued and not yet taken, so the pipeline never has to stop. ``res_valid`` is high while the buffer holds a complete block, ``res_block`` counts the blocks taken in this step, and ``res_data`` comes from the buffer through a four-way select.

The unit ignores ``res_ready`` and the bank outside an active step. A new ``step_start`` clears the slot list, the pipeline and the buffer.

Dequantization
--------------

A level ``L`` (signed 16-bit) at a position with scale ``S`` becomes

``D = sat16((L*S + 8) >> 4)``

where ``>>`` is an arithmetic shift and ``sat16`` saturates to -32,768 to 32,767. FFmpeg keeps ``D`` in a 16-bit variable without saturation, so the two agree wherever FFmpeg's value fits 16 bits, which holds for every level that an RV40 encoder produces. The saturation is there so that no level, however large, can overflow a later stage.

The scale depends on the block and the position, with ``QS`` the scale table, ``CA``, ``CD`` and ``LD`` the mappings below and ``qp`` the MB's quantizer:

=====================  ====================================  =========================
block                  positions                             scale
=====================  ====================================  =========================
luma 0 to 15           every position                        ``QS[qp]``
luma, intra 16x16      (0, 0) is replaced by the DC result   ``QS[qp]`` elsewhere
chroma 16 to 23        (0, 0)                                ``QS[CD[qp]]``
chroma 16 to 23        every other position                  ``QS[CA[qp]]``
DC block 24            (0, 0), (0, 1) and (1, 0)             ``QS[LD[qp]]``
DC block 24            every other position                  ``QS[qp]``
=====================  ====================================  =========================

Positions are (row, column) in raster order, so (0, 1) is coefficient 1 and (1, 0) is coefficient 4. ``LD`` is FFmpeg's luma DC mapping for intra MBs. The mapping for inter MBs with a separate DC block is not needed, since only intra 16x16 MBs have a DC block here.

======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
qp      0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
QS      60    67    76    85    96    108   121   136   152   171   192   216   242   272   305   341
CA      0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
CD      0     0     0     1     2     3     4     5     6     7     8     9     10    11    12    13
LD      0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
qp      16    17    18    19    20    21    22    23    24    25    26    27    28    29    30    31
======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
QS      383   432   481   544   606   683   767   854   963   1074  1212  1392  1566  1708  1978  2211
CA      16    17    17    18    19    20    20    21    22    22    23    23    24    24    25    25
CD      14    15    15    16    17    18    18    19    20    20    21    21    22    22    23    23
LD      16    17    17    18    18    18    19    19    19    20    20    20    22    22    22    22
======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

Transform
---------

Both transforms use the same one-dimensional butterfly on four inputs ``x0`` to ``x3``:

::

   z0 = 13*(x0 + x2)      z2 =  7*x1 - 17*x3      y0 = z0 + z3      y2 = z1 - z2
   z1 = 13*(x0 - x2)      z3 = 17*x1 +  7*x3      y1 = z1 + z2      y3 = z0 - z3

It is applied to the four rows of the dequantized block and then to the four columns of the result, with no rounding between the passes. Because both passes are exact, the order of the passes does not change the result, and the unit may take the rows first where FFmpeg takes the columns first. With ``Y`` the exact two-pass result at pixel (r, c), the two variants end as follows:

==================  ==================================  ==========================
variant             result                              used for
==================  ==================================  ==========================
with rounding       ``clamp((Y + 512) >> 10)``          blocks 0 to 23
without rounding    ``sat16((3*Y) >> 11)``              DC block 24
==================  ==================================  ==========================

``clamp`` limits the residual to -256 to 255. That changes no reconstructed pixel, since the prediction lies in 0 to 255 and the sum is clipped to that range. ``sat16`` saturates the DC results to 16 bits for the same reason as in the dequantization. FFmpeg stores them in 16 bits without saturation.

DC result ``(r, c)`` of block 24 becomes coefficient (0, 0) of luma block ``4r + c``. The luma blocks of an intra 16x16 MB therefore carry a residual even where their ``cbp`` bit is 0: such a block is transformed with the DC result alone, which gives the same values as FFmpeg's DC-only addition ``(169*DC + 512) >> 10``. A coded luma block of an intra 16x16 MB has its own (0, 0) level ignored. If ``dc_coded`` is 0, every DC result is 0.

Integer widths
--------------

The widths are chosen so that no stage can overflow for any 16-bit level.

===========================  ===========  ================================================
value                        bits         bound
===========================  ===========  ================================================
level ``L``                  16 signed    input
scale ``S``                  12           at most 2,211
``L*S + 8``                  29 signed    about 7.2 x 10^7
dequantized ``D``            16 signed    saturated
first pass ``y``             22 signed    at most 50 x 32,768 = 1,638,400
second pass ``z``            27 signed    at most 13 x 2 x 1,638,400
second pass ``Y``            28 signed    at most 50 x 1,638,400 = 81,920,000
``3*Y``                      30 signed    DC block only
residual                     9 signed     clamped
DC result                    16 signed    saturated
===========================  ===========  ================================================

Pipeline and timing
-------------------

The multiplication by ``S`` is split into the products of the level with the low and the high six bits of ``S``, each registered, and summed in the next cycle. The constant factors 13, 7, 17 and 3 are shifts and adds. One butterfly serves both passes: a block row reaches it every other cycle (after its second word) and a column of the previous block in the cycles between, which is why slots start on even cycles only. The first-pass results go to a 4x4 register array that is written as rows by one block and as columns by the next, so a block's second pass can read its columns while the next block's rows arrive.

=========================  =============================================
cycle after slot start     stage
=========================  =============================================
0 to 7                     word ``k`` addressed in cycle ``k``
2 + k                      read data of word ``k`` in its register
3 + k                      two partial products a lane
4 + k                      dequantized pair of word ``k``
5, 7, 9, 11                rows 0 to 3 enter the butterfly
14, 16, 18, 20             columns 0 to 3 enter the butterfly
17, 19, 21, 23             residual columns 0 to 3 in the output buffer
=========================  =============================================

For an MB that is not intra 16x16 the first slot starts two cycles after ``step_start`` and the last block is ready about 210 cycles after it. An intra 16x16 MB adds the DC slot and waits until the DC results are in (24 cycles after the DC slot started) before block 0 starts, so its last block is ready about 235 cycles after ``step_start``. Both are well inside the 760 cycles of a step, and the blocks come one every 8 cycles while ``reconstruct`` keeps up.

A synthesis of the unit alone, with the project's synthesis script and this module as the top, at the slow corner (1.08 V, 125 C) gives about 9,200 cells, 1,782 of them registers, and meets the 7.5 ns clock with about 0.05 ns to spare by the synthesis step's own wire estimate. The output buffer, the first-pass array and the DC results are more than half of the registers. The latest path runs from the pipeline tag through the butterfly's input select and first half. These figures are estimates from a unit run, before layout.

Clock gates (release 1.2)
-------------------------

The pipeline's data registers are clocked only when a word of a slot enters their stage: the read-data capture of the bank that was read (coded words only), the lane scale, the products and the dequantized words with the held half row, each by its stage's tag valid bit. The butterfly register loads only for a row or a column, the column results only for a column, and each of the 16 elements of the first-pass array only when its row (even blocks) or column (odd blocks) lands. ``dc_value`` loads when a slot issues. The tags, the valid bits and the scales of the MB, which are read in every cycle, stay on the free clock. The specification's clock gates for power list each gate with its enable. The lane scale loads for uncoded words too, because a zero level times an unloaded scale is unknown in the four-state simulator.

Verification
------------

The unit testbench ``tb/unit/syntax_transform_tb.sv`` runs it behind ``syntax_input`` on two coefficient banks, as described in the syntax input document (:doc:`syntax_input`), and compares every residual block with ``model/transform.py``. You run it with ``make unit-syntax_transform``.

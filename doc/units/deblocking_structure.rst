Deblocking filter structure
===========================

``deblocking_filter`` runs one pass a step in the order that the deblocking filter document gives, on block registers that hold three 4x4 block rows of the plane being filtered. The edge filter takes one segment at a time, so every segment sees the pixels that the segment before it wrote.

Registers
---------

The filter keeps its pixels in 4x4 blocks of 128 bits. Row registers hold four blocks side by side. For luma the four blocks are block columns 0 to 3. For chroma blocks 0 and 1 are Cb and blocks 2 and 3 are Cr, so both planes are filtered in one walk over the row.

==============  ======  ===========================================================================
register        blocks  content
==============  ======  ===========================================================================
row A           4       the block row above the current one (MB row ``y-1`` in the own iterations)
row C           4       the current block row
row B           4       the block row below, and the landing place of every word read
left luma       4       columns 12 to 15 of the left MB, block rows -1 (the MB above left) to 2
left Cb, Cr     2 each  columns 4 to 7 of the left MB, block rows -1 and 0
==============  ======  ===========================================================================

The left luma registers form a queue. Its head is block row -1 at the start of a pass. Each time a block row of the tile has been sent, the head is dropped and block column 3 of the row that was sent is appended, so at the end of the pass the queue holds the new left columns. Block row 3 of the left MB is never kept, because no pass needs it: the next pass leaves block row 3 to its deferred iteration in MB row ``y+1``, which takes the MB above left from the line buffers.

Rows A, B and C rotate left by one block after every block column of an iteration. The segment of block column ``i`` therefore always finds its blocks at fixed places: the current block in block 0 of row C, its left neighbor in block 3 of row C or in the left registers, the block below in block 0 of row B and the block above in block 0 of row A. After four rotations the rows are back in order.

Edge filter
-----------

``deblock_edge_filter`` takes the two blocks of a segment as four lines of eight pixels, transposed for a horizontal edge, and returns them filtered nine cycles later. The table lists what each cycle computes. Lines 0 and 1 go through two lanes one cycle ahead of lines 2 and 3.

=====  ============================================================================
cycle  work
=====  ============================================================================
0      capture the lines and the parameters
1      sums over the four lines, base of the strong ``p0`` and ``q0`` sums
2      decision (``fp``, ``fq``, strong or weak, ``lims`` and the weak limits)
2, 3   alpha and beta tests, strong ``p0`` and ``q0`` sums
3, 4   weak step and delta, strong ``p0`` and ``q0`` limited
4, 5   weak side steps, strong ``p1`` and ``q1`` sums
5, 6   weak ``p0``, ``q0`` and side corrections, strong ``p1`` and ``q1`` limited
6, 7   strong ``p2`` and ``q2`` sums, final choice of every pixel into the lines
8      filtered lines returned
=====  ============================================================================

The alpha test ``(alpha*|t|) >> 7 <= m`` is made as ``|t| < T[m]`` with the limits of ``deblock_qp_table``, where ``T[m]`` is ``(m+1)*128/alpha`` rounded up and capped at 256. Each lane has one weighted-sum unit a side, which computes ``p0``, ``p1`` and ``p2`` of the strong filter in turn. The unit adds every term but the limited value of the cycle before into a base register one cycle early, so the cycle of a sum only adds 26 times that value (``p0`` for the ``p1`` sum, ``p1`` for the ``p2`` sum). The final values of each half are written back over its lines, and the filter returns the line registers, so the row registers never load a pixel straight from the filter's arithmetic.

``deblock_step_decoder`` chooses the segment of each step from the pass geometry and the records of the MBs involved, and gives its mode, clip limits, dither base and the parameters of its current MB's ``qp``.

Schedule of a pass
------------------

A pass runs the actions below in order. An action whose condition is false takes one cycle.

======  =============================================================================================================================  ======================================
action  work                                                                                                                           condition
======  =============================================================================================================================  ======================================
0       read luma rows 12 to 15 and the record of slot ``x`` into row B                                                                MB above exists
1       copy row B to row C
2       read luma block row 0 of the MB buffer into row B                                                                              normal pass
3       luma deferred iteration of MB ``(x, y-1)``                                                                                     MB above exists
4       luma held-back segment of MB ``(x-1, y)``                                                                                      normal pass, ``x > 0``, ``y > 0``
5       copy row C to row A and row B to row C
6       read luma block row 1                                                                                                          normal pass
7       luma iteration 0 of MB ``(x, y)``                                                                                              normal pass
8, 9    send luma rows -4 to 3 of the tile from rows A and C
10-13   copy, read block row 2, iteration 1, send rows 4 to 7                                                                          normal pass for the read and iteration
14-17   copy, read block row 3, iteration 2, send rows 8 to 11                                                                         normal pass for the read and iteration
18      write luma block row 3 (row B) to slot ``x``                                                                                   normal pass
19-26   the same for chroma: rows 4 to 7 of slot ``x``, block row 0, deferred iteration, held-back segments, block row 1, iteration 0  as for luma
27, 28  send Cb and Cr rows -4 to 3
29      take the new chroma left columns from rows A and C
30, 31  write chroma block row 1 and the record word of MB ``(x, y)``                                                                  normal pass
32      wait until ``pixel_output`` has taken the last beat, raise ``dbk_done``
======  =============================================================================================================================  ======================================

An iteration walks four block columns of four steps (bottom, left in the normal mode, top, left in the strong mode) and a rotation. A step whose segment is not filtered takes one cycle and a filtered one takes nine. Tile positions outside the picture are sent as 0.

Cycles
------

The longest pass is a normal pass on an inter MB with every block coded, below an inter MB and right of an intra MB. It filters 51 segments: 33 luma and 9 in each chroma plane.

==================================================  ======
part                                                cycles
==================================================  ======
51 filtered segments, 9 cycles each                 459
48 steps without a segment                          48
24 rotations                                        24
six reads of 8 or 9 words, 4 cycles each to drain   97
three writes of 8, 8 and 1 words                    20
48 tile beats                                       48
copies, chroma update, start and end                7
**total, measured by the testbench**                **703**
==================================================  ======

The measured figure, from ``step_start`` to ``dbk_done`` with ``pix_tready`` always high, is printed by the unit testbench (``make unit-deblocking_filter``) as ``FIGURE dbk_pass_cycles``. It leaves 57 cycles of the stage's 760. Back-pressure on the pixel stream lengthens a pass only while a tile beat waits.

Memory traffic
--------------

Every read address and data bit passes through a register, and every read data bit is captured in a register straight from the macro (both MB buffers and all six line banks). One word moves a cycle.

==================  =======================  ===========================
memory              reads a normal pass      writes a normal pass
==================  =======================  ===========================
MB buffer           48 (the whole MB)        none
line banks 0 to 3   8 luma, 4 Cb             8 luma, 4 Cb
line banks 4, 5     1 record, 4 Cr           1 record, 4 Cr
==================  =======================  ===========================

The filter never writes the MB buffer, because every filtered pixel leaves through the tile, the left registers or the line buffers. The write data of all six line banks is one 64-bit register, since only one bank is written in a cycle. A pass reads slot ``x`` before it writes it, and the luma and chroma words of a slot lie at different addresses, so the luma write of action 18 cannot meet the chroma read of action 19.

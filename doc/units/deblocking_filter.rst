Deblocking filter
=================

``deblocking_filter`` applies the RV40 loop filter to each MB once the reconstruction stage has written it to an MB buffer, and hands the pixels that no later filtering changes to ``pixel_output`` as one 48-beat tile a pass. It works on the MB in the buffer ``dbk_mb_buffer``, on the bottom four rows and the records of the MB row above in the line buffers, and on the right columns of its left neighbor, which it keeps in spare line-buffer words (see the deblocking filter structure document). The arithmetic, the choice of edges and the order in which edges are filtered are those of FFmpeg's RV40 decoder (its loop filter and the RV40 loop-filter functions of its DSP code), so the output is bit-exact with that decoder for the MB types that this block accepts. The reference model is ``model/deblock.py``.

The one intended difference is the edge strength. FFmpeg also filters an edge between two 8x8 quadrants whose motion vectors differ by more than three quarter pixels. This block takes the strength from the MB types and the coded-block bits only, so the motion-vector term is left out, and the model follows the block.

Terms
-----

The filter works on edge segments. A segment is one side of a 4x4 block, four pixels long, and it is filtered as four lines across the edge. On each line the pixels are named ``p3 p2 p1 p0 | q0 q1 q2 q3``, where ``p0`` and ``q0`` touch the edge, the ``p`` side is above (horizontal edge) or left (vertical edge), and ``q`` lies below or right. Line ``k`` (0 to 3) counts from the left end of a horizontal segment or from the top of a vertical one.

Within an MB, luma block ``(j, i)`` is block number ``4j+i`` (block row ``j`` and block column ``i``, 0 to 3), and chroma block ``(j, i)`` of a plane is number ``2j+i`` within that plane (0 to 1 each). Each block has three segments that the filter can take:

- its bottom segment, between it and the block below (for ``j`` in the last block row, the top row of the MB below),
- its left segment, between it and the block on its left (for ``i = 0``, the right column of the left MB),
- its top segment, only for ``j = 0``, between it and the bottom row of the MB above.

The *current* MB of a segment is the MB whose block owns the segment. The current MB supplies the filter parameters. Its left neighbor, the MB above and the MB below are called *left*, *above* and *below*.

Parameters of an MB
-------------------

Every segment uses the parameters of its current MB, derived from that MB's ``qp``. The clip values of the neighbors also come from the current MB's ``qp``, looked up in the table for the neighbor's type.

=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
qp       0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
alpha    128  128  128  128  128  128  128  128  128  128  122  96   75   59   47   37
beta     0    0    0    0    0    0    0    0    3    3    3    4    4    4    6    6
clip0    0    0    0    0    0    0    0    0    0    0    0    1    1    1    1    1
clip1    0    0    0    0    0    0    0    0    0    1    1    1    1    1    1    1
=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
qp       16   17   18   19   20   21   22   23   24   25   26   27   28   29   30   31
=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
alpha    29   23   18   15   13   11   10   9    8    7    6    5    4    3    2    1
beta     6    7    8    8    9    9    10   10   11   11   12   13   14   15   16   17
clip0    1    1    1    1    1    2    2    2    2    3    3    3    3    4    5    5
clip1    1    2    2    2    2    3    3    3    4    4    5    5    5    7    8    9
=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

``clip0`` is used for an inter MB and ``clip1`` for an intra MB. Below ``qp`` 8 ``beta`` is 0, so no segment of such an MB changes. The decision threshold ``beta2`` is ``3*beta`` for chroma. For luma it is ``3*beta``, or ``4*beta`` when the picture has at most 99 MBs (``W*H <= 99``). FFmpeg raises the luma threshold when the picture's area in pixels is at most 176x144. The block knows the picture size in MBs only, so it compares ``256*W*H`` with 25,344. This differs from FFmpeg only for a picture whose width or height in pixels is not a multiple of 16, whose area is at most 25,344 pixels and whose size in whole MBs is more than 99 MBs.

Strong MBs and coded bits
-------------------------

An MB is *strong* if it is intra. (FFmpeg also counts an inter MB with a separate luma DC block as strong, a type that this block does not take.) The filter takes every ``mb_type`` other than 2 to 5 (forward, backward, bidirectional, skip) as intra, which covers the malformed types 6 and 7 that the block decodes as intra 16x16.

Block ``b`` of an MB is *coded* for the filter as follows:

==================  =========================================================
MB                  coded bit of block ``b`` (0 to 23)
==================  =========================================================
intra               1 for every block
skip                0 for every block
other inter         ``cbp`` bit ``b``
absent neighbor     0 (left of ``x = 0``, above ``y = 0``, below ``y = H-1``)
==================  =========================================================

Chroma block ``(j, i)`` of Cb is block ``16+2j+i`` and of Cr block ``20+2j+i``. Below, ``c(M, j, i)`` is the coded bit of block ``(j, i)`` of MB ``M`` in the plane being filtered, and ``clipM`` is the clip value of MB ``M`` at the current MB's ``qp`` (``clip1`` if ``M`` is strong, else ``clip0``). The last block row is ``n = 3`` for luma and ``n = 1`` for chroma.

Edges that are filtered
-----------------------

A segment is filtered in one of two modes. In the normal mode the filter can only take the weak filter. In the strong mode it takes the strong filter when the decision below allows, and otherwise the weak filter. ``lim_p`` and ``lim_q`` are the clip limits of the two sides. A product such as ``c * clip`` is the clip value where the bit is 1 and 0 where it is 0.

.. list-table::
   :header-rows: 1
   :widths: 14 40 18 14 14

   * - segment of block ``(j, i)``
     - filtered when
     - mode
     - ``lim_p``
     - ``lim_q``
   * - bottom, ``j < n``
     - ``c(cur,j,i)`` or ``c(cur,j+1,i)``
     - normal
     - ``c(cur,j,i) * clipcur``
     - ``c(cur,j+1,i) * clipcur``
   * - bottom, ``j = n``
     - below exists, neither cur nor below is strong, and ``c(cur,n,i)`` or ``c(below,0,i)``
     - normal
     - ``c(cur,n,i) * clipcur``
     - ``c(below,0,i) * clipcur``
   * - left, ``i > 0``
     - ``c(cur,j,i-1)`` or ``c(cur,j,i)``
     - normal
     - ``c(cur,j,i-1) * clipcur``
     - ``c(cur,j,i) * clipcur``
   * - left, ``i = 0``
     - left exists, and ``c(left,j,last)`` or ``c(cur,j,0)``
     - strong if cur or left is strong, else normal
     - ``c(left,j,last) * clipleft``
     - ``c(cur,j,0) * clipcur``
   * - top, ``j = 0``
     - above exists, cur or above is strong, and ``c(above,n,i)`` or ``c(cur,0,i)``
     - strong
     - ``c(above,n,i) * clipabove``
     - ``c(cur,0,i) * clipcur``

``last`` is the last block column (3 for luma, 1 for chroma). An MB's top edge between two MBs of which neither is strong is filtered as the bottom segments of the MB above, with that MB's parameters. Where either is strong, it is filtered as the top segments of the lower MB in the strong mode, and the MB above leaves it out.

The strong filter adds a dither value. It is ``DL[d+k]`` on the ``p`` side and ``DR[d+k]`` on the ``q`` side, where ``k`` is the line and ``d`` is ``4i`` for the top segment of luma block ``(0, i)``, ``4j`` for the left segment of luma block ``(j, 0)``, ``8i`` and ``8j`` for the same chroma segments.

===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
idx  0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
DL   64   80   32   96   48   80   64   48   80   64   80   48   96   32   80   64
DR   64   48   96   32   80   48   48   64   64   64   80   48   32   96   48   64
===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Filter arithmetic
-----------------

All values are integers, ``>>`` is an arithmetic shift (it rounds toward minus infinity), ``clip3(lo, hi, v)`` limits ``v`` to ``lo`` to ``hi``, and ``clip255`` limits to 0 to 255. Each segment first takes one decision from its four lines as they stand before the segment is filtered:

1. ``fp = |sum over k of (p1 - p0)| < 4*beta`` and ``fq = |sum over k of (q1 - q0)| < 4*beta``. If both are 0 the segment is left unchanged.
2. In the strong mode the strong filter is taken if ``fp``, ``fq``, ``|sum (p1 - p2)| < beta2`` and ``|sum (q1 - q2)| < beta2`` all hold. In the normal mode it is never taken.
3. ``lims = fp + fq + ((lim_p + lim_q) >> 1) + 1``.
4. With the strong filter, ``lims`` is its limit. Otherwise the weak filter runs with ``c0 = lims``, ``cp = lim_p`` and ``cq = lim_q`` if ``fp`` and ``fq`` are both 1, and with ``c0 = lims >> 1``, ``cp = lim_p >> 1`` and ``cq = lim_q >> 1`` if only one is 1.

The weak filter treats each line on its own, from the line's values before the segment:

- ``t = q0 - p0``. The line is left unchanged if ``t = 0`` or if ``(alpha*|t|) >> 7`` is above 2 (both ``fp`` and ``fq``) or above 3 (one of them).
- ``delta = clip3(-c0, c0, (4*t + e + 4) >> 3)``, where ``e = p1 - q1`` if both ``fp`` and ``fq`` are 1 and 0 otherwise.
- ``p0 = clip255(p0 + delta)`` and ``q0 = clip255(q0 - delta)``.
- If ``fp`` and ``|p1 - p2| <= beta``: ``p1 = clip255(p1 - clip3(-cp, cp, ((p1 - p0) + (p1 - p2) - delta) >> 1))``, with the old ``p0``.
- If ``fq`` and ``|q1 - q2| <= beta``: ``q1 = clip255(q1 - clip3(-cq, cq, ((q1 - q0) + (q1 - q2) + delta) >> 1))``, with the old ``q0``.

The strong filter treats each line on its own as well. The names in capitals are new values, the others are the line's values before the segment:

- ``t = q0 - p0`` and ``s = (alpha*|t|) >> 7``. The line is left unchanged if ``t = 0`` or ``s > 1``.
- ``P0 = (25*p2 + 26*p1 + 26*p0 + 26*q0 + 25*q1 + DL[d+k]) >> 7`` and ``Q0 = (25*p1 + 26*p0 + 26*q0 + 26*q1 + 25*q2 + DR[d+k]) >> 7``. If ``s = 1``, ``P0`` is limited to ``p0 - lims`` to ``p0 + lims`` and ``Q0`` to ``q0 - lims`` to ``q0 + lims``.
- ``P1 = (25*p3 + 26*p2 + 26*p1 + 26*P0 + 25*q0 + DL[d+k]) >> 7`` and ``Q1 = (25*p0 + 26*Q0 + 26*q1 + 26*q2 + 25*q3 + DR[d+k]) >> 7``. If ``s = 1``, ``P1`` is limited to ``p1 - lims`` to ``p1 + lims`` and ``Q1`` to ``q1 - lims`` to ``q1 + lims``.
- For luma only, ``P2 = (25*P0 + 26*P1 + 51*p2 + 26*p3 + 64) >> 7`` and ``Q2 = (25*Q0 + 26*Q1 + 51*q2 + 26*q3 + 64) >> 7``.

The results are already in 0 to 255. One segment reads at most ``p3`` to ``q3`` and writes at most ``p2`` to ``q2`` (luma, strong mode). In the normal mode it reads ``p2`` to ``q2`` and writes ``p1`` to ``q1``, and so does a chroma segment in either mode.

RV40 order
----------

The order matters, because segments that cross at a block corner share pixels. RV40 filters a picture MB row by MB row from the top, each row MB by MB from the left. Within an MB it does all of luma, then Cb, then Cr. Within a plane it runs one iteration for each block row ``j`` from the top, and within an iteration, for each block column ``i`` from the left, it takes these steps:

1. the bottom segment of block ``(j, i)``,
2. the left segment of block ``(j, i)``, if it is filtered in the normal mode,
3. the top segment of block ``(0, i)``, in iteration ``j = 0`` only,
4. the left segment of block ``(j, 0)``, if it is filtered in the strong mode (``i = 0`` only).

``model.deblock.deblock_picture`` runs this order on a whole picture.

Pass order of the block
-----------------------

The block runs pass ``(x, y)`` right after MB ``(x, y)`` is reconstructed, before MB ``(x, y+1)`` exists. The last iteration of every plane (luma ``j = 3``, chroma ``j = 1``, with the MB's bottom boundary) is therefore deferred to pass ``(x, y+1)``, and rows 12 to 15 of luma and 4 to 7 of chroma go to the line buffers as they stand at the end of pass ``(x, y)``. This alone reverses RV40's order at MB corners. Take an intra picture with MBs A ``(x, y-1)`` and B ``(x+1, y-1)`` above C ``(x, y)`` and D ``(x+1, y)``. RV40 filters B's left segments in rows 12 to 15 (the A|B edge) before C's top segment under block column 3, and both use A's pixels in rows 12 to 15 and columns 12 to 15. The deferral would put C's segment first.

To keep RV40's order, MB ``(x, y)`` holds back the top segment of its last block column (luma ``i = 3``, chroma ``i = 1``) when ``y > 0`` and ``x < W-1``. A pass then runs these steps in each plane:

============  ====================================================================================================
step          work
============  ====================================================================================================
deferred      the last iteration of MB ``(x, y-1)``, if ``y > 0``, with ``(x-1, y-1)`` as its left and ``(x, y)`` as its below
held back     the held-back top segment of MB ``(x-1, y)``, if ``x > 0`` and ``y > 0``
own           the iterations of MB ``(x, y)`` except the last, in RV40's order, without the top segment that it holds back
============  ====================================================================================================

Within a pass the block interleaves these steps, and the planes, as the pass schedule of the deblocking filter structure document gives. That schedule moves only segments that share no pixel past each other, so every two segments that do keep the order of this table.

A right flush pass ``(W, y)`` and the corner pass filter nothing. A bottom flush pass ``(x, H)`` runs only the deferred step for MB ``(x, H-1)``, whose bottom segments are not filtered because no MB lies below. The held-back step of a pass takes the parameters of MB ``(x-1, y)`` and the record of ``(x-1, y-1)`` as its above.

This order performs exactly RV40's segments in a different sequence, and every two segments that share a pixel (one writes a pixel that the other reads or writes) keep RV40's relative order, so the result is bit-exact for any pixels and records. The pairs that change order and do share pixels are these, and the held-back step restores each of them:

- The deferred iteration of ``(x+1, y-1)`` moves after the own iterations of ``(x, y)``. Its left segments in block row 3 read columns ``16x+12`` to ``16x+19`` of rows ``16y-4`` to ``16y-1``, which only the top segment of ``(x, y)`` under block column 3 also uses (it reads rows ``16y-4`` to ``16y+3`` of columns ``16x+12`` to ``16x+15``). Holding that segment back to the pass of ``(x+1, y)`` puts it after the deferred iteration, as in RV40, and still ahead of ``(x+1, y)``'s own left segments, which read its pixels in rows ``16y`` to ``16y+2``.
- The held-back segment moves after block rows 1 and 2 of its own MB. Those touch rows ``16y+4`` and below, and the held-back segment touches rows up to ``16y+3``, so they share nothing. Within iteration 0 the bottom segment and the left segment of block ``(0, 3)``, which come before the top segment in RV40, stay in front of it, because they remain in the own step of pass ``(x, y)``.
- The chroma case is the same with columns ``8x+4`` to ``8x+7`` and rows ``8y-4`` to ``8y+3``. The own step of an MB has only chroma iteration 0, so nothing of its own follows the held-back chroma segment.

Every other pair that the deferral reorders (a deferred iteration against the own iterations of the MBs to the right of it in its row, or to the left of the MB below) shares no pixel, apart from the same corner seen from the other side. The footprint check below confirms this for every segment that any records can filter.

``model.deblock.deblock_picture_hardware_order`` runs this pass order, and ``model/check_deblock_order.py`` compares it with RV40's order (see below).

Output tiles
------------

Pass ``(x, y)`` sends tile ``(x, y)`` of the interface, luma rows ``16y-4`` to ``16y+11`` and columns ``16x-4`` to ``16x+11``, and chroma rows ``8y-4`` to ``8y+3`` and columns ``8x-4`` to ``8x+3``. At the end of the pass every pixel of the tile is final, for normal, flush and corner passes alike. The writes that remain after pass ``(x, y)`` reach at most as follows:

==================================================  ====================================================
later work                                          nearest pixel written (luma, chroma)
==================================================  ====================================================
held-back top segment of ``(x, y)``                 column ``16x+12``, ``8x+4``
deferred iterations from ``(x+1, y-1)`` on          column ``16x+13``, ``8x+6``
own iterations from ``(x+1, y)`` on                 column ``16x+13``, ``8x+6``
deferred iteration of ``(x', y)``, any ``x'``       row ``16y+12``, ``8y+4``
top segments of MB row ``y+1``                      row ``16y+13``, ``8y+6``
==================================================  ====================================================

Every one of them lies outside the tile, so a luma pixel at row ``r`` and column ``c`` is final at the end of pass ``((c+4)/16, (r+4)/16)`` (integer division), and a chroma pixel at the end of pass ``((c+4)/8, (r+4)/8)``. The right flush tiles ``(W, y)`` and the bottom and corner tiles become final in the last normal pass that writes them, so the flush passes only send. ``model.deblock.output_tiles`` gives the beats of a finished picture.

The pixels of a tile come from four places, and the table shows what the filter must keep between passes:

===============================================  ==========================================================================
tile area                                        where pass ``(x, y)`` takes it from
===============================================  ==========================================================================
rows ``16y-4`` to ``16y-1``, cols ``16x`` on     line buffers, MB ``(x, y-1)`` rows 12 to 15, filtered in this pass
rows ``16y-4`` to ``16y-1``, cols ``16x-4`` on   left columns, MB ``(x-1, y-1)`` rows 12 to 15 columns 12 to 15, kept from pass ``(x-1, y)``
rows ``16y`` to ``16y+11``, cols ``16x`` on      MB buffer of ``(x, y)``
rows ``16y`` to ``16y+11``, cols ``16x-4`` on    left columns, MB ``(x-1, y)`` rows 0 to 11 columns 12 to 15, kept from pass ``(x-1, y)``
===============================================  ==========================================================================

For chroma, read rows ``8y-4``, ``8y`` and ``8y+3`` for ``16y-4``, ``16y`` and ``16y+11``, columns ``8x-4`` and ``8x`` for ``16x-4`` and ``16x``, and MB rows 4 to 7, MB rows 0 to 3 and MB columns 4 to 7 for rows 12 to 15, rows 0 to 11 and columns 12 to 15. The corner of MB ``(x-1, y-1)`` must come from the left columns for two reasons. Pass ``(x-1, y)`` has overwritten its line-buffer words with MB ``(x-1, y)``'s rows, and the deferred step of that pass has changed it since it was stored. The line-buffer copy of MB ``(x, y-1)`` is exact, because nothing changes an MB's rows 12 to 15 between the end of its own pass and the deferred step of the pass below it. In its tile phase pass ``(x, y)`` writes the left columns of rows ``16y-4`` to ``16y+11`` of columns ``16x+12`` to ``16x+15`` (and rows ``8y-4`` to ``8y+3`` of columns ``8x+4`` to ``8x+7`` of each chroma plane) for the next pass, 16 rows of four luma pixels and 8 rows of four pixels a chroma plane, into the set of left-column words that the next pass reads. Every segment of a pass lies within luma rows ``16y-4`` to ``16y+15`` and columns ``16x-4`` to ``16x+15`` (chroma ``8y-4`` to ``8y+7`` and ``8x-4`` to ``8x+7``).

Line buffers and records
------------------------

Pass ``(x, y)`` writes MB ``(x, y)``'s rows 12 to 15 of luma and 4 to 7 of Cb and Cr to the line buffers as they stand at its end, at the addresses of the map in the specification, and reads those of MB ``(x, y-1)`` for its deferred step. It also writes the record word of MB ``(x, y)`` after it has read that of ``(x, y-1)``, at word ``160+x`` of ``u_line_bank4`` for ``x < 40`` and word ``160+x-40`` of ``u_line_bank5`` otherwise.

==========  ==============================================================================
bits        record word field
==========  ==============================================================================
2:0         ``mb_type`` of the MB's record
7:3         ``qp``
11:8        coded bits of luma blocks 12 to 15 (bit ``8+i`` for block ``(3, i)``)
13:12       coded bits of Cb blocks 18 and 19
15:14       coded bits of Cr blocks 22 and 23
63:16       0
==========  ==============================================================================

The coded bits are those of the filter (all 1 for an intra MB, all 0 for a skip MB). These are all the fields of the MB above that the deferred and top segments need. The deferred step also needs the above MB's left neighbor ``(x-1, y-1)``, and the held-back step needs ``(x-1, y-1)`` and ``(x-1, y)``, so the filter keeps the previous pass's above record and current record in registers.

Reference model and tests
-------------------------

==================================================  ===================================================================
function in ``model.deblock``                       result
==================================================  ===================================================================
``deblock_picture(picture, records, W, H)``         filtered picture in RV40's order
``deblock_picture_hardware_order(...)``             filtered picture in the block's pass order
``output_tiles(picture, W, H)``                     list of ``(data, last, user)`` beats of the pixel stream
``block_model_tiles(picture, records, W, H)``       the same beats from a pass-by-pass model that holds only the storage above
==================================================  ===================================================================

``picture`` is a dict with keys ``Y`` (``16H`` rows of ``16W`` ints), ``Cb`` and ``Cr`` (``8H`` rows of ``8W``). ``records`` holds ``W*H`` dicts in raster order with the keys ``mb_type``, ``qp`` and ``cbp``.

Run the order check and the unit vectors from the repository's top folder::

    python3 model/check_deblock_order.py
    python3 model/gen_unit_deblock.py

The check has two parts. The first lists, for every picture size up to 5x4 MBs and for 8x6, 1x8 and 8x1, every segment that any records could filter, each in its widest mode, and confirms that every two of them that share a written pixel run in the same relative order in both orders. Because the pass order does not depend on the records, this holds for any pixels and records at those sizes. The second compares the two orders bit for bit on random pictures and MB mixes (stacked MBs with differing QPs in every pairing of types, intra pictures from 2x2 MBs, and pictures one MB wide or high), and compares every tile at the end of its pass with the same tile of the final picture. It also runs ``block_model_tiles``, in which each pass sees only its window filled from the MB buffer, the line buffers and the left columns, and compares its beats with those of the final picture. ``--without-hold-back`` runs both parts on the deferral alone, which fails. ``model/check_lane.py`` runs the block's own pass schedule through a cycle model of its window slots, lane and hazard rules (``model/deblock_lane.py``) and compares the pictures with RV40's order (see the deblocking filter structure document). The unit vectors of ``deblocking_filter`` are in ``tests/cases/unit_deblock/``, whose README gives the file format, and ``make unit-deblocking_filter`` runs the unit testbench ``tb/unit/deblocking_filter_tb.sv`` on them.

Clock gates (release 1.2)
-------------------------

The read tags of the MB and line channels after their first stage load only when a valid read moves into them; every use of a tag field is qualified by its stage's valid bit, and the choice between the channels for a landing transfer now tests the line tag's valid bit as well as its ``transfer`` field. The unused ``source_half_unused`` field of the read tag is gone. A write buffer's segment and a slot's kind, segment and tile row load in the free cycles of their parity up to the start or the opening that uses them, a wider enable than the start or opening itself, whose hazard check and step decode are too deep for a gate's enable; the values loaded before that cycle are not read. Every stage of the lane (sum stage, totals, decision, line 0 and stages 1 to 4) is clocked only when a line enters it. The write data and mask registers of the MB and line ports keep their multiplexer enables in this release, because their load conditions come from the write-back's selection.

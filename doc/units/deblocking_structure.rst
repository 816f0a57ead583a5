Deblocking filter structure
===========================

``deblocking_filter`` runs one pass a step, in the order that the deblocking filter document gives, on pixels that stay in memory. The MB buffer of the pass holds the MB's own pixels, the line banks hold the bottom rows of the MB row above and the left neighbor's right columns, and every segment is read from memory, filtered and written back in place. The filter holds only the pixels of the segments in flight: two window slots of one segment each (512 bits together), one edge-filter lane, and two write buffers of the lines that the lane returns. This structure replaced the block registers of release 1.0, which held three block rows and the left columns of a plane in 2,560 bits of registers (see Cell count in the specification).

A pass has five phases:

========  =====================================================================================================
phase     work
========  =====================================================================================================
record    read the record word of the MB above (one line-bank read), when the pass has a deferred iteration
filter    walk the 62 steps of the pass schedule, and filter every step whose segment is enabled
tile      read the 48 beats of the pass's tile from memory, and write the left columns for the next pass
store     normal passes: copy the MB's rows 12 to 15 (luma) and 4 to 7 (chroma) to the line banks, write its record
finish    wait until the pixel output has taken the last beat, raise ``dbk_done``
========  =====================================================================================================

Memory map
----------

The MB buffer keeps the layout of the specification's MB buffer map, and the filter writes its filtered pixels back into it with the buffer's bit mask. The line banks keep release 1.0's map of the rows and records of the MB row above. The left neighbor's right columns now stand in spare line-bank words, one pixel row a word, with the four pixels in bytes 4 to 7 (the byte positions of columns 12 to 15 of a luma word and 4 to 7 of a chroma word) and bytes 0 to 3 unused.

====================  ======================  =====================  ===============================================
content               bank                    address                rows of the pass
====================  ======================  =====================  ===============================================
luma rows 12 to 15    0 to 3, by row          ``2x`` and ``2x+1``    -4 to -1 (the MB above), two words a row
Cb rows 4 to 7        0 to 3, by row          ``160+x``              -4 to -1
Cr rows 4 and 5       4                       ``x``, ``80+x``        -4, -3
Cr rows 6 and 7       5                       ``x``, ``80+x``        -2, -1
records               4 (x < 40), 5           ``160+x``, ``120+x``   the MB above
left columns          ``4 + n % 2``           ``200 + 16s + n/2``    word ``n`` of set ``s``, below
====================  ======================  =====================  ===============================================

Left-column word ``n`` holds luma row ``r`` at ``n = r+4`` (0 to 15), Cb row ``r`` at ``n = r+20`` (16 to 23) and Cr row ``r`` at ``n = r+28`` (24 to 31), where ``r`` is the row of the pass.

The left columns cover luma rows -4 to 11 and chroma rows -4 to 3 of the pass, which are every row that a segment or a tile beat of the next pass takes from the left MB. Rows -4 to -1 of them are the corner of MB ``(x-1, y-1)``. Pass ``(x, y)`` reads set ``x % 2`` and writes the next pass's columns into the other set during its tile phase, so the two never meet. At 80 MBs a row the banks hold 1,360 words of rows and records and 64 words of left columns, 1,424 of their 1,536 words. The held-back top segment of MB ``(x-1, y)`` lies in rows -4 to 3 of the left columns, so it needs no words of its own.

Window slots
------------

Each slot holds the four lines of one segment, eight pixels a line, in the order in which the lane takes them (``p3`` to ``q3``), together with its segment's parameters from the step decoder. Slots are opened in turn, one for each enabled step, and a slot is filled by reads of every memory word that its segment reads:

- A vertical edge's lines are rows of memory. Each row brings the half-word of the p block and the half-word of the q block, one word where both blocks share it (q block in an odd block column), and the halves land along the line.
- A horizontal edge's lines are columns of memory, so its memory rows land across the lines: the half-word of the segment's block column in row ``n`` gives pixel ``n`` of each of the four lines. This is the window's transposed write, and the lane then reads every segment by lines. A normal-mode horizontal segment reads rows ``p2`` to ``q2`` only, six words.

Reads of one slot go out in order, one a cycle. Where both slots wait for the same word, one read serves both. The lane reads the slot twice: the four lines in four cycles for the decision, and again four cycles later for the arithmetic. The slot is free after the second read of its last line, eight cycles after its segment started.

During the tile phase the slots hold tile groups instead: two luma rows (four beats) or four chroma rows (four beats) of the tile, each beat one line of the slot, so that the beats leave in order while the next group is read.

Lane
----

``deblock_edge_filter`` takes one line a cycle. The first pass over a segment's four lines sums ``p1-p0``, ``q1-q0``, ``p1-p2`` and ``q1-q2`` and decides the segment on its fourth line. The second pass runs each line through four stages: the alpha and beta tests, the weak step and the three strong sums, then the weak delta and the strong ``p0`` and ``q0``, then the weak ``p0``, ``q0`` and side steps and the strong ``p1`` and ``q1``, then the strong ``p2`` and ``q2`` and the choice of every pixel. Line ``k`` of a segment whose first pass starts in cycle ``t0`` is read a second time in cycle ``t0+4+k`` and returns in cycle ``t0+9+k``. Two segments can be in the lane at once, and the decision and parameters of each are kept by the parity of its slot.

Returned lines
--------------

A returned line goes to the write buffer of its segment's parity, four lines of ``p2`` to ``q2``, and into every open slot that holds one of its two blocks. A slot of the same orientation takes it along its line ``k``, a slot of the other orientation across its lines at position ``k``. Only the pixels that the segment can change are written (``p1`` to ``q1``, and ``p2`` and ``q2`` for a luma segment in the strong mode), and each pixel written so is marked, so that a read which lands later, with the word as memory held it before the write-back, leaves it alone. This is how the next window takes the lines that the lane returns wherever they overlap it.

Write-back
----------

A write buffer writes back only the pixels that its segment can change, each as a masked write:

- a horizontal segment writes one half-row for each changed row (four, or six for a luma segment in the strong mode), once its fourth line has returned;
- a vertical segment writes each row as soon as its line has returned, the p block's half-word and the q block's half-word, or one word with both halves where the two blocks share it.

The line banks take their bit mask from a register (``line_wmask``, one bit a pixel since release 1.3), loaded with the write data (``line_wdata``). Since release 1.3 each pair of banks that faces one channel (0 and 1, 2 and 3, 4 and 5) has its own write data and mask register, loaded behind its own clock gate only for a write to that pair, in the cycle that sets the bank's write enable, so that no write net runs from one channel to another round a strip (specification, Channels from wires). Two segments in flight can change different pixels of one word, as the left segment of block ``(3, 0)`` and the bottom segment of block ``(3, 1)`` of a deferred iteration do in word ``2x`` of banks 0 to 3, and each writes only its own pixels (design review R13). A buffer is free once its last write is done.

Hazards
-------

A segment starts only when the write buffer of its parity is free. So at most two segments are between their first line and their last write, and every earlier segment has written back all its pixels before the new one starts. The new segment is then checked against the other one, the segment still in the lane or in its write buffer. If that one writes a pixel that the new one reads, the new one waits:

- where both run along the same rows (vertical edges of one block row) or the same columns (horizontal edges of one block column), line ``k`` of the new segment needs only line ``k`` of the older one, so it starts 10 cycles after the older one started (its line 0 is patched by then);
- otherwise it starts 13 cycles after the older one started, when all four lines are patched.

A slot's fill reads must also not take a word before a write that will not patch the slot. When a slot opens, it notes each write buffer that has already returned lines, and each read whose pixels lie in such a buffer's write region waits until that buffer is free. Lines returned later patch the slot. The tile reads start only after every write buffer is free. Together these rules check a new segment against every segment in the lane and every write-back outstanding (design review R12). ``model/check_lane.py`` runs the model of these rules, and fails with the hazard check removed or with reads that do not wait.

Pass schedule
-------------

The step decoder walks 62 steps, and a step whose segment is not enabled costs one cycle of the slot opener, which runs ahead of the lane. The order keeps RV40's order for every two segments that share a pixel:

- Within an iteration the bottom segments come first, then the left and top segments in RV40's order. The bottom segment of block ``(j, i)`` touches columns ``4i`` to ``4i+3`` and the left and top segments of the other block columns stay at least one column away.
- The bottom segments of iteration ``j+1`` alternate with the left and top segments of iteration ``j``, which touch rows ``4j+3`` and above while the bottom segments touch ``4j+5`` and below. The deferred iteration's left segments and the held-back segment alternate with the own iteration 0's bottom segments in the same way.
- The last luma iteration's left segments alternate with the first chroma steps, and the Cb and Cr steps alternate, since different planes share no pixel.

===========  ====================================================================================================
steps        segments
===========  ====================================================================================================
0 to 3       luma bottom segments of the deferred iteration
4 to 12      deferred left segments alternating with iteration 0's bottom segments, then the held-back segment
13 to 25     iteration 0's left (normal), top and left (strong) segments alternating with iteration 1's bottom segments
26 to 33     iteration 1's left segments alternating with iteration 2's bottom segments
34 to 61     iteration 2's left segments alternating with the first Cb and Cr steps, then the rest of Cb and Cr alternating
===========  ====================================================================================================

Memory schedule
---------------

Every access is decided one cycle ahead in two channels: the MB buffer, and the six line banks together, which take one read or one write a cycle between them. Writes go first (a landed word copied to a line bank, then the write buffers, the older one first), then the slots' reads, the older slot first. So no cycle ever needs two accesses to one macro, and the line banks never see two in one cycle. The unit testbench counted the accesses of the longest pass (below):

======  ======================================  ======================================  ======================================
phase   MB buffer                               line banks 0 to 3                       line banks 4 and 5
======  ======================================  ======================================  ======================================
filter  204 reads, 160 writes in 583 cycles     52 reads, 44 writes                     72 reads, 58 writes
tile    32 reads                                12 reads                                36 reads, 32 writes (left columns)
store   16 reads                                12 writes                               5 writes
======  ======================================  ======================================  ======================================

Cycles
------

The stage has 760 cycles for a pass. The longest pass of the unit testbench is pass ``(1, 1)`` of the two-by-two intra picture: an intra MB below and right of intra MBs, whose own pass filters 51 segments (33 luma, 9 in each chroma plane), every luma iteration with its top or strong left segments and the held-back segment. Its phases measure as follows (``make unit-deblocking_filter``, with ``pix_tready`` always high):

==================================================================================  ======
part                                                                                cycles
==================================================================================  ======
record read                                                                         4
deferred left segments, iteration 0's bottom segments, held-back segment (9)        116
iteration 0's left and top segments with iteration 1's bottom segments (12)         143
iteration 1's left segments with iteration 2's bottom segments (8)                  91
iteration 2's left segments, then Cb and Cr alternating (22)                        233
tile: 12 groups, 80 reads, 48 beats                                                 100
store: 16 copies and the record                                                     21
finish                                                                              1
**total**                                                                           **709**
==================================================================================  ======

Each row runs from the first segment of its group to the first of the next, so the first row includes the slots' first fills. The deferred iteration's bottom segments are not filtered in this pass, because the MB is intra.

The filter phase (583 cycles) is paced by the slots. Each slot is held for its fill (one read a cycle and four cycles to land), its segment's two passes (eight cycles), so consecutive segments start about 10 cycles apart, and a dependent segment of the other orientation 13 cycles after the one before it. ``FIGURE dbk_pass_cycles`` is the largest pass over all 15 unit pictures, the directed ones with every block coded below and beside intra and inter MBs included, so 709 is a measured worst case, not a bound. The cycle model of ``model/deblock_lane.py`` gives up to 525 cycles for the filter phase on random pictures, because it fills a slot with up to one read a cycle on each channel instead of one read a cycle in order.

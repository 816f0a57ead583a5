Deblocking filter area
======================

These runs split release 1.0's deblocking filter by part, then synthesized the filter of the new structure (the deblocking filter structure document) three times. Every count is the size check's: the cells of the synthesized netlist without buffers and ties, from ``make synth`` (about 13 s), split by ``scripts/cells_by_part.py``. The script names each register by a pattern, and gives every logic cell the parts of the registers that it feeds, or "shared" where it feeds several.

Release 1.0
-----------

The synthesis of commit 30de78e gives the filter 22,902 cells (18,719 logic, 4,183 flip-flops):

=====================================================================  =======  ==========  ======
part                                                                   logic    registers   cells
=====================================================================  =======  ==========  ======
block registers (rows A, B, C, left columns) with their load and
rotation selects                                                       6,702    2,560       9,262
selects from the block registers into the lane's line registers        1,240    0           1,240
read capture registers of the eight macros                             20       512         532
edge filter lanes (line registers, two half-lanes, strong sums)        6,881    754         7,635
step decoder and segment parameters                                    270      62          332
control (actions, word lists, write word, beats, records)              2,131    295         2,426
shared between parts                                                   1,475    0           1,475
**total**                                                              18,719   4,183       22,902
=====================================================================  =======  ==========  ======

The selects into the lane are the logic that feeds only the lane's line registers and reads the block registers. The new structure removes the first two rows, 10,502 cells, and keeps a lane, the read capture registers and a control of its own.

Attempt 1: the new structure
----------------------------

The first synthesis of the new RTL (window slots, one lane, write buffers, left columns in the line banks) gives 21,856 cells (18,526 logic, 3,330 flip-flops), and the design 58,950. Its unit testbench passed every case. Its longest pass had first taken 814 cycles, and by this synthesis four schedule changes had brought it to 709: reads of skipped rows dropped, a segment's first line read in the cycle in which it starts, a slot no longer held for a write buffer that had been freed, and the chroma steps alternated with each other and with the last luma iteration, with tile beats sent line by line.

==================================  =======  ==========  ======
part                                logic    registers   cells
==================================  =======  ==========  ======
window slots (512 pixel bits)       5,719    576         6,295
lane                                6,252    751         7,003
read capture registers              20       512         532
write buffers                       16       384         400
memory port registers, read tags    143      252         395
control and shared                  6,376    855         7,231
**total**                           18,526   3,330       21,856
==================================  =======  ==========  ======

The slots cost 11 logic cells a bit. Each pixel chose among two landed words, each in line or position order from either half, and a returned line along or across the slot, and every choice was decoded for every pixel.

Attempt 2: one landed word and one returned half a slot
-------------------------------------------------------

A slot issues at most one read a cycle and shares a read only in a cycle in which it issues none, so it takes at most one landed word a cycle. Each slot now selects that word, its two halves for a line and its half for a position once, and the returned line's half that matches each of its blocks once, so that every pixel chooses among four buses. This gives 19,784 cells (16,443 logic, 3,341 flip-flops), and the design 57,005 with the other units unchanged. The slots fell to 4,117 cells.

Attempt 3: fewer write sources, and the arithmetic written out
--------------------------------------------------------------

Two changes were tried, each on its own:

- The pixel selects were rewritten from row and column terms, and the strong sums as 26 times a sum of five less its two outer terms. Synthesis already shared these terms: 19,824 and 19,926 cells.
- Returned lines were written into the slots along their lines only. A slot whose reads overlap a segment of the other orientation then waited for that segment's write-back. This saved about 800 cells (18,966), but the longest pass grew to 785 cycles, over the stage's 760, and three unit pictures failed on slot reads that had gone out before the older segment started. It was taken back.

The RTL keeps the first change of attempt 3, at 19,824 cells (16,478 logic, 3,346 flip-flops), 3,078 below release 1.0:

==================================  =======  ==========  ======
part                                logic    registers   cells
==================================  =======  ==========  ======
lane                                6,222    767         6,989
window slots                        3,603    576         4,179
memory port registers, read tags    2,354    564         2,918
slot and buffer control             1,302    362         1,664
read capture registers              20       512         532
write buffers                       16       384         400
control                             389      181         570
shared between parts                2,572    0           2,572
**total**                           16,478   3,346       19,824
==================================  =======  ==========  ======

Two later RTL changes that keep the structure bring the release figure to 19,890 cells (16,547 logic, 3,343 flip-flops; synthesis of commit 30faa9c): fixed part-selects for the write-back and fill words (commit 6c8191d, +72, which the mutation check's simulation of the synthesis reader needed) and the removal of four branches that no input reaches (commit 30faa9c, -6). The split above is that of attempt 3.

The filter misses 12,000 by 7,890 cells in release 1.1. The lane alone takes 6,989: it filters a full line each cycle, so its three strong sums a side (``p0``, then ``p1`` from ``p0``, then ``p2`` from both) each need their own adders, where release 1.0's half-lanes shared one sum a side over three cycles. A lane that shared them would take a strong line every third cycle, which the passes with many strong segments cannot afford at 709 cycles of 760. The window slots take 4,179 cells for 512 bits, because a pixel can be written by a landed word or by a returned line in either orientation. The figure stands in ``signoff/pending`` as ``filter_cells``.

Cycles
------

The unit testbench's longest pass is 709 cycles (``FIGURE dbk_pass_cycles``, against 703 in release 1.0), in pass ``(1, 1)`` of the two-by-two intra picture. The deblocking filter structure document derives it by phase. The top-level workload run measures 672 cycles an MB (684 in release 1.0), in the simulator and in the sign-off command's bench.

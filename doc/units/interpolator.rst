Interpolator and reference input
================================

``reference_input`` takes the reference windows from the fetch engine and writes them into the 512-word reference store (``u_ref_bank0`` and ``u_ref_bank1``). ``interpolator`` reads the windows of the MB in the reconstruction stage, filters them with RV40's quarter-pel six-tap luma filter and bilinear chroma filter, averages the two directions of a bidirectional MB, and writes the whole prediction into the MB buffer through ``reconstruct``. The arithmetic is that of FFmpeg's RV40 decoder (its quarter-pel luma and chroma motion-compensation functions, and the motion compensation of its RV30/40 common decoder), so the prediction is bit-exact with that decoder for the MB types that this block accepts. Bidirectional MBs are averaged with equal weights. The reference model is ``model/interp.py``.

The interpolator is sized by the parameter ``INTERP_LANES`` (4 to 8), the number of luma pixels that each of its two filter passes produces in a cycle. The top level sets it to 4.

Normal operation
----------------

The fetch engine sends each MB's windows as the interface document describes: for each direction that the MB uses, forward first, the four quadrants in raster order, and for each quadrant 26 words of luma window and 5 words each of Cb and Cr window, 36 words in all. The reference input writes the words into the store in stream order and records where each MB's windows end.

At the step start the interpolator looks at the MB's type. An intra MB (types 0 and 1, and the malformed types 6 and 7) has no windows, and ``interp_done`` rises two cycles after ``step_start``. For an inter MB the interpolator waits until the store holds all of the MB's windows, checks their length, and then reads one word a cycle without a pause. It predicts the MB quadrant by quadrant, and ``interp_done`` rises in the cycle after the last of the MB's 64 writes. The interpolator takes ``rec_active`` and ``rec_record`` in the cycle of ``step_start`` and uses the vectors of ``rec_record`` throughout the step, so the record must stay unchanged until the next ``step_start``.

=================  ===========  ==============  ============================
MB type            directions   window words    reads in this order
=================  ===========  ==============  ============================
2 forward, 5 skip  forward      144             F0 F1 F2 F3
3 backward         backward     144             B0 B1 B2 B3
4 bidirectional    both         288             F0 B0 F1 B1 F2 B2 F3 B3
=================  ===========  ==============  ============================

A bidirectional MB is read out of stream order, each forward quadrant followed by the backward quadrant at the same position. The forward prediction of one quadrant is kept in registers until the backward one is ready, so the interpolator needs no copy of the whole forward prediction and never reads the MB buffer.

Windows
-------

A quadrant ``q`` (``qx = q%2``, ``qy = q/2``) of MB ``(x, y)`` with vector ``(mvx, mvy)`` in quarter luma pixels has these windows:

=======  ====  ===========  ==============================================================
window   rows  words a row  top-left pixel in the reference picture (row, column)
=======  ====  ===========  ==============================================================
luma     13    2            ``16y + 8qy + (mvy >> 2) - 2``, ``16x + 8qx + (mvx >> 2) - 2``
Cb, Cr   5     1            ``8y + 4qy + (cy >> 2)``, ``8x + 4qx + (cx >> 2)``
=======  ====  ===========  ==============================================================

``>>`` is an arithmetic shift, so ``mvx >> 2`` rounds toward minus infinity. The chroma vector ``(cx, cy)`` is in quarter chroma pixels. It is the luma vector halved with truncation toward zero, as in C:

- ``cx = mvx / 2`` rounded toward zero, which equals ``(mvx + s) >> 1`` with ``s = 1`` for a negative ``mvx`` and 0 otherwise,
- so the chroma window column offset is ``(mvx + s) >> 3``, and the chroma fraction is ``fcx = cx & 3``, the bits 2 to 1 of ``mvx + s``.

For example ``mvx = -3`` gives ``cx = -1``, a column offset of -1 and ``fcx = 3``, where an arithmetic shift of ``mvx`` would have given ``cx = -2``. The same holds for ``cy``. Luma pixel ``(r, c)`` of the window is in word ``2r + c/8``, chroma pixel ``(r, c)`` in word ``26 + r`` (Cb) or ``31 + r`` (Cr), at pixel position ``c%8`` of the word. Only luma columns 0 to 12 and chroma columns 0 to 4 are used.

Luma filter
-----------

The luma fractions are ``fx = mvx & 3`` and ``fy = mvy & 3``. The prediction of the 8x8 quadrant is made in two passes, each clipped to 0 to 255. The horizontal pass filters the 13 window rows into 13 rows of 8 pixels. The vertical pass filters those columns into the 8x8 prediction. Output pixel ``j`` of a horizontal row uses window columns ``j`` to ``j+5``, and output row ``i`` of the vertical pass uses filtered rows ``i`` to ``i+5``. With the six inputs ``t0`` to ``t5``, each pass computes:

========  =====================================================  =====
fraction  value before clipping                                  note
========  =====================================================  =====
0         ``t2``                                                 copy
1         ``(t0 - 5*t1 + 52*t2 + 20*t3 - 5*t4 + t5 + 32) >> 6``
2         ``(t0 - 5*t1 + 20*t2 + 20*t3 - 5*t4 + t5 + 16) >> 5``
3         ``(t0 - 5*t1 + 20*t2 + 52*t3 - 5*t4 + t5 + 32) >> 6``
========  =====================================================  =====

Position (3,3) is the exception. RV40 predicts it as the rounded mean of four full pels, ``(w(i+2, j+2) + w(i+2, j+3) + w(i+3, j+2) + w(i+3, j+3) + 2) >> 2``, where ``w(r, c)`` is the luma window. The hardware does this in the same passes: the horizontal pass gives the 9-bit sum ``t2 + t3``, and the vertical pass gives ``(t2 + t3 + 2) >> 2`` of those sums.

Chroma filter
-------------

RV40 filters chroma in eighth pels. The fractions are ``ex = 2*fcx`` and ``ey = 2*fcy``, except that ``(6, 6)`` is replaced by ``(4, 4)`` because RV40 uses the same routine for both, so a chroma fraction of (3,3) in quarter pels is predicted as (2,2). Pixel ``(i, j)`` of the 4x4 prediction is

``(A*w(i, j) + B*w(i, j+1) + C*w(i+1, j) + D*w(i+1, j+1) + bias) >> 6``

with ``A = (8-ex)(8-ey)``, ``B = ex(8-ey)``, ``C = (8-ex)ey``, ``D = ex*ey`` and the bias from this table, indexed by ``ey/2`` and ``ex/2`` after the replacement:

=========  ==========  ==========  ==========  ==========
``ey/2``   ``ex/2=0``  ``ex/2=1``  ``ex/2=2``  ``ex/2=3``
=========  ==========  ==========  ==========  ==========
0          0           16          32          16
1          32          28          32          28
2          0           32          16          32
3          32          28          32          28
=========  ==========  ==========  ==========  ==========

The result needs no clipping. The hardware filters each window row first, ``(4-f)*a + f*b`` with the quarter fraction ``f``, and then combines two filtered rows with the vertical weights. Every product is then a quarter of the eighth-pel one, and every bias is a multiple of 4, so it adds ``bias/4`` and shifts right by 4, which gives the same value.

Bidirectional MBs
-----------------

Each direction is predicted as above, and every pixel of the MB is ``(f + b + 1) >> 1`` of the forward and backward predictions ``f`` and ``b``. There is no weighted prediction.

Reference store
---------------

The store is the circular buffer of the specification's memory map. These signals pass its state between the two units:

========================  ==========================  ==============================================================
signal                    owner                       meaning
========================  ==========================  ==============================================================
``ref_write_pointer``     reference input             the next word to be written
``ref_mb_end_pointer``    reference input             the oldest entry of the MB-end list, the pointer after an MB's tlast beat
``ref_mb_end_valid``      reference input             the list is not empty
``ref_mb_end_pop``        interpolator                one-cycle pulse that removes the oldest entry
``ref_release_pointer``   interpolator                every word before it may be overwritten
``ref_read_request``      interpolator                read of word ``ref_read_address`` (9 bits) in this cycle
========================  ==========================  ==============================================================

The reference input writes a beat when all of these hold: it has a beat, ``ref_write_pointer - ref_release_pointer`` is less than 512, the MB-end list has fewer than four entries, and the interpolator does not read the beat's bank in that cycle. A read always wins. Reads and writes reach the macros through registers in the reference input, so a read requested in cycle ``t`` returns its data in cycle ``t+2``, and the interpolator captures each bank's data in a register with no logic ahead of it.

``ref_tready`` comes from a register. Behind the port register there is a skid buffer of two beats, and ``ref_tready`` is high in a cycle only if the buffer would still have room after the beat that may arrive in that cycle, so the stream runs at one beat a cycle while the writes keep up. ``ref_tready`` is low while ``picture_active`` is low, from the second edge after it falls until the edge after the next ``picture_start``. ``picture_start`` leaves the port register, the skid buffer, the MB-end list and both pointers as they are, so words of the next picture taken while the current one drains are written and read for it; only a core reset empties them.

The interpolator starts an inter MB at the release pointer, which is where the previous MB's windows ended. It waits until ``ref_mb_end_valid`` is high, pops the entry, and reads the MB only if the entry equals the start plus 144 or 288 words. Because it waits for the whole MB, no read can meet a word that has not been written. The release pointer moves at the end of each quadrant's reads when all earlier words have been read: after every quadrant of a one-direction MB, after each forward quadrant of a bidirectional MB, and to the MB's end after its last quadrant. The next MB's windows can therefore arrive while the current MB is read, since 512 words hold the current MB's 288 and at least 224 more.

Faulty windows
~~~~~~~~~~~~~~

If the listed end differs from the MB's expected end, the interpolator raises ``ref_error`` for one cycle, moves the release pointer to the listed end, and writes 0 into all 48 MB-buffer words with full masks instead of the prediction. The next MB then starts at the listed end, so one faulty MB does not shift the windows of the next. If the store becomes full while no MB end is listed (an MB of more than 512 words), the interpolator releases every word written so far and goes on doing so until the MB's end is listed, and then treats the MB as faulty.

MB buffer writes
----------------

The prediction goes out on ``pred_wr_en``, ``pred_wr_addr``, ``pred_wr_data`` and ``pred_wr_mask`` (one bit a pixel, 8 bits, since release 1.3), which all come from registers, in the MB buffer map of the specification. Every inter MB makes exactly 64 writes, 16 a quadrant, and writes every byte of words 0 to 47 exactly once:

==============  ======================  ==============================  ==================
rows            address                 data                            mask
==============  ======================  ==============================  ==================
luma row ``r``  ``2*(8qy + r) + qx``    the 8 pixels of the row         all 64 bits
Cb row ``r``    ``32 + 4qy + r``        the 4 pixels, in both halves    bits ``32qx+31:32qx``
Cr row ``r``    ``40 + 4qy + r``        the 4 pixels, in both halves    bits ``32qx+31:32qx``
==============  ======================  ==============================  ==================

The quadrants are written in raster order (for a bidirectional MB, after the backward quadrant). Within a quadrant the luma rows come in order 0 to 7 and take the write port first, and the chroma rows (Cb 0 to 3, then Cr 0 to 3) fill the free cycles, so the two kinds can interleave. A faulty MB makes 48 writes of 0, to words 0 to 47 in order.

Pipeline and throughput
-----------------------

Each read is tagged with its quadrant, word and filter positions, and the tag follows the data. Two words make a luma window row, which the horizontal lanes filter in ``P = ceil(8 / INTERP_LANES)`` cycles, one phase a cycle. The six newest filtered rows form a window of 6 by 8 pixels of 9 bits, and the vertical lanes filter it in ``P`` cycles into one predicted row. Each lane is two register stages deep: pair sums first, then the sum, shift and clip. A window row arrives every two cycles at most, so both passes keep pace with one read a cycle for ``P <= 2``, that is for every width from 4 to 8. The chroma path filters one window row a cycle in four fixed lanes.

The interpolator is therefore bound by the store's single read port. It reads 36 words a quadrant without a gap, and the cycle count from ``step_start`` to ``interp_done``, with the MB's windows already stored, was measured in the unit testbench. ``make unit-interpolator`` runs it at the bench's default of 6 lanes, and the other widths were run with the bench's ``INTERP_LANES`` set to 4 and 8:

=================  ================  ================  ================
MB type            4 lanes           6 lanes           8 lanes
=================  ================  ================  ================
bidirectional      300               300               299
one direction      156               156               155
intra              2                 2                 2
=================  ================  ================  ================

These figures are 288 and 144 reads plus 12 cycles of start and pipeline, one fewer at 8 lanes, where each pass takes one phase. With the reconstruct unit's pass of about 200 cycles the stage needs about 500 cycles for the worst-case MB at every width, so a wider interpolator adds only area.

Size
----

Syntheses of each unit alone, with the project's synthesis script at the slow corner (1.08 V, 125 C) and the 7.5 ns clock, gave these counts, which are estimates before layout:

=====================  =========  ==========  ===========
unit                   cells      registers   worst slack
=====================  =========  ==========  ===========
interpolator, 4 lanes  10,141     2,533       0.04 ns
interpolator, 6 lanes  12,076     2,779       0.02 ns
interpolator, 8 lanes  13,659     2,883       0.02 ns
reference_input        880        343         2.56 ns
=====================  =========  ==========  ===========

One six-tap lane is about 510 cells, and the interpolator has ``2*INTERP_LANES`` of them. The forward quadrant store and the write registers take about 2,600 cells and the chroma path about 1,100. The worst path runs from the filter-position register of a vertical lane through its sum and clip into the lane's result register.

Testing
-------

``model/gen_unit_interp.py`` writes the unit vectors into ``tests/cases/unit_interp/``: random reference pictures with noise, saturated checkers and ramps, and 48 MBs of every type, with vectors at every quarter position, negative odd vectors, vectors that point outside the picture, and three faulty MBs (a short one, a long one and one of 600 words that overruns the store). The testbench ``tb/unit/interpolator_tb.sv`` streams the windows through ``reference_input`` into the store (the real ``sram_256x64`` wrappers with the PDK's behavioural SRAM models), runs each MB as the sequencer does, with steps of inactive MBs in between, and compares the final MB-buffer contents with the model. It also checks the write count, that no byte is written twice, the ``ref_error`` pulses, and that the store fills. The stream has random gaps in some stretches, and the first MBs are held back so that eight bidirectional MBs fill the store. The case runs twice from reset: once as one picture, and once as two pictures split after MB 23, where the step side ends the first picture, waits 60 cycles and starts the second while the stream runs on without a break, so that the second picture's first words (266 words and an MB end with seed 1) are taken before its start; it fails if none are.

Generate the vectors from the repository's root with ``python3 -m model.gen_unit_interp 1`` (the argument is the seed), and run the testbench with ``make unit-interpolator``. Its file list is ``tests/unit/interpolator.f``. The testbench's top is ``interpolator_tb``, its parameter ``INTERP_LANES`` sets the width, and ``+cases=DIR`` and ``+seed=N`` choose the vectors and the gaps of the stream.

The testbench runs in the simulator and in Verilator (``--binary --timing``), takes under a second for the 48 MBs, and ends with ``48 passed, 0 failed``. It drives and samples every signal at the falling clock edge, because in Verilator a change at the rising edge races with the gated registers.

Clock gates (release 1.2)
-------------------------

The read tags after the first stage load only when a valid read moves into their stage, and are read only with that stage's valid bit. Each six-tap lane has two gates, one for its first stage (the pair sums and the mode), opened when a row phase enters the lane, and one for its result, opened a cycle later. The held first phase of a row (``h_part``, ``v_part``) loads only when that phase leaves the lanes. The reference input's port registers load on ``ref_tvalid`` and keep their multiplexer enables, since no input port may reach a gate's enable in the same cycle.

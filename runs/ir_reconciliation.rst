Run ir_reconciliation: the two static IR drop figures
=====================================================

Since release 1.1 the block has had two static IR drop figures on VSS: the sign-off command's (0.108% in release 1.3)
and the layout's own report (``make ir-report``, 0.651% in release 1.3), a factor of about 6. This run explains the
factor by one controlled comparison and says which figure is the block's share of the 2% limit.

What was run
------------

On release 1.3's release layout (the build of commit 445b1ab, ``build/flow/final`` of that build), VSS at the typical
corner (1.2 V), with ``scripts/ir_compare.tcl`` (commit of this record). Every run used the same routed layout, the
same 396 feed points (the sign-off configuration's ``power.sources.VSS``, 2.2 um squares on TopMetal1), the workload's
pin activities and the typical parasitics of that release's sign-off run, and read the worst drop from every line of
the voltage file. One setting changed at a time:

=====  ==============  ==================  ===================  ========================  ==================  =========
run    tool            layout read as      feed points as       cell powers               worst VSS drop      change
=====  ==============  ==================  ===================  ========================  ==================  =========
1      layout tool     the flow's .odb     a source file        its own power analysis    7.812 mV, 0.651%    start
2      layout tool     DEF with the LEFs   a source file        its own power analysis    1.720 mV, 0.143%    layers
3      layout tool     DEF with the LEFs   the net's pins       its own power analysis    1.720 mV, 0.143%    sources
4      layout tool     DEF with the LEFs   the net's pins       sign-off's, per instance  1.719 mV, 0.143%    powers
6      OpenROAD        DEF with the LEFs   the net's pins       its own power analysis    2.796 mV, 0.233%    tool
5      OpenROAD        DEF with the LEFs   the net's pins       sign-off's, per instance  5.576 mV, 0.465%    both
--     sign-off        its own database    the net's pins       its power check's         1.297 mV, 0.108%    --
=====  ==============  ==================  ===================  ========================  ==================  =========

Run 1 reproduces the own report's 0.651% exactly. The resistances that each run read, per square or per cut:

==============================  ======  ======  ======  ======  =======  =========
as read                         Metal1  Metal2  Metal5  Via1    TopVia1  TopMetal1
==============================  ======  ======  ======  ======  =======  =========
the flow's database (run 1)     1.3673  0.5070  0.1368  2.0     0.4      0.0210
DEF with the LEFs (runs 2-6)    0.135   0.103   0.103   20.0    4.0      0.0210
==============================  ======  ======  ======  ======  =======  =========

The second row is the technology LEF's, which are also the values that sign-off sets before its analysis (from its
run folder's script).

What it shows
-------------

- The factor of 4.5 between runs 1 and 2 is the layer resistances alone. The flow's database keeps the values that the
  platform gives its wire estimates (Metal1 ten times the LEF's sheet resistance, Metal2 five times, every cut a tenth),
  and the own report analysed the grid with them: its Metal1 rails, which carry the cells' current to the first via,
  were ten times too resistive. The report now sets the LEF's values before its analysis (``scripts/report_ir.tcl``);
  on this layout it then reads 0.143% on VSS and 0.104% on VDD (``make ir-report``, 44.70 mW of cell power).
- Feeding the grid through a source file or through the net's pins at the same points makes no difference (run 3).
- Sign-off's per-instance powers in place of the layout tool's own made no difference in that tool (run 4); whether
  the tool applied them or its own computed powers were the same to 0.001 mV was not determined.
- Between the layout tool and OpenROAD on the same inputs (runs 3 and 6) the drop differs by a factor of 1.6, and
  OpenROAD with sign-off's powers (run 5) read 0.465%, against sign-off's own 0.108% at the same worst place
  (``load_slew17240`` at (1895.2, 805.4) um in runs 5, 6 and sign-off). Run 5 was expected to reproduce sign-off's
  figure and did not: the remaining factor of up to 4 between a plain OpenROAD session and the sign-off command's is
  not explained by this comparison, and stays open (it may lie in how the powers are set with the timer loaded).

Which figure counts
-------------------

The block's share of the 2% static drop limit is the sign-off command's figure: it is the signed-off analysis, it
reads the kit's resistances, the chip's feed points and the workload's per-instance powers, and it passes the limit.
The own report, corrected, stands beside it as a second view with the same feed points and resistances (0.143%
against 0.108% on VSS in release 1.3); its earlier 0.65% is withdrawn, since it analysed a grid with the estimator's
resistances.

Not run: the comparison on release 1.4's layout (release 1.4's own report and sign-off figures are in run record
release_1_4), and VDD (the own report's corrected VDD figure is 0.104% against sign-off's 0.083%).

Workload power of release 1.1 (power_1_1)
=========================================

Where release 1.1's workload power goes, by group and by unit, and how often each unit reads and writes each SRAM. The figures come from release 1.1's release build (commit 42a66bd, the build of run release_1_1): the sign-off power check's instance table of the routed base (typical corner, workload run of 131,294 ns, 73.48 mW, 9,648 nJ), split by ``python3 scripts/power_split.py`` with the netlist and the workload activity of the same sign-off run. The SRAM accesses are counted by ``make sram-access``, which runs the locked top-level bench's workload test unchanged with a counter beside it (``tb/sram_access_count.sv``); it gives the same counts on release 1.1's RTL (tag v1.1) and on the RTL of release 1.2 at commit ee7d50c, which changes no access.

The split traces the clock network from the clock ports through buffers, inverters and clock gates. A flip-flop with no gate between it and its port is "clocked every cycle"; the script checks each of them against the workload activity, and all 5,379 toggle their clock pin at their port's rate. Clock-tree buffers and repair buffers carry no unit name, so they stand at the top level. The script fails on an instance table with an unparsed line or with no instance (tried on a table cut after 1,000 lines with one short line added, and on a table with only its header: both exit 1).

By group
--------

================================== ========= =========
group                              instances        mW
================================== ========= =========
flip-flops, clocked every cycle         5379     28.25
clock-tree buffers                      3329     16.88
SRAM 256x64                               10      9.03
logic and data buffers                237755      7.83
SRAM 64x64                                 2      4.73
flip-flops, gated                       6445      4.29
SRAM 256x32                                2      1.91
clock gates                              227      0.56
================================== ========= =========

The logic group's instance count includes the filler, tap and antenna cells, which draw nothing or nearly nothing. The scan flip-flops draw 32.5 mW, 28.3 of it in the 5,379 that are clocked in every cycle (5.3 uW each on average) against 4.3 mW in the 6,445 behind clock gates (0.7 uW each). The clock tree's 3,329 buffers and inverters draw 16.9 mW, and the 227 gates 0.6 mW.

By unit
-------

====================== ======== ======== ======== ======== ======== ======== ========
unit                    FF free FF gated     tree    gates    logic     SRAM    total
====================== ======== ======== ======== ======== ======== ======== ========
top level                  0.00     0.00    16.88     0.00     3.46     0.00    20.33
u_deblocking_filter       10.06     1.58     0.00     0.25     2.37     0.00    14.26
u_interpolator             4.44     1.42     0.00     0.12     0.65     0.00     6.64
u_inverse_transform        5.01     0.33     0.00     0.05     0.85     0.00     6.24
u_reconstruct              4.01     0.12     0.00     0.05     0.18     0.00     4.35
u_ref_bank0                0.00     0.00     0.00     0.00     0.00     2.77     2.77
u_ref_bank1                0.00     0.00     0.00     0.00     0.00     2.60     2.60
u_mb_buffer1               0.00     0.00     0.00     0.00     0.06     2.39     2.45
u_mb_buffer0               0.00     0.00     0.00     0.00     0.06     2.34     2.41
u_intra_predictor          1.14     0.03     0.00     0.03     0.02     0.00     1.21
u_reference_input          0.45     0.65     0.00     0.02     0.04     0.00     1.17
u_syntax_input             0.90     0.16     0.00     0.03     0.07     0.00     1.15
u_pixel_output             1.00     0.00     0.00     0.00     0.05     0.00     1.05
u_coef_bank0               0.00     0.00     0.00     0.00     0.00     0.98     0.98
u_mb_sequencer             0.95     0.00     0.00     0.02     0.00     0.00     0.98
u_coef_bank1               0.00     0.00     0.00     0.00     0.00     0.93     0.93
u_line_bank5               0.00     0.00     0.00     0.00     0.00     0.86     0.86
u_line_bank4               0.00     0.00     0.00     0.00     0.00     0.83     0.83
u_line_bank2               0.00     0.00     0.00     0.00     0.00     0.43     0.43
u_line_bank3               0.00     0.00     0.00     0.00     0.00     0.43     0.43
u_line_bank1               0.00     0.00     0.00     0.00     0.00     0.39     0.39
u_line_bank0               0.00     0.00     0.00     0.00     0.00     0.35     0.35
u_apb_registers            0.28     0.00     0.00     0.00     0.00     0.00     0.28
u_above_chroma             0.00     0.00     0.00     0.00     0.00     0.18     0.18
u_above_luma               0.00     0.00     0.00     0.00     0.00     0.17     0.17
u_core_reset               0.01     0.00     0.00     0.00     0.00     0.00     0.01
u_apb_reset                0.00     0.00     0.00     0.00     0.00     0.00     0.00
====================== ======== ======== ======== ======== ======== ======== ========

SRAMs
-----

====================== ======== ========
macro                        mW   enable
====================== ======== ========
u_above_chroma             0.18    0.007
u_above_luma               0.17    0.006
u_coef_bank0               0.98    0.263
u_coef_bank1               0.93    0.263
u_line_bank0               0.35    0.027
u_line_bank1               0.39    0.033
u_line_bank2               0.43    0.039
u_line_bank3               0.43    0.039
u_line_bank4               0.83    0.101
u_line_bank5               0.86    0.104
u_mb_buffer0               2.34    0.434
u_mb_buffer1               2.39    0.443
u_ref_bank0                2.77    0.409
u_ref_bank1                2.60    0.380
====================== ======== ========

The enable column is the share of cycles with the macro's enable high, from the activity. An access costs 39 to 73 pJ by the macros' Liberty, and an idle cycle nothing, so each macro's power follows its accesses.

Accesses a macroblock on the workload (24 MBs, 17,483 cycles after reset):

=======================  =======================  ======  ======  =======
macros                   unit                     reads   writes  total
=======================  =======================  ======  ======  =======
coefficient banks (2)    ``syntax_input``            0.0   192.0    192.0
coefficient banks (2)    ``inverse_transform``     192.0     0.0    192.0
reference store (2)      ``reference_input``         0.0   288.0    288.0
reference store (2)      ``interpolator``          288.0     0.0    288.0
MB buffers (2)           ``reconstruct``            96.0   160.0    256.0
MB buffers (2)           ``deblocking_filter``     234.7   148.7    383.3
above-row luma           ``reconstruct``             2.2     2.0      4.2
above-row chroma         ``reconstruct``             3.0     2.0      5.0
line banks (6)           ``deblocking_filter``     127.7   121.7    249.3
all                                                                1857.9
=======================  =======================  ======  ======  =======

Each coefficient and reference word is written once and read once. The reconstruction unit reads the MB buffer once for each row of each inter block (four reads a block, of which it uses one half of the word) and writes each row of each block (a half-word write) besides the interpolator's prediction writes, which it forwards. The filter's reads and writes of the MB buffers and line banks follow its segments.

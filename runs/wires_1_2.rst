Run record wires_1_2: where the wires of release 1.2's east column are
=======================================================================

What was run
------------

On the release 1.2 build (commit f71e0f1, build folder of run ``release_1_2``), before any strip moved:

- ``scripts/channel_nets.tcl`` in the layout tool on the global-route database (``5_1_grt.odb``) and on the routed
  layout (``6_final.odb``), which writes every signal net with its pins, their centres and the routed length;
- ``scripts/channel_nets.py`` on those dumps, with the router's guides (``route.guide``) and the congestion dump of
  ``make congestion-map``, and the router's own tightest area as an extra region.

The outputs are committed in ``runs/wires_1_2/``: ``channel_nets_grt.txt`` (channels, strip ends, layer usage and the
fullest gcells, from the global route), ``channel_nets_routed.txt`` (the longest detours, from the routed layout) and
``hotspot_nets.csv`` (the 139 nets whose guides cross the three fullest gcells, with their pins and drivers). The
congestion map is release 1.2's (``runs/release_1_2/congestion.png``).

How the script counts
---------------------

- A *channel* is the gap between two macros of a column; its *mouth* is its open end (the west end in the east
  column, whose strips are flush with the east edge).
- *Structural*: the distinct nets of the pin edges that face the channel, each traced back through buffers and delay
  cells to the cell that drives it, by pin class (address ``A_ADDR``, write data ``A_DIN``, mask ``A_BM``, read data
  ``A_DOUT``, controls ``A_MEN``, ``A_WEN``, ``A_REN``). Clock, tie and BIST pins are not counted. This is the count
  from the register-to-pin structure.
- *Mouth*: the distinct nets, clock nets left out, with one pin inside the channel and one outside it, as placed.
  Their class is that of the strip pin that the net reaches through buffers; a net that reaches none is *logic*.
- *Strip ends*: the nets with pins north and south of a strip, both within its width, which must be routed round an
  end of the strip, by class and by the kind of cell that drives them.
- *Usage*: each layer's usage over its capacity summed over a region's gcells, with the worst gcell in brackets, as
  the congestion map measures it (usage counts blockages and the share that each layer keeps back).
- *Detours*: each net's routed length less the half-perimeter of its pins.

Counts at the east column
-------------------------

===========================  ========  ==========  =======  =====  ====  =========  ========  =====  =====
channel (release 1.2)        height    count       address  write  mask  read data  controls  logic  total
===========================  ========  ==========  =======  =====  ====  =========  ========  =====  =====
u_line_bank0/u_line_bank1    100 um    structural  16       64     64    128        6         0      278
                                       mouth       16       60     57    15         4         127    279
u_line_bank2/u_line_bank3    100 um    structural  16       64     64    128        6         0      278
                                       mouth       16       89     97    21         3         131    357
u_line_bank4/u_line_bank5    100 um    structural  16       64     64    128        6         0      278
                                       mouth       16       96     98    10         2         341    563
u_mb_buffer0/u_mb_buffer1    100 um    structural  12       128    128   128        6         0      402
                                       mouth       0        103    98    12         2         261    476
===========================  ========  ==========  =======  =====  ====  =========  ========  =====  =====

The structural counts are the plan's (278 and 402). The placed mouths carry more, 279 to 563 nets: where a strip's
registers stand in the channel, the nets that cross the mouth are their inputs and outputs (logic), and the six line
banks' shared write data and mask (64 and 64 nets, each with a hold delay cell at every pin) cross all three line-bank
mouths. The lower line-bank channel carries twice what the upper ones do.

Strip ends (nets with pins north and south of the strip within its width):

================  =====  ==========  ====  =====  ==================================
strip             nets   write data  mask  logic  driven by
================  =====  ==========  ====  =====  ==================================
u_line_bank1      70     29          31    10     repair 70
u_line_bank2      72     29          31    12     repair 70, enable tree 2
u_line_bank3      55     19          26    10     repair 53, enable tree 2
u_line_bank4      241    19          26    196    repair 185, logic 54, port buffer 2
u_line_bank5      108    0           26    82     repair 104, logic 4
u_mb_buffer0      109    0           26    83     repair 104, logic 5
u_mb_buffer1      300    0           97    202    repair 225, logic 73, enable tree 2
================  =====  ==========  ====  =====  ==================================

Usage by layer at the router's tightest area, the fullest gcells and the lower mouths (Metal2 and Metal4 vertical,
Metal3 and Metal5 horizontal):

=========================================================  ===========  ===========  ===========  ===========
region                                                     Metal2       Metal3       Metal4       Metal5
=========================================================  ===========  ===========  ===========  ===========
router's tightest area, (2664, 778) to (2696, 806)         119% (159%)  96% (100%)   105% (117%)  51% (71%)
fullest gcell, (1893.6, 288.0)                             167%         141%         117%         118%
fullest gcell, (1893.6, 324.0)                             167%         100%         111%         18%
fullest gcell, (1893.6, 352.8)                             167%         106%         117%         111%
u_mb_buffer0/u_mb_buffer1 mouth (30 um)                    98% (147%)   129% (153%)  76% (117%)   107% (118%)
u_line_bank4/u_line_bank5 mouth (30 um)                    102% (167%)  139% (153%)  80% (118%)   110% (118%)
u_line_bank2/u_line_bank3 mouth (30 um)                    94% (107%)   100% (106%)  73% (106%)   92% (100%)
u_line_bank4 pin edge, east 40 um                          96% (159%)   81% (94%)    69% (117%)   54% (71%)
u_mb_buffer0 pin edge, east 40 um                          97% (159%)   71% (94%)    67% (117%)   40% (67%)
=========================================================  ===========  ===========  ===========  ===========

Nets through the fullest gcells
-------------------------------

The three fullest gcells lie at x = 1893.6 um, against the west end of ``u_mb_buffer1`` (y 294 to 358 um), and
Metal2 there is at 167%. 139 nets cross them (``hotspot_nets.csv``): 57, 32 and 50. Every one but five has a pin
below y = 300 um, in the 283 um band under ``u_mb_buffer1``, whose pins face north. Their drivers are repair buffers
(77), registers and logic (48), clock buffers (10), hold cells (2) and enable-tree buffers (2). What stands under the
strip is the MB buffers' own interface: the deblocking filter's MB capture registers (``u_mb_capture0``), the
reconstruction unit's (``mb_buffer0_q``), the tile beat registers (``u_beat``), the masks' write registers
(``mbd_wmask``, ``pred_wr_mask``) and the MB buffers' selects (``u_mb_buffer0._05xx_``). Their pins are 60 to 100 um
from the MB channel's pins, on the far side of the strip, so each of their nets runs round its west end.

At the router's tightest area, the east end of ``u_line_bank4``'s pin edge, the nets are the pixel interface's:
the pixel port registers' window reached 150 um past the pins, into the channel under ``u_line_bank4``, and 15
output buffers of ``pix_tdata`` stand there, about 150 um below their pins, with repair buffers of the pixel output's
data; all round the strip's west end.

The ten longest detours
-----------------------

====================  =====  ======  =========  =====  =============================================================
net                   class  routed  half-      ratio  driver and loads (um)
                                     perimeter
====================  =====  ======  =========  =====  =============================================================
net17267              mask   3472.5  299.3      11.6   load_slew17267 (2666, 285) to rebuffer19964 (2458, 376)
u_mb_buffer0._0236_   mask   3136.0  197.4      15.9   select (2641, 263) to hold24511 (2660, 441)
u_mb_buffer1._0214_   mask   3147.3  224.8      14.0   select (2553, 270) to load_slew16933 (2664, 383)
net24509              mask   3386.6  476.8      7.1    load_slew25613 (2625, 278) to the line banks' channel (2666, 713)
net24719              mask   3087.4  178.5      17.3   wire25823 (2574, 282) to load_slew16937 (2658, 376)
net24507              mask   3341.8  483.9      6.9    load_slew25611 (2682, 266) to the line banks' channel (2660, 709)
net13528              mask   3281.2  428.5      7.7    load_slew13528 (2674, 282) to load_slew13529 (2683, 701)
u_mb_buffer0._0218_   mask   3002.9  188.4      15.9   select (2571, 266) to load_slew16858 (2653, 373)
net25888              mask   3263.6  464.5      7.0    load_slew27021 (2626, 255) to load_slew13414 (2644, 701)
net24449              logic  3426.4  678.7      5.0    load_slew25553 (2528, 199) to the pixel output (2608, 758)
====================  =====  ======  =========  =====  =============================================================

Every one starts under ``u_mb_buffer1`` (y 199 to 285 um) and ends north of it: the MB buffers' selects and the
line banks' mask register stood under the strip, and the net runs 3.0 to 3.5 mm round the column's west side for a
half-perimeter of 0.2 to 0.7 mm. 499 nets with a half-perimeter over 20 um are routed over three times it.

Findings
--------

1. The overflow is not in the mouths' widths alone. The lower line-bank mouth carries 563 nets and the MB mouth 476
   on 100 um, but the fullest gcells are the west end of ``u_mb_buffer1`` and the east end of ``u_line_bank4``'s pin
   edge, where the strips' own registers, selects and port buffers stand on the wrong side of a strip.
2. Cells that serve a strip's pins must stand in the channel that the pins face: read capture registers, write
   registers and the MB buffers' selects, and the pixel port registers between their strips. Global placement put
   them where the macro step's soft blockages allowed, under ``u_mb_buffer1`` and in the lower line-bank channel.
3. The line banks' shared write data and mask have loads in three channels, so their nets cross two strips
   whatever side their register takes; repair buffers put inside one channel then drive the others round a strip.
   A driver for each pair of banks keeps each net in its channel (design review R19).
4. The masks are 64 nets where 8 values exist; each with its own hold cell at the pin (release 1.2's hold repair put
   one at every mask pin).
5. The specification derives channel heights from the mouths' counts against the usable tracks: with 20% in hand,
   3.214 usable horizontal tracks an um (Metal3 at 0.42 um less the router's 50%, Metal5 less its 15%).

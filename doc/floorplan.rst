Floorplan note
==============

The block is laid out along its data flow. Pixels enter on the west edge,
pass the raw store and the first pass, cross the color-difference store and
leave as RGB on the east edge. The register port is on the north edge and
the test pins are on the south edge. The 16 SRAM macros take 32.4% of the
core and stand in two stores, with 18 um channels between their pin edges.

.. image:: ../runs/route-2.png

The outline, the macro places, the channels, the power grid and the two
clock pins are set by the floorplan script and hold for every run. Cell
area, utilization, IR drop, the other pin positions and the logic in each
region come from placement. They are quoted from run clean-1, the
signed-off layout (equal to route-2), and will change with the next layout.

Outline
-------

The die is twice as wide as tall and sized for 52% utilization (cells, taps
and macros over the core), with every flop counted at the area of its scan
twin. The core has a margin m of 1.08 um (four rows).

============================= ===================== ==========
item                          value                 source
============================= ===================== ==========
standard cells at scan size   7,415.1 um2           clean-1
taps (6,794 x 0.0292 um2)     198.1 um2             clean-1
macros                        12,640.3 um2          LEF
total A                       20,253.5 um2
die                           282.42 x 141.21 um    frozen
core                          280.26 x 139.05 um    frozen
utilization at floorplan      51.97%                clean-1
utilization after repair      53.50%                clean-1
============================= ===================== ==========

The macros are 4 x 351.12 um2 (256x32, 8.36 x 42.0 um), 8 x 702.24 um2
(256x64, 16.72 x 42.0 um) and 4 x 1,404.48 um2 (256x128, 16.72 x 84.0 um).
The die height H follows from::

    (2H - 2m)(H - 2m) = A / 0.52 = 38,949 um2   ->  H = 141.17 um
    (141.17 - 2.16) / 0.27 = 514.9 rows         ->  515 rows, core 139.05 um
    H = 139.05 + 2.16 = 141.21 um,  W = 2H = 282.42 um
    floor((282.42 - 2.16) / 0.054) = 5,190 sites ->  core 280.26 um wide

The outline was frozen at the RTL freeze. The floorplan script still derives
the size from each netlist and stops if the frozen core is more than one
point of utilization away from it.

Regions and macros
------------------

The west strip and each channel are the 14 um that a row needs to get taps,
plus the 2 um halos, plus two sites (0.108 um), because rows are cut on the
site grid. The rows beside a macro are then 14.04 um wide::

    west strip = 14.0 + 2.0 + 0.108                 =  16.108 um
    channel    = 14.0 + 2 x 2.0 + 0.108             =  18.108 um
    raw store  = 2 x 16.72 + 2 x 8.36 + 2 x 18.108  =  86.376 um
    cd store   = 4 x 16.72 + 2 x 18.108             = 103.096 um
    logic      = 280.26 - 16.108 - 86.376 - 103.096 =  74.68 um, split 51 : 30

============ ================ ======= ==============================================
region       x (um)           width   logic there in clean-1, by flop count
============ ================ ======= ==============================================
west strip   1.08 - 17.19     16.11   taps and six port buffers only
raw store    17.19 - 103.56   86.38   most of the first pass, the raw window and the
                                      pixel input registers, in the band between the
                                      macro rows. Register block and BIST controller
                                      at the north end of the east channel.
first pass   103.56 - 150.58  47.02   second-pass refinement, color-difference window
cd store     150.58 - 253.68  103.10  bank capture registers, in the channels
second pass  253.68 - 281.34  27.66   bank registers, RGB rebuild, output transport
============ ================ ======= ==============================================

No region is fenced. The placer pulled the first pass west into the raw
store, next to its inputs, and the refinement into the first-pass region, so
the region names give the plan and not a rule.

Each macro has all its signal pins on M4 along one long edge, the west edge
in R0 and the east edge in MY. The channels lie at x 33.908 to 52.016 and
68.736 to 86.844 in the raw store, and at 167.305 to 185.413 and 218.853 to
236.961 in the color-difference store. Pinless edges abut.

=========== ====== ====================================== =====================================
x (um)      orient north or upper macro                   south or lower macro (y 1.104)
=========== ====== ====================================== =====================================
17.188      MY     raw bank 0, 256x64 (y 98.064)          raw bank 2, 256x64
52.016      R0     raw bank 0, 256x32 (y 98.064)          raw bank 2, 256x32
60.376      MY     raw bank 1, 256x32 (y 98.064)          raw bank 3, 256x32
86.844      R0     raw bank 1, 256x64 (y 98.064)          raw bank 3, 256x64
150.585     MY     cd bank 1, 256x64 (y 85.632)           cd bank 0, 256x128
185.413     R0     cd bank 0, 256x64 (y 85.632)           cd bank 1, 256x128
202.133     MY     cd bank 3, 256x64 (y 85.632)           cd bank 2, 256x128
236.961     R0     cd bank 2, 256x64 (y 85.632)           cd bank 3, 256x128
=========== ====== ====================================== =====================================

- The two macros of every bank face one channel, so a 96-bit raw word or a
  192-bit color-difference word is read, selected for test and written back
  inside one channel. Each color-difference channel serves two banks.
- The raw store lies next to the pixel input. Its 54.96 um band between the
  macro rows (y 43.104 to 98.064) holds the window that its words feed.
- The color-difference store lies east of the first pass, which writes it,
  and west of the second pass, which reads it and writes refined rows back.
  A 256x128 and a 256x64 macro are 126 um tall together, so each column holds
  one bank's wide macro with the other bank's narrow macro above it.
- The narrow macro stands 0.528 um above the wide one, half a micron rounded
  up to the 48 nm M4 grid (11 tracks). Abutted, its lowest pin, 48 nm above
  its edge, had no legal M4 exit.
- The north corridor above the color-difference columns is 140.13 - 127.632
  = 12.50 um, less than the 16 um that a row and its halo need. It is blocked
  for placement from x 148.585 to 255.681 and carries routing only.
- The macros are obstructed on M1 to M4, so wires over them use M5 to M7.

Pins
----

The script places ``clk`` at the south center and ``reg_clk`` on the north
edge above the middle of the first-pass region. The pin placer spreads the
other pins along their edges after the first placement, so their positions
follow the logic.

===== ======================================================== ======= ===============================
edge  ports                                                    layer   position in clean-1 (um)
===== ======================================================== ======= ===============================
west  ``pix_*`` (15)                                           M4, M6  y 92.43 to 97.81
east  ``rgb_data`` (36)                                        M4, M6  y 113.87 to 132.78
east  ``rgb_valid``, ``rgb_eol``, ``rgb_sof``                  M4, M6  y 2.03 to 19.31
north ``reg_*`` (76)                                           M5      x 71.8 to 83.2, and the seven
                                                                       unread ``reg_wdata`` bits at
                                                                       x 2.0 to 2.6
north ``reg_clk``                                              M5      x 127.07
south ``clk``                                                  M5      x 141.23
south ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and   M5      x 37.4 to 258.7
      ``scan_out`` (12 each), ``mbist_done``, ``mbist_fail``
===== ======================================================== ======= ===============================

Power grid
----------

The grid has one domain. Each metal step has its own via connection, because
stacked vias from M6 to M9 left M7 pads wider than the kit allows. The M7
width is 17 times the 32 nm minimum, since the kit allows no M7 wider than
0.64 um and no even multiple of the minimum.

===== ========== ========== ============================== ==========================
layer direction  width (um) pitch per net (um)             role
===== ========== ========== ============================== ==========================
M1    horizontal 0.018      0.54, alternate row boundaries cell rails
M2    horizontal 0.018      0.54                           rails doubled
M5    vertical   0.12       5.4, and 1.8 over macros       rail current, macro supply
M6    horizontal 0.288      10.8                           joins M5 to M7
M7    vertical   0.544      10.8                           joins M6 to M8
M8    horizontal 1.6        21.6                           mesh
M9    vertical   1.6        21.6, 13 straps a net          mesh and supply pins
===== ========== ========== ============================== ==========================

The macros' supply pins are M4 bars across their width. The VDD straps on M9
start at x 7.88 um and the VSS straps at x 5.28 um.

In clean-1 the static drop with ideal supplies at the M9 pins is 1.41% on
VDD (9.85 mV) and 1.50% on VSS (10.5 mV), against the 2% limit, worst at
raw bank 1's 256x32 macro (64.6, 119.2). The run took the workload power of
107.2 mW, of which 76.8 mW is the macros' at 4.2 to 5.7 mW each from their
typical abstract views, so both figures are estimates. The requirements give
1.0, 1.5 and 2.5 mW per macro, which would give a smaller drop.

Clocks and scan chains
----------------------

``clk`` enters at the south center and drives one tree from a root buffer
near the core center (135.2, 68.9). In clean-1 it has 4 branch buffers, 40
more below them and 193 leaf buffers. The 16 macro clock pins are taken off
before the tree is built, and each gets a leaf buffer beside its pin, driven
from the nearest register branch, so that each macro is clocked with the
registers around it. The BIST controller has a gated branch of its own.
``reg_clk`` enters at x 127.07 um on the north edge and runs to a root
buffer beside the register block (77.3, 128.5), which drives 11 leaf
buffers.

The ``clk`` flops are cut west to east into 11 slices of equal count after
the first placement, one chain each, and chain 11 holds the 252 ``reg_clk``
flops. A chain runs north up the west half of its slice and back south, so
both its ends lie near the south edge. In clean-1, chains 0 to 2 lie in the
raw store, 3 spans the raw store and the first-pass region, 4 to 6 lie in
the first-pass region, 7 to 9 in the color-difference channels, 10 in the
second-pass region, and 11 with the register block. Timing-driven placement
moves the flops afterwards, so neighboring slices overlap a little.

What the chip must keep
-----------------------

The application processor carries three instances, 39,880.5 um2 each. Every
instance abuts defect correction on its west edge and color correction on its
east edge. The pixel and RGB budgets count on that abutment, so the
neighbors' pins must meet the block's with short wires on M4 or M6.

- The LEF blocks every layer from M1 to M9 over the whole outline, so no chip
  signal may cross the block.
- The chip mesh must join the 13 M9 straps of each net, which run the full
  core height.
- The register port and the test pins leave through the north and south
  edges. Instances stacked in a column need a routing channel between them.
- The outline, the pin edges and the pin layers are fixed. Pin positions
  along an edge are read from the LEF of the release, not from this note.

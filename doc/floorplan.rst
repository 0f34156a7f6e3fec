Floorplan note
==============

The block is laid out along its data flow, from the pixel input on the west
edge through the raw store, the first pass and the color-difference store to
the RGB output on the east edge. The register port is on the north edge and
the test pins on the south edge. Figures from placement are those of run
closure-1.

.. image:: ../runs/closure-1.png
   :width: 100%

Outline
-------

The die is twice as wide as tall, sized at RTL freeze for 52% utilization
by cells, taps and macros, with every flop at the area of its scan twin.
That netlist held 7,415.1 um2 of cells, 198.1 um2 of taps and 12,640.3 um2
of macros (A = 20,253.5 um2), and the core margin is four rows (1.08 um)::

    (2H - 2.16)(H - 2.16) = A / 0.52 = 38,949 um2  ->  H = 141.17 um
    (141.17 - 2.16) / 0.27 = 514.9                 ->  515 rows, H = 141.21 um
    W = 2H = 282.42 um, 5,190 sites                ->  core 280.26 x 139.05 um

The floorplan stops if a netlist would need a core more than one point of
utilization away. In closure-1 the netlist (43,346 cells and 16 macros,
9,802 flops) fills 51.74% at the floorplan and 53.37% after repair.

Regions and macros
------------------

The west strip and each channel are 14 um for a row with taps, plus the
2 um halos and two sites. The stores are as wide as their macros and
channels, and the remaining 74.68 um is split 51:30 between the passes.

=========== =============== ====== =============================================
region      x (um)          width  flops placed there in closure-1
=========== =============== ====== =============================================
west strip  1.08 - 17.19    16.11  none (taps, the 15 pixel port buffers and two
                                   hold buffers on ``pix_sof``)
raw store   17.19 - 103.56  86.38  first pass (1,805 of 2,008), raw window (497)
                                   and pixel input registers between the macro
                                   rows, raw capture registers (384) in the
                                   channels
first pass  103.56 - 150.58 47.02  refinement (1,718 of 2,035), frame control
                                   (662), color-difference window (284),
                                   register block (354) and BIST controller (55)
                                   at the north edge
cd store    150.58 - 253.68 103.10 bank hold entries (1,392), capture registers
                                   (635), color-difference window (332)
second pass 253.68 - 281.34 27.66  bank hold entries (535) and capture registers
                                   (131), refinement (188), RGB rebuild (72),
                                   output registers (110)
=========== =============== ====== =============================================

Every macro has its signal pins on M4 along the long edge that faces a
channel. Both macros of a bank face one channel, where its 96-bit or 192-bit
word is read, selected for test and written back.

- The raw store lies next to the pixel input, with the window that its
  words feed in the 54.96 um band between its two macro rows.
- The color-difference store lies between the first pass, which writes it,
  and the second pass, which reads it and writes back. Each of its columns
  stacks two macros 0.528 um apart (11 M4 tracks), because abutted the
  upper one's lowest pin had no legal exit.
- The 12.50 um corridor above these columns is too low for a row with its
  halo, so it carries routing only.

The 1,312 test muxes stand within 4.1 um of the macro pins that they drive.

Pins
----

The floorplan places the clock pins. The pin placer spreads the others
along their edges, so their positions may move between layouts.

===== ========================================= ====== ====================================
edge  ports                                     layer  position in closure-1 (um)
===== ========================================= ====== ====================================
west  ``pix_*`` (15)                            M4, M6 data at y 92.7 to 95.9, ``pix_valid``
                                                       and ``pix_eol`` at 2.0, ``pix_sof``
                                                       at 139.1
east  ``rgb_*`` (39)                            M4, M6 data at y 2.1 to 15.6, ``rgb_sof`` at
                                                       2.0, ``rgb_eol`` and ``rgb_valid``
                                                       at 129.2 and 133.7
north ``reg_*`` (76)                            M5     x 109.8 to 124.5, seven unread
                                                       ``reg_wdata`` bits at 2.0 to 2.6
north ``reg_clk``                               M5     x 127.07
south ``clk``                                   M5     x 141.23
south ``rst_n``, ``test_mode``, ``scan_en``,    M5     x 36.1 to 259.6
      ``scan_in`` and ``scan_out`` (12 each),
      ``mbist_done``, ``mbist_fail``
===== ========================================= ====== ====================================

Power grid
----------

The grid has one domain and these straps:

- M1 rails of 0.018 um, doubled on M2
- M5 of 0.12 um at 5.4 um, and at 1.8 um over the macros
- M6 of 0.288 um and M7 of 0.544 um, both at 10.8 um
- M8 and M9 of 1.6 um at 21.6 um, the 13 M9 straps of each net being the
  supply pins

M7 is 17 times its 32 nm minimum width, because the kit allows no even
multiple and nothing over 0.64 um. In closure-1 the static drop with ideal
supplies at the M9 pins is 1.39% on VDD and 1.48% on VSS against 2%, worst
at raw bank 0's 256x32 macro. It rests on typical abstract macro views and
is an estimate.

Clocks and scan chains
----------------------

``clk`` enters at the south center and drives one tree from a root buffer
at (143.4, 31.9). Each macro clock pin gets a buffer of its own on the net
of the nearest register leaf, so every macro is clocked with its registers.
In closure-1 the tree has 43 branch buffers, 540 leaf buffers and 16 macro
buffers, and the 17 clock gates (each macro's capture gate and the BIST
controller's) hang on its upper branches. ``reg_clk`` enters on the north
edge and drives a root buffer beside the register block (116.0, 129.6) with
11 leaf buffers.

After the first placement the ``clk`` flops are cut west to east into 11
slices of equal count, one chain each. Chain 11 holds the 252 ``reg_clk``
flops. In closure-1 chains 0 to 9 hold 869 flops and chain 10 holds 860.
Chains 0 to 2 lie in the raw store, 4 and 5 in the first pass, 7 and 8 in
the color-difference store and 10 in the second pass, while 3, 6 and 9 span
the borders. Chain 7 also has 36 flops in the first pass, and chain 10 has 28
in the color-difference store.

What the chip must keep
-----------------------

The application processor carries three instances, each abutting defect
correction on the west and color correction on the east. The pixel and RGB
budgets count on that abutment.

- The LEF blocks M1 to M9 over the whole outline, so chip wires go around.
- The chip mesh must join the 13 M9 straps of each net.
- Instances stacked in a column need a routing channel between them for the
  register port and the test pins.
- Outline, pin edges and pin layers are fixed. The LEF of the release gives
  the pin positions along each edge.

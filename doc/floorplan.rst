Floorplan note
==============

The block is laid out west to east along its data flow, with the register
port on the north edge and the test pins on the south edge. Both grades
share this floorplan, which the specification (section Floorplan) derives.

.. image:: ../runs/release-8-demosaic.png
   :width: 60%

The routed 1.125 GHz grade (``demosaic``, run release-8, picture by ``make
final-picture``).

Outline and macros
------------------

The die is 282.42 x 141.21 um and the core 280.26 x 139.05 um (515 rows).

=========== =============== ============================================
region      x (um)          contents
=========== =============== ============================================
west strip  1.08 - 17.19    pixel input registers
raw store   17.19 - 103.56  macro rows north and south, window between
first pass  103.56 - 150.58 register block and BIST controller north
cd store    150.58 - 253.68 four macro columns, 12.50 um corridor above
second pass 253.68 - 281.34 RGB output registers
=========== =============== ============================================

Raw banks 0 and 1 are flush with the north core edge and banks 2 and 3 with
the south, each row as 256x64 (MY), channel, 256x32 (R0), 256x32 (MY),
channel, 256x64 (R0). Color-difference columns A to D (MY, R0, MY, R0) each
hold a 256x128 on the south edge under another bank's 256x64, with
channels between A and B and between C and D. Signal pins are on M4 on the
long edge that faces the channel. Channels are 18.11 um, halos 2 um, and
the corridor is blocked for placement.

Pins
----

Slots are 0.384 um apart, alternating M4 and M6 on the west and east edges
and on M5 on the others. The pin table in the Integration notes (section
Pins) is the contract.

============== ===== ===== ====================
group          edge  slots extent (um)
============== ===== ===== ====================
pixel          west  15    y 67.884 to 73.260
RGB            east  39    y 63.324 to 77.916
register       north 79    x 112.092 to 142.044
control        south 6     x 140.460 to 142.380
BIST           south 2     x 127.020 to 127.404
chains 0 to 11 south 24    x 45.996 to 258.732
============== ===== ===== ====================

Power grid
----------

- M1 and M2 rails of 0.018 um
- M5 of 0.12 um at 5.4 um, at 1.8 um over the macros
- M6 of 0.288 um and M7 of 0.544 um at 10.8 um
- M8 and M9 of 1.6 um at 21.6 um, 7 M8 pairs and 13 M9 straps per net,
  which are the supply pins

The static drop is 1.385% on ``VDD`` and 1.474% on ``VSS`` in the
1.125 GHz grade and 1.498% and 1.593% in the 1.25 GHz grade, worst at the
256x32 macros of raw banks 0 and 1 (run release-8). The limit is 2% per
rail, and these figures are estimates.

Clocks and scan chains
----------------------

``clk`` enters at the south middle and drives one tree from a root buffer,
with a buffer for each macro clock pin. The root buffer is placed at
(141.4, 48.6) in the 1.125 GHz grade and at (142.0, 26.2) in the 1.25 GHz
grade (run release-8). ``reg_clk`` enters on the north edge and drives a
tree below the register block.

Chains 0 to 10 take the ``clk`` flops west to east. By the median of their
flops, chains 0 to 2 lie in the raw store, 3 to 6 in the first pass, 7 to 9
in the color-difference store and 10 in the second pass. Chain 11 holds the
``reg_clk`` flops. At both grades the chains hold 879 flops (0 to 9), 870
and 260 (run release-8).

Spare cells
-----------

Clusters of 16 spares and a tie cell cover all six regions and are denser
over the control logic. Each grade has 52 clusters (892 cells), and every
register lies within 25.1 um of a spare of each kind (run release-8).

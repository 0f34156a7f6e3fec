Compact floorplan note
======================

The compact derivative (``demosaic_compact``) is revision 3 of the
1.125 GHz grade on a die 12% smaller. It keeps the base's data flow from
west to east, its pin sides, layers and order, and its macro order and
orientation, and drops the west strip. The specification (section Compact
derivative) derives its outline, regions, pins and grid.

.. image:: ../runs/release-8-compact.png
   :width: 60%

The routed layout (run release-8).

Outline and macros
------------------

The die is 264.60 x 132.30 um (35,006.6 um2 against the goal of
35,100 um2) and the core 262.44 x 130.14 um (482 rows).

=========== =============== ============================================
region      x (um)          contents
=========== =============== ============================================
raw store   1.08 - 87.46    macro rows north and south, window and pixel
                            input registers between
first pass  87.46 - 133.40  register block and BIST controller north
cd store    133.40 - 236.49 four macro columns, 3.59 um corridor above
second pass 236.49 - 263.52 RGB output registers
=========== =============== ============================================

The raw store stands flush with the core's west edge. Its banks 0 and 1
are flush with the north core edge and banks 2 and 3 with the south, each
row as 256x64 (MY), channel, 256x32 (R0), 256x32 (MY), channel, 256x64
(R0), with a 46.08 um band between the rows. Color-difference columns A to
D (MY, R0, MY, R0) each hold a 256x128 on the south edge under another
bank's 256x64. Signal pins are on M4 on the long edge that faces the
channel. Channels are 18.11 um, halos 2 um, and the corridor is blocked for
placement.

Pins
----

Slots are 0.384 um apart, alternating M4 and M6 on the west and east edges
and on M5 on the others. The die's middle faces column A's halo, so
``clk`` enters at x 130.00 um, 2.3 um west of it, and chain 6's pins lie
east of the control group. The derivative's pin table in the Integration
notes (section Compact derivative) is the contract.

============== ===== ===== ====================
group          edge  slots extent (um)
============== ===== ===== ====================
pixel          west  15    y 63.468 to 68.844
RGB            east  39    y 58.860 to 73.452
register       north 79    x 95.436 to 125.388
control        south 6     x 129.228 to 131.148
BIST           south 2     x 110.412 to 110.796
chains 0 to 11 south 24    x 31.308 to 249.036
============== ===== ===== ====================

Power grid
----------

- M1 and M2 rails of 0.018 um
- M5 of 0.12 um at 5.4 um, at 1.8 um over the macros
- M6 of 0.288 um and M7 of 0.544 um at 10.8 um
- M8 and M9 of 1.6 um at 21.6 um, 6 M8 pairs and 12 M9 straps per net,
  which are the supply pins

The M8 pairs are centred on the core's height, with the ``VSS`` straps at
y = 10.85 + 21.6k um (k = 0 to 5) and the ``VDD`` straps 2.6 um above, so
each raw macro row has two pairs over it. The static drop is 1.332% on
``VDD`` and 1.508% on ``VSS``, worst at clock buffers at (130.63, 81.27) in
the first pass and at (216.65, 64.26) in the color-difference store (run
release-8). The limit is 2% per rail, and these figures are estimates.

Clocks and scan chains
----------------------

``clk`` enters on the south edge and ``reg_clk`` on the north edge
(x 112.332), each driving one tree as in the base. The ``clk`` insertion
delay is 95.3 to 246.5 ps in the flow's report and the sign-off skew
49.1 ps (run release-8).

Chains 0 to 10 take the ``clk`` flops west to east and chain 11 the
``reg_clk`` flops. They hold 878 flops (0 to 9), 874 and 260 (run
release-8).

Spare cells
-----------

The five regions hold 49 clusters (841 cells), and every register lies
within 25.7 um of a spare of each kind (run release-8).

place-1: first placement of the full design
============================================

The synthesized netlist of synth-d8 was floorplanned, swapped to scan flops,
placed, stitched into chains and placed in detail. Setup was judged at the
SS corner with ideal clocks and placement parasitics, and a global route was
run for congestion only.

.. image:: place-1.png

============================== =====================================
figure                         value
============================== =====================================
die (um)                       282.42 x 141.21
utilization                    51.94% at floorplan, 52.54% placed
channels, narrowest row (um)   18.108, 14.04
north corridor (um)            13.05, blocked for placement
scan chains                    11 of 867 ``clk`` flops, 1 of 252 ``reg_clk`` flops
SLVT share                     11.3% of cells
setup WNS, TNS (func, mbist)   +59.3 ps, 0
hold WNS (ideal clocks)        -11.2 ps
global route overflow          0 (after 4 extra iterations)
============================== =====================================

Before the repair step at placement, the same netlist read between -4.9 and
-83 ps depending on small outline changes. The worst path ran from the
color-difference store's column select, with a fan-out of 40, into the
window's difference registers, the same path that synthesis reported. Setup
repair at placement took 6 s and left +59.3 ps, which meets the 5% mark
(-44 ps) of the trial netlist with margin.

Global routing starts with 11,269 tracks of overflow and ends with none. The
tightest gcell is 119% full at (198, 1), over a color-difference column at
the south edge, and 2.3% of the die is above 100%. Metal use is highest on M6
(13%) and M3 (12%). Hold at ideal clocks is left to repair after the clock
tree.

Not checked here: clock trees, hold repair, routing, IR drop and DRC on the
power grid (the M6 to M9 via stacks report a cut-size warning).

synth-d8: first full synthesis, DIRECTIONS = 8
==============================================

The whole RTL was synthesized at full size with eight first-pass directions,
at the SS corner with LVT as the main flavor and SLVT allowed, against the
functional constraints (889 ps).

============================ ===========
figure                       value
============================ ===========
cells                        45,982
registers                    9,789
cell area (um2)              19,074
SLVT cells                   573 (1.2%)
estimated setup slack (ps)   0
============================ ===========

Synthesis met the clock by its own layout estimate, with no spare time, and
reported that a build for speed would leave about 213 ps. Its unrepaired path
report shows the color-difference store's column select (a fan-out of 118)
followed by the difference decode at -121 ps. That path is watched at
placement.

We keep ``DIRECTIONS`` = 8. The count of 45,982 cells is the nearest of the
allowed settings to the planned 50,000, because every lower setting removes
cells (a direction unit is roughly 1,000 cells) and none adds them. The
register count fits the scan plan: about 9,700 ``clk`` registers against
11 chains of 1,100 (12,100 places), with the ``reg_clk`` registers in their
own twelfth chain.

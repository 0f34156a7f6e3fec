spares-1: the spare stage in working builds
===========================================

The spare stage was first run on the 1.25 GHz grade's floorplan of release
1.2 in a working build (commit 1de6346 with the stage uncommitted), then
taken through the flow and parts of the sign-off for both grades. Four
results changed the stage or the flow before the clean run closure-4.

Count. The first rule split a tile over the control logic into four and
gave each cluster 20 cells (six inverters and four AOI22 by the mix):
69 clusters and 1,459 cells, 2.8% of the placed cells, over the 1 to 2%
aimed at. Twelve of the 28 first-pass clusters came from the split. A
split into two across the tile's longer side and the 16-cell cluster that
``make spare-mix`` derives gave 55 clusters and 943 cells (1.8%), with
every register still within 25.5 um of each kind::

    spares: 1459 cells in 69 clusters        (first rule)
    spares: 943 cells in 55 clusters         (the rule as committed)

Equivalence. The placed netlist against the synthesized one, with the
registers paired one to one as until release 1.2, stopped undecided::

    demosaic_place  exit 2  Verdict: INCONCLUSIVE (exit 2): unmatched-registers
    registers without partner (none found): candidate spare_c00_flop_0, ... and 110 more

The spare flops have no partner in the synthesized netlist. With the
registers free (the mode of the first proof) the same pair was proved
equivalent in 10 s, and a copy with one register's D moved onto a spare
flop's output was found not equivalent, so the free proof still sees a
spare that reaches the function.

Names. The sign-off's structure check stopped on the first layout, because
the tie cell and its net had one name::

    ERROR: Cannot add cell `\spare_c00_tie_lo' because a signal with the
    same name was already created

The tie net is now ``spare_cNN_low``. The open timer had also read that
net's SPEF nodes as pins of the tie cell (7,218 faults in the hand-off
read-back), which the new name ends as well.

Timing. ``signoff run --only timing,structure`` on both grades' layouts
with the renamed net passed every item (setup +26.7 ps at 800 ps and
+42.4 ps at 889 ps, hold +8.2 and +8.8 ps at FF). The layouts were byte for
byte those of closure-4.

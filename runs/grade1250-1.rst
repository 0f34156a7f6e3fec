grade1250-1: where the design stands at 800 ps
==============================================

The 1.25 GHz grade (``demosaic_1250``) runs the core clock at 800 ps in the
functional and memory test modes, against 889 ps in the 1.125 GHz grade.
This run times two layouts at 800 ps, at the SS corner, with
flow/path_classes.tcl, which classes every failing path (or, where none
fails, the worst path to each of the worst 2,000 endpoints of each clock)
by the unit that it starts and ends in:

1. The finished layout of release 1.1 (commit 7a4f3a2, run release-2), with
   the slow-corner extraction of its sign-off (run closure-2, the same
   layout), and the constraints of the 1.25 GHz grade.
2. The placed layout of a first build of the 1.25 GHz grade at commit
   d7c6bf5: synthesis at 800 ps from the same RTL, then the floorplan and
   placement of the 1.125 GHz grade, unchanged (``make GRADE=demosaic_1250
   place path-classes``). Placement timing uses ideal clocks and placement
   parasitics.

In the tables, *levels* is the most cell arcs on one path of the class, and
*wire* is the share of the data arrival spent in interconnect delay (net
arcs); the load that a wire puts on its driver counts as cell delay.

Release 1.1 at 800 ps
---------------------

Functional mode (the memory test mode gives the same figures, since the
failing paths are the same)::

    worst slack -49.6 ps
    tns max -8212.8
    failing endpoints 456

    start unit -> end unit                        paths     worst   neg. sum levels  wire%
    u_first_pass.u_norm_recip -> u_first_pass        27     -49.6     -658.9     20   0.7%
    u_first_pass.g_direction[*] -> u_first_pass      52     -45.8    -1229.1     26   0.5%
    u_refine -> u_refine                            112     -42.6    -1769.9     30   0.8%
    u_refine.u_norm -> u_refine                      57     -38.1    -1231.1     22   1.3%
    u_raw_window -> u_first_pass.g_direction[*]      34     -38.1     -551.9     22   0.5%
    u_refine.u_norm -> u_refine.u_norm               22     -37.4     -551.9     20   0.7%
    u_first_pass.g_direction[*] -> u_first_pass.g_direction[*]     15     -36.8     -211.8     26   0.5%
    u_first_pass -> u_first_pass.g_direction[*]      51     -36.3     -851.7     26   0.8%
    u_first_pass -> u_first_pass                     29     -34.6     -454.0     28   0.4%
    u_first_pass.u_norm_recip -> u_first_pass.u_norm_recip     22     -31.5     -415.6     21   0.7%
    u_cd_window -> u_refine                          15     -24.7     -143.9     18   0.5%
    u_frame_ctrl -> u_frame_ctrl                      5     -21.2      -50.3     21   0.7%
    u_refine -> u_refine.u_norm                       1     -10.8      -10.8     16   1.1%
    u_cd_store -> u_cd_window                        13      -9.0      -77.2     21   3.6%
    u_first_pass -> u_first_pass.u_norm_recip         1      -4.8       -4.8     16   1.3%

    cell arcs on these paths: 9339; LVT 5867, SLVT 3472, macro 0, other 0
    most frequent cells: FA 3680, INV 1735, AO21 469, MAJ 398, OR2 290, AO32 278, NOR2 274, AND2 261, NAND2 219, XOR2 198, ...

    worst paths (slack, start, end, levels, cell/wire/data delay in ps, LVT/SLVT arcs)
      -49.6 u_first_pass.u_norm_recip.r1[13]$_DFF_P_/QN -> u_first_pass.quotient_high_8[31]$_DFF_P_/D | 19 levels | 727.4/4.5/731.8 | 16/3
      -45.8 u_first_pass.g_direction[2].u_green_direction.green[3]$_DFF_P_/QN -> u_first_pass.product_low_4[2][18]$_DFF_P_/D | 23 levels | 707.6/3.2/710.8 | 11/12
      -42.6 u_refine.weight_3[2][2]$_DFF_P_/QN -> u_refine.own_high_4[2][17]$_DFF_P_/D | 21 levels | 651.9/3.3/655.2 | 8/13
      -41.3 u_refine.other_high_4[0][0]$_DFF_P_/QN -> u_refine.other_product_5[0][25]$_DFF_P_/D | 27 levels | 699.4/1.8/701.2 | 25/2
      -38.1 u_raw_window.win[144]$_DFF_P_/QN -> u_first_pass.g_direction[1].u_green_direction.candidate_1[12]$_DFF_P_/D | 20 levels | 725.6/4.1/729.6 | 13/7

What the report shows:

- Every failing path lies inside the arithmetic of the two passes: the
  reciprocal and the normalizing divide of the first pass
  (``u_norm_recip`` into the quotient registers), the eight direction
  weights and their products (``g_direction``), and the weights, products
  and divide of the refinement (``u_refine``, ``u_refine.u_norm``). No port
  path, no path into or out of a macro and no crossing fails.
- The paths are cell delay: wires take under 1.5% of the arrival on every
  class but one (3.6%, store to window). Full adders (FAx1, the only size
  that the library has) are 39% of the cell arcs, and one sum output with a
  load of three pins took 112 ps on the worst path.
- The 889 ps layout already uses SLVT on 37% of the arcs of these paths
  (4.7% of all cells). What decides the grade is the logic's depth and the
  adders' drive, not the placement.
- The clock tree launches the worst paths 20 to 30 ps after it clocks their
  captures (209.7 ps against 179.1 ps plus 21.7 ps of reconvergence on the
  worst one), which costs those paths directly.
- Into the macros the release layout has +30.6 ps in the functional mode
  (+119.6 at 889 ps) and +218.8 ps in the memory test mode; from the macros
  +463.3 ps (flow/macro_paths.tcl with the 1.25 GHz constraints).

First 800 ps build at placement
-------------------------------

Synthesis at 800 ps gave 44,433 cells (43,346 at 889 ps) with 1,006 SLVT
cells (2.3%; 675 and 1.6% at 889 ps), and its estimate met 800 ps by 5 ps.
At placement, in both modes::

    worst slack 53.5 ps
    tns max 0.0
    failing endpoints 0

    start unit -> end unit                        paths     worst   neg. sum levels  wire%
    u_first_pass -> u_first_pass                    145      53.5        0.0     26   0.4%
    u_refine -> u_refine                            453      54.8        0.0     26   0.8%
    u_first_pass -> u_first_pass.g_direction[*]     112      55.7        0.0     20   1.5%
    u_refine.u_norm -> u_refine.u_norm               28      59.5        0.0     22   0.9%
    u_raw_window -> u_first_pass.g_direction[*]     205      64.5        0.0     22   0.7%
    u_first_pass.u_norm_recip -> u_first_pass.u_norm_recip     28      66.0        0.0     24   0.4%
    u_refine.u_norm -> u_refine                     104      66.1        0.0     23   3.1%
    ...
    u_frame_ctrl -> macro                            74     110.8        0.0     15   4.9%
    u_cd_store -> macro                              73     129.3        0.0     11   5.6%

    cell arcs on these paths: 34856; LVT 17341, SLVT 17515, macro 0, other 0
    most frequent cells: FA 9701, INV 6730, MAJ 1656, AO32 1525, AO21 1402, AND2 1263, OR2 1247, ...

The same classes lead, now with SLVT on half of their arcs. The flow's own
report on the same build went on to +22.2 ps after the clock tree and its
repair and +24.9 ps (SS) / +8.9 ps hold (FF) on the finished layout, with no
router violation. Run grade1250-2 is that layout's sign-off.

Before and after, at 800 ps and SS, functional mode (the first column is a
finished layout with propagated clocks, the second a placed one with ideal
clocks, so the second does not yet carry the tree's skew):

=================================== ======================= =======================
figure                              release 1.1 layout      first 800 ps build,
                                                            placed
=================================== ======================= =======================
worst slack                         -49.6 ps                +53.5 ps
total negative slack                -8,212.8 ps             0
failing endpoints                   456                     0
SLVT share of the classed paths'    37% (failing paths)     50% (worst path to the
cell arcs                                                   worst endpoints)
full adders among those arcs        39%                     28%
synthesized cells (SLVT)            43,346 (675)            44,433 (1,006)
=================================== ======================= =======================

Unchecked here: hold, the other corners, the macro paths of the new build
and everything after placement. Run grade1250-2 signed off that build's
layout first, and run closure-3 the grade's final layout.

From these figures the specification (section The 1.25 GHz grade) sets the
grade's plan.

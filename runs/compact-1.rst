compact-1: trial of the compact derivative's outline, and its first sign-off
============================================================================

Revision 2's netlist (the patched copy's synthesis at 889 ps, 43,376 cells)
was placed and globally routed on the derivative's outline in a working
build, then taken to a routed layout and a whole sign-off, before the
outline was written down (commits 5e8cf22 to 5f51127 hold the scripts as
they stood after the fixes below). The derivative's floorplan (Specification,
section Compact derivative) was reviewed twice on these figures, each time
by a reviewer with no part in it (review rows R28 to R34).

Outline and placement
---------------------

The floorplan took the largest 2:1 die of whole rows within 35,100 um2::

    die_um 264.600 132.300
    core_um 1.080 1.080 263.520 131.220
    utilization_pct 58.95
    raw_store_um 1.08 87.46
    first_pass_um 87.46 133.40
    cd_store_um 133.40 236.49
    second_pass_um 236.49 263.52
    north_corridor_um 3.59 blocked 1

The die's middle faced color-difference column A's halo, so the control
group moved 2.3 um west (``clk`` at x 130.00). The placement put 48 spare
clusters (824 cells) and cut 11 ``clk`` chains of 872 to 878 flops and the
``reg_clk`` chain of 260. Setup at placement, SS, func (``make
path-classes``), none failing::

    u_refine -> u_refine                            474      41.9        0.0     29   1.5%
    u_raw_window -> u_first_pass.g_direction[*]     223      43.4        0.0     20   0.5%
    u_first_pass.u_norm_recip -> u_first_pass        32      44.8        0.0     20   0.5%
    u_cd_store -> u_cd_window                       119      58.5        0.0     22   6.8%

Region densities at placement (``make region-density``), against the
1.125 GHz base of release 1.4:

===================== ============== ==============
region                base           derivative
===================== ============== ==============
west strip            0.7%           none
raw band              46.7%          45.8%
raw channels, south   14.6%          25.9%
raw channels, north   13.8%          19.7%
first pass            47.7%          46.9%
cd channels           50.4%          53.6%
second pass           15.8%          30.6%
===================== ============== ==============

The base's west strip held only the 15 pixel registers, which now sit at
the band's west end, and the cells that the smaller passes could not take
went into the second pass and the raw channels. No region is near the
placement density of 0.62.

Global route of the placement (``flow/report.tcl``)::

    [INFO GRT-9038] Overflow of the first routes: 12679 tracks on 6270 gcell edges, 6270 edges short of tracks.
    [INFO GRT-9038] Overflow: 24 tracks on 24 gcell edges, 24 edges short of tracks.
    Total          5390383        665483           12.35%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (137.9, 86.6) (140.2, 88.9) um: 120% of what detailed routing can fill; 3.8% of the die is above 100%.

The base's first route was short of 9,146 tracks and its tightest area was
121%, so the outline adds first-route demand (mostly in the
color-difference channels) but no overflow that the router's iterations do
not clear.

Static drop
-----------

The sign-off's drop check cannot run on a placement (``extraction found no
routed net``), so the trial used the flow's own analysis
(``make ir-place``) with one input activity of 0.2 and the libraries' macro
power, read against the same run on the base's placement:

============ ============== ==============
rail         base           derivative
============ ============== ==============
VDD          11.26%         8.47%
VSS          9.65%          9.92%
============ ============== ==============

These figures say nothing against the 2% limit by themselves (the activity
and the macro power are not the workload's), only that the derivative's
grid does about as well as the base's. Both runs warn that 8 macro supply
pins of each net have metal that no wire joins (the stacked
color-difference macros), alike in the base and the derivative. The
sign-off's drop on the routed trial layout settled it: 1.215% on VDD and
1.347% on VSS, worst at raw bank 2's 256x32 macro (40.1, 22.3), against
1.386% and 1.474% in revision 2 of the base.

First sign-off
--------------

The trial layout routed with no violation (flow report, setup +29.7 ps at
SS, hold +8.25 ps at FF), and the whole sign-off gave::

    SIGNOFF FAIL demosaic_compact (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The record check failed only because runs/signoff.csv had no row for the
level yet. Setup +34.2 ps (func, SS), hold +8.2 ps (FF), 105.5 mW, 61.11%
final utilization. Of the own checks every one passed but the floorplan
check, which failed on the pin order that review row R29 had found::

    FAULT: pins on the south edge are not in the order of doc/pin_table.rst
      south edge, place 16: scan_in[6], doc/pin_table.rst has rst_n

Fixes that followed
-------------------

- Chain pins keep the side of the control and BIST groups that they have in
  the base's table (R29); chain 6 moved from x 128.08 to 152.65.
- A chain pin's whole slot must clear a halo (R30); chains 1 and 2 moved one
  and two slots.
- The first pass must be at least 34.4 um (R32).
- The note's strap, band and column figures were corrected (R31, R33).

The layout was built again with these (the pin table regenerated with
``PIN_TABLE=``, then placed from it): the floorplan check passes with
``pin order: every edge as in doc/pin_table.rst``, setup +27.4 ps and hold
+8.9 ps in the flow's report. Its sign-off is run release-6.

Checks seen failing
-------------------

Each new stop and check was given a bad input once:

- a first pass of 21.89 um (``FIRST_PASS_SHARE`` 0.3): ``the first pass is
  21.89 um wide, under 34.4 um``
- the same split with the width stop off
  (``scripts/faults/compact_first_pass_narrow.tcl``): ``pin reg_addr[0] on
  the north edge faces macro u_raw_store.g_bank\[1\].u_bank.u_ram_wide.u_macro``
- an area goal of 34,000 um2: ``the color-difference columns and their halo
  need 128.55 um of core height, the core has 127.98 um``
- an area goal of 34,400 um2, placed (``scripts/faults/compact_outline_off.tcl``),
  held by the floorplan check to the derivative's settings: ``FAULT: start
  utilization 60.18% is not within a point of 59%``
- the trial layout, for the pin order, as above

Not seen failing: the stop on a raw macro row without an M8 strap, because
no setting of the derivative moves the mesh off the rows.

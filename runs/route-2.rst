route-2: physical fixes, RTL freeze and the whole sign-off
===========================================================

route-1 left router markers at the stacked color-difference macros, DRC in
the power grid's via stacks, and no power or IR figures. This run carries the
fixes below, the frozen outline, and the corrected testbench. The whole
sign-off ran on it with ``--record``.

.. image:: route-2.png

Causes and fixes:

- Router markers (4, M4 spacing). The 256x64 macro of each color-difference
  column abutted the 256x128 macro below it, and its lowest output pin, 48 nm
  above its edge, had no legal exit on M4. The upper macro now stands two M4
  tracks (0.528 um) higher. The north corridor shrinks from 13.05 to 12.50 um
  and stays blocked for placement.
- Deck DRC (81 M7 width, 1,049 V6 spacing). The via stacks from M6 to M9 left
  M7 pads as wide as the M9 straps. The grid now has M7 straps of 0.544 um at
  10.8 um, one via step per metal pair, and the cut pitches the kit needs.
- IR drop. A first power run read 3.49% on VDD and 3.17% on VSS, worst at the
  raw store's north narrow macro, which drew its 4 to 6 mW through one M5
  strap per net. The macro straps went from 5.4 to 1.8 um pitch and M7 to
  10.8 um.
- Scan. Placement now cuts the scan-input setup paths once the chains exist,
  after a clean build showed repair rebuilding the ends of two chains.

================================ ================ =================
figure                           route-1          route-2
================================ ================ =================
setup slack, func SS             +36.2 ps         +34.5 ps
hold slack, func FF              +7.3 ps          +7.5 ps
router markers                   4                0
deck DRC markers (judged)        1,130            0
IR drop VDD / VSS                not run          1.41% / 1.50%
power (TT, workload)             not run          107.2 mW
clock skew, port skew, slew      22.2, 12.3, 36.2 15.9, 10.4, 33.5 ps
utilization                      53.39%           53.50%
================================ ================ =================

Sign-off verdict, excerpt::

    PASS  size structure design crossings equiv coverage bench lvs placement
          grid parasitics electrical corners slack routing macros
          constrained exceptions clocks sdc power rtl gatesim drc ir mutants
          goals
    N/A   rebuilt frozen antenna levels faults
    FAIL  record  fail pending/*: nothing fails under the pending row
                  demosaic:record: remove the row
    figures: setup_slack_ns=0.0345 hold_slack_ns=0.0075 ir_drop_pct=1.50
             mutants_percent=93.3 control_mutants_percent=100
             lines_percent=100 branches_percent=100 drc_violations=0

The only failure was the pending row that stood for the missing record,
which this run wrote. The row is removed. The project's own checks (floorplan
and scan on the final layout, MBIST path rules, scan shift through all 12
chains, four-state reset) pass on the same layout.

Not checked: the DRC deck judges a sample of 87 of the 435 windows of the
die. The SRAMs have typical-only timing views and abstract power figures, so
the slack on their paths and the IR drop are estimates. Two mutants survive
(a bank-select bit that reads the same pair two pairs early, and the BIST
controller's clock-gate enable stuck at 1, which only saves power); both are
within the limits.

Integration notes
=================

``demosaic`` is delivered as a flat hard block. The application processor
carries three instances, one per camera pipe, each between defect correction
on the west and color correction on the east. Raw pixels enter on the west
edge and RGB leaves on the east edge, the register port is on the north edge
and the test pins are on the south edge. The block holds 16 single-port SRAM
macros, March C- memory BIST and 12 scan chains.

The function, the registers and the outcome of every access are in the
Demosaic engine specification and the Interface specification. The outline,
the pins and the power grid are in the Floorplan note and the Compact
floorplan note, and what the chip must keep around each instance is in the
specification (section What the chip must keep). These notes give what the
chip team needs to connect, time and test the three instances.

Speed grades
------------

The block comes in two speed grades from one RTL, one outline and one pin
plan. They differ only in the core clock of the functional and memory test
modes; ``reg_clk`` (4.0 ns), scan shift (5.0 ns), the port budgets in ns,
the latency (36 cycles) and the function are the same.

============== ========== ======================== ============================== ===========================
grade          ``clk``    mode constraints         views                          sign-off configuration
============== ========== ======================== ============================== ===========================
1.125 GHz      889 ps     ``constraints/*.sdc``    ``build/demosaic/handoff/``    ``signoff/demosaic.toml``
1.25 GHz       800 ps     ``constraints/``         ``build/demosaic_1250/``       ``signoff/demosaic_1250``
                          ``demosaic_1250/*.sdc``  ``handoff/``                   ``.toml``
============== ========== ======================== ============================== ===========================

``make GRADE=demosaic_1250 ...`` builds and checks the 1.25 GHz grade;
``GRADE`` defaults to the 1.125 GHz grade (``demosaic``). The two grades
are separate layouts: a chip takes every view of one grade from that
grade's folder and mixes none. The file names inside the folders are the
same, so the folder names the grade. The pin table below holds for both.

Every level is laid out on all layers from revision 3 (release 1.7), so
every view of every level is new from that release on. Figures marked
release-8 come from those layouts (run release-8, a sign-off of all three
levels from a clean checkout), their sign-off reports and the read-back of
their views. The 1.25 GHz grade's figures are given in the section The
1.25 GHz grade.

Revisions
---------

Revision 3 ships, at both grades and in the compact derivative. It is
revision 2's RTL with frame control changed and a new ID (Interface
specification, section Revisions), and each level is laid out from it on
all layers, with the outline, pins, pin table, port budgets, modes and
register map of the earlier revisions.

=========== ========== ============== ============== =====================
level       revision   ID             ``rst_n`` low  build folder
=========== ========== ============== ============== =====================
1.125 GHz   3          0x444D5303     8 cycles       ``demosaic``
1.25 GHz    3          0x444D5303     8 cycles       ``demosaic_1250``
compact     3          0x444D5303     8 cycles       ``demosaic_compact``
=========== ========== ============== ============== =====================

The ``rst_n`` column is the shortest pulse that the chip's reset controller
may give, in ``clk`` cycles. Software tells the revisions apart by reading
ID (address 0x00) after reset.

Revision 2 (ID 0x444D5302) was a change of revision 1 in the metal layers
alone (ECO 1), and shipped in releases 1.4 to 1.6. Since every level of
revision 3 is a new layout, a chip that took revision 2 takes every view of
revision 3 anew, although the pins and the outline are the same. The scripts of ECO 1 stay in the tree outside the
build and run at commit 7b01b95.

Compact derivative
------------------

The compact derivative (level ``demosaic_compact``, from release 1.5) is
the 1.125 GHz grade on a smaller outline, for a chip slot 12% smaller than
the base's. It is its own layout, made on all layers from revision 3's RTL
like the two grades, and its views are written to
``build/demosaic_compact/handoff/`` with the same file names as every other
level's.

The same as the 1.125 GHz grade:

- the function, the ID (0x444D5303), the register map and the outcome of
  every access, and the 8-cycle ``rst_n`` minimum
- ``clk`` at 889 ps, ``reg_clk`` at 4.0 ns, shift at 5.0 ns, the port
  budgets, the latency of 36 cycles and the modes and their constraints
- the pin sides and layers, the order of the ports along every edge and
  the slot pitch of 0.384 um, 12 scan chains and the MBIST status map

What differs:

- The die is 264.60 x 132.30 um (35,006.6 um2) against 282.42 x 141.21 um,
  so the LEF has a new size and the chip's slot, its abutment and its mesh
  follow it. The M9 supply straps are 12 per net, at the base's x positions.
- Every pin has a new position, given in the table below. On the west and
  east edges the groups stay centred on the band and on the core's middle,
  on the north edge on the first pass, and on the south edge ``clk`` enters
  at x 130.00 um, 2.3 um west of the die's middle. A neighbor must mirror
  the derivative's pixel and RGB groups, not the base's.
- The timing views, the SPEF, the scan chains (cut from the derivative's
  placement) and the spare map are the derivative's own.

.. include:: pin_table_compact.rst

Views
-----

``make handoff`` writes the views of a grade from its final routed database
into ``build/GRADE/handoff/``, and rebuilds the layout first if any of its
inputs has changed. The timing views and parasitics are written in one session for
each corner, because with both corners loaded the fast view would take the
slow clock-to-output delays. The timing views are written from copies of the
mode constraints without ``set_driving_cell`` and ``set_timing_derate``. A
driving cell would add its delay at the clock port into every arc, and the
timing model put the 5% OCV derate into its setup and hold arcs but not into
its clock-to-output arcs. The views therefore hold the corner's figures
without derate, and the chip applies its own OCV to the block's arcs as to
any cell. The SDC views keep the derate for timing the block flat.

``make handoff`` also puts the level's one-page floorplan note beside the
views (``floorplan.html``, with its picture), the Compact floorplan note for
``demosaic_compact`` and the Floorplan note for the other levels.

=============================== ==========================================================
file                            content
=============================== ==========================================================
``demosaic.gds``                layout with the standard cells merged, SRAMs as empty cells
``demosaic.lef``                abstract with pins, supply pins and every layer blocked
``demosaic.v``                  netlist for timing and simulation, without taps and fillers
``demosaic_pg.v``               netlist for LVS, every cell, with supply connections
``demosaic_slow.spef``          parasitics for the SS corner
``demosaic_fast.spef``          parasitics for the FF corner
``demosaic_func_slow.lib``      timing view, functional mode, SS (0.63 V, 100 C)
``demosaic_func_fast.lib``      timing view, functional mode, FF (0.77 V, 0 C)
``demosaic_mbist_slow.lib``     timing view, MBIST mode, SS
``demosaic_mbist_fast.lib``     timing view, MBIST mode, FF
``demosaic_shift_slow.lib``     timing view, scan shift, SS
``demosaic_shift_fast.lib``     timing view, scan shift, FF
``demosaic_func.sdc``           block constraints, functional mode
``demosaic_mbist.sdc``          block constraints, MBIST mode
``demosaic_shift.sdc``          block constraints, scan shift
``scan_chains.txt``             each chain's scan ports, clock, length, inversion and end
                                flops
``scan_order.txt``              every flop by chain and position from ``scan_in``, and
                                whether the shifted bit reaches it complemented
``mbist_status.txt``            each BIST_STATUS macro bit with its store, bank, word
                                width, macro master, fail pin and macro instance
``spare_cells.txt``             each spare cell with its cluster, kind, cell, clock, scan
                                chain and position, placement and tie net
=============================== ==========================================================

The scan maps are traced along the stitched chains in the database, and the
MBIST map from each ``reg_rdata`` bit back through the register stages to
the one macro that it reaches. Its header gives the register address
(BIST_STATUS at 0x07) and the depth of ``mbist_fail`` (OR of every macro,
7 register stages). The maps follow any change of the layout and take
precedence over the tables below.

Read-back
---------

``make handoff-readback`` reads the views as the chip team will, each in a
fresh session of the open tools. It is one of the project's own checks
after the sign-off, and it fails on any message while reading, any
unmatched object and any missing arc.

- KLayout reads the LEF, with the kit's layer map, and the GDS. Every LEF
  pin must have a labelled pin shape on the same layer at the same place in
  the GDS, no GDS pin may lack a LEF pin, and the outlines must be equal.
  Every LEF signal pin must also have its shape centered on the position
  and layer of the pin table below, and the two must name the same ports.
- The open timer reads the netlist, the SPEF of the corner and the
  stand-alone SDC of each mode. A ``source`` line or a path into a tool
  folder in the SDC is a fault, and so is a port that is neither a clock,
  constant, unconnected nor on a timed path, any unconstrained endpoint,
  and any register whose active clock edge does not arrive at its clock pin
  or whose data pins are unconstrained. No mode has an exception.
- A second timer session reads each mode's Liberty view alone, with the
  block's clocks, drivers and loads and propagated clocks. Its pins and
  conditions must equal the netlist ports and the corner's libraries, and
  every port that the netlist times must have an arc of the same side.
- The timing views are held to the netlist. For each mode and corner one
  boundary, made from the mode's SDC (its clocks, port delays counted from
  the clock port instead of the reference pin, driving cells, loads,
  constant ports and propagated clocks), is put once on the Liberty view
  alone and once on the delivered netlist with the corner's SPEF. For every
  port the input setup and hold figures and the output's largest and
  smallest clock-to-output delay, each counted from the edge at the clock
  port, must agree within 2 ps. The same comparison is made at a second
  point, with every driver one size down (BUFx2) and every load doubled, so
  that the tables are read between their index points. Its bar is 3 ps, the
  2 ps plus the largest interpolation error of the views' tables, which the
  tables' second differences put at 0.95 ps at SS.
- The scan and MBIST maps are held to the delivered netlist alone, with the
  pin functions of the corner's libraries. Each chain is followed from
  ``scan_in[k]`` through every flop's scan input and output to
  ``scan_out[k]``, through buffers, inverters and gates whose other inputs
  are held in shift, and must match the chain map and the scan order in
  count, order, end flops, complement and inversions. Each BIST_STATUS bit
  is followed back from its ``reg_rdata`` bit, one register stage at a time
  through data inputs only, to exactly one collar fail flag, and that flag
  must read the macro that the MBIST status map names.
- The router reads the LEF with the kit's technology LEF in a pin-access
  trial. A top generated into the read-back folder holds the block, fixed,
  in the middle of a die with 20 um of margin on every side, and one die pin
  for each signal pin on the same edge and layer at the same place along
  the edge, with one net per pair. The supply pins get no net. The tracks
  continue the block's own grid across the margin. After global and
  detailed routing, a pin counts as reached when a wire on the pin's layer
  overlaps its shape and the net's wires join it to its die pin. The global
  router must finish without overflow, the detailed router's report must
  hold no violation, and no routed shape may lie inside the outline except
  on the net's own pin shape.

In run release-8 every session passes at every level:

============================ =====================================================
session                      result
============================ =====================================================
LEF and GDS                  163 LEF pins on their GDS shapes, outline 282.42 x
                             141.21 um (both grades) or 264.60 x 132.30 um
                             (derivative), 161 of 161 signal pins as in the
                             level's pin table
func and mbist views         262 port arcs each, at SS and FF
shift views                  304 port arcs each, at SS and FF
netlist, every mode, corner  161 ports, no faults, all 9,936 registers
                             clocked in each grade (9,808 flops, 112 spare
                             flops and 16 macros) and all 9,930 in the
                             derivative (106 spare flops)
spare cell map               892 spares in 52 clusters in each grade and 841 in
                             49 in the derivative, as in the netlist, every
                             spare flop at its place in the scan order
============================ =====================================================

The tables below are also from run release-8, in which every level ran each
read-back on its own views. The LEFs of the two grades are byte-equal, and
the derivative has its own. In the pin-access trial every route is one
straight wire of about 20 um on the pin's layer, with no via.

====================== ============ ============ ========== ======== ===============
level                  LEF          pins reached violations overflow wire in outline
====================== ============ ============ ========== ======== ===============
``demosaic``           base outline 161 of 161   0          none     none
``demosaic_1250``      base outline 161 of 161   0          none     none
``demosaic_compact``   compact      161 of 161   0          none     none
====================== ============ ============ ========== ======== ===============

The trial failed as it should on a copy of the LEF with ``pix_data[0]``
moved 2 um into the outline, under the obstruction, on the 1.125 GHz
grade's views of revision 3 (and of release 1.6 in run release-7). The
global router overflowed there, and the detailed router left one short on
M6 with its wire running 2 um into the block.

Every chain and status bit matches its map at every level:

====================== ================================ =========== ===========
level                  flops on chains 0 to 9, 10, 11   inversions  status bits
====================== ================================ =========== ===========
``demosaic``           879, 870, 260 (9,920)            chains 0-9  16 of 16
``demosaic_1250``      879, 870, 260 (9,920)            chains 0-9  16 of 16
``demosaic_compact``   878, 874, 260 (9,914)            none        16 of 16
====================== ================================ =========== ===========

The inversions column gives the chains whose map says that the shifted bit
leaves ``scan_out`` complemented. Each status bit reaches its collar's fail
flag six register stages back from ``reg_rdata`` and its macro at the
eighth, and ``mbist_fail`` reaches all 16 macros through 7 stages. The check
failed on a scan order with the flops at positions 10 and 11 of chain 3
swapped, and on a status map with bits 16 and 17 (the two macros of raw bank
0) swapped, on the 1.125 GHz grade's views of revision 3 and of release 1.6
(run release-7).

The worst difference between view and netlist, in ps, at the SDC's drivers
and loads and at the weak point (the func and mbist views are equal). The
figures over the bar are those of listed arcs:

====================== ============= ============= ============= =============
level                  func SS       func FF       shift SS      shift FF
====================== ============= ============= ============= =============
``demosaic``           1.26 / 1.23   0.78 / 0.99   1.84 / 1.78   0.98 / 1.15
``demosaic_1250``      0.92 / 0.79   0.58 / 0.57   2.19 / 2.03   1.64 / 2.12
``demosaic_compact``   1.17 / 1.06   0.79 / 1.01   2.53 / 3.22   2.58 / 3.28
bar                    2.0 / 3.0     2.0 / 3.0     2.0 / 3.0     2.0 / 3.0
====================== ============= ============= ============= =============

Seventeen arcs miss a bar. Each is listed with its cause and a limit
0.05 ps above its figure in ``scripts/readback_timing_listed.txt``. The
check fails if a listed arc grows past its limit or stops missing, and on
any other miss.

- In the derivative's shift views, 7 arcs of ``scan_en`` at SS and 9 at FF
  miss, by up to 0.58 ps at the SDC's drivers and loads and 0.28 ps at the
  weak point (setup against ``clk`` at FF). The ``scan_en`` port net runs
  9.4 fF of wire from the south pin to two hold buffers ahead of the scan
  enable tree. The view holds that net as a lumped pin capacitance, while
  the netlist timer reduces its RC, so the two give different slews at the
  pin (38.3 and 43.2 ps at SS, run rev3-1). With the wire's resistance
  taken out of a scratch copy of the SPEF, the slews agree.
- In the 1.25 GHz grade's shift view at SS the smallest clock-to-output
  delay of ``scan_out[9]`` (falling) is 410.82 ps, against 408.63 ps through
  the netlist. Each scan output leaves through an AND gate of the chain's
  last flop and ``test_mode``. The netlist timer keeps one smallest slew at
  the gate's output for every path through it, that of the ``test_mode``
  arc, where the path from the flop gives a larger one, so the port buffer
  behind the gate is faster in the netlist. The view keeps the path's own
  slew.

For the same reason the clock-to-output figures of the scan outputs read
up to 1.84, 2.19 and 1.87 ps above the netlist at SS in the 1.125 GHz
grade, the 1.25 GHz grade and the derivative.

The check failed on a copy of the views with the func fast view in place of
the func slow one (134 ps worst, 1,034 misses on the 1.125 GHz grade's views
of revision 3, and 127 ps and 1,003 misses on release 1.6's in run
release-7) and on one with one setup table of ``pix_data[0]`` raised by 5 ps
(4.33 ps at the SDC's point, 4.44 ps at the weak one, run release-7). On the views of release 1.5,
written with the derate, it found 456 misses in the func view at SS, such
as 16.9 ps on the hold figure of ``pix_data[0]``, which is how the derate
was found.

Pins
----

Every signal port has a fixed place, set by the layout's pin plan and
derived in the specification (section Pins). The table below is the
abutment contract: x and y are the center of the pin shape from the
block's lower-left corner, in um. Each group is in slot order from the
lower-left end of its edge, at a slot pitch of 0.384 um. A neighbor that
abuts the west or east edge must place its facing pins at the same y, in
the same order and on the same layers, so that each wire runs straight
across the boundary. The floorplan check holds the final layout to this
table and the read-back holds the LEF to it, so a layout that moves a pin
fails before hand-off.

The seven ``reg_wdata`` bits that no register reads (31 to 28 and 15 to 13)
keep their slots in bus order. They have pin shapes without metal and no
arc in the views.

.. include:: pin_table.rst

Every port budget counts from the mean clock arrival at the block's own port
registers (a reference pin in the SDC), so the chip must time the block with
propagated clocks. The timing views contain the block's insertion delay. The
minimum delays are 0 on every port, so hold across each boundary depends on
the clock skew between the block and its neighbor, which the chip must
control.

=============== ========================================== =========== ============== ===========
neighbor        ports                                      clock       outside the    inside the
                                                                       block (max)    block
=============== ========================================== =========== ============== ===========
defect          ``pix_data[11:0]``, ``pix_valid``,         ``clk``     355 ps input   507 ps
correction      ``pix_sof``, ``pix_eol``
color           ``rgb_data[35:0]``, ``rgb_valid``,         ``clk``     355 ps output  507 ps
correction      ``rgb_sof``, ``rgb_eol``
register fabric ``reg_req``, ``reg_we``, ``reg_rst_n``,    ``reg_clk`` 2.0 ns input   1.97 ns
                ``reg_addr[7:0]``, ``reg_wdata[31:0]``
register fabric ``reg_ack``, ``reg_rdata[31:0]``           ``reg_clk`` 2.0 ns output  1.97 ns
test controller ``test_mode``, ``scan_en``                 both        2.5 ns input   2.47 ns
test controller ``scan_in``, ``scan_out`` (12 each)        chain clock 2.5 ns         2.47 ns
test controller ``mbist_done``, ``mbist_fail``             ``reg_clk`` 2.5 ns output  1.47 ns
=============== ========================================== =========== ============== ===========

The time inside the block is the period (889 ps, 4.0 ns, or 5.0 ns in
shift) less the outside budget and the 27 ps setup uncertainty. ``test_mode``,
``scan_en`` and the scan pins are timed for setup in shift only, and the
BIST pins at the 4.0 ns of ``reg_clk``. Each instance has its own register
port with a four-phase handshake (Interface specification, section Register
port), so the chip's register fabric needs one request and acknowledge pair
per instance.

The pixel and RGB budgets assume that both neighbors abut the block, with
short wires between the port registers of adjacent blocks. The mean arrival
of the block's clocks at its port registers in run release-8 is:

=========== =========== ============= ============= =============
level       clock       SS (ps)       TT (ps)       FF (ps)
=========== =========== ============= ============= =============
1.125 GHz   ``clk``     187.5         137.8         110.5
1.125 GHz   ``reg_clk`` 69.2          51.1          40.7
1.25 GHz    ``clk``     191.9         142.1         114.5
1.25 GHz    ``reg_clk`` 69.4          51.2          40.8
compact     ``clk``     194.4         144.6         116.8
compact     ``reg_clk`` 81.2          59.7          47.8
=========== =========== ============= ============= =============

The port registers of ``clk`` lie within 3.9 ps of the mean at every corner
in the 1.125 GHz grade, 7.4 ps in the 1.25 GHz grade and 7.6 ps in the
derivative, against the 44.45 ps allowed (40 ps at 800 ps). The neighbors'
port registers must be clocked near the same arrival, or the difference
comes out of the 355 ps budgets.

The pixel input registers and the RGB output registers stand at the core
edge beside their pins, one register per row, so the wire inside the block
at either interface is a few microns.

The port timing of the func views of the 1.125 GHz grade (run release-8),
which hold no OCV derate, is below in ps. For inputs the two
figures of a corner are the largest setup and hold times at the pin
against the edge at the clock pin, and for outputs the largest and smallest
clock-to-output delay. The last two columns are the worst port slack
through the netlist, setup at SS and hold at FF. The mbist views are equal.

==================================================== =========== ====== ===== ===== ===== ======== =======
ports                                                clock       SS     SS    FF    FF    slack SS hold FF
==================================================== =========== ====== ===== ===== ===== ======== =======
``pix_*``                                            ``clk``     -36.3  73.2  -34.6 58.1  +340.6   +21.7
``rgb_*``                                            ``clk``     298.6  269.6 168.4 154.2 +379.4   +42.2
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` ``reg_clk`` 32.3   7.0   13.4  12.0  +1,866.2 +10.0
``reg_ack``, ``reg_rdata``                           ``reg_clk`` 206.4  173.1 110.8 94.9  +1,821.2 +48.6
``reg_rst_n``                                        ``reg_clk`` -8.6   none  -7.7  none  +1,873.9 none
``rst_n``                                            ``clk``     -112.7 none  -72.0 none  +635.7   none
``scan_in[10:0]``                                    ``clk``     none   92.0  none  63.1  none     +16.8
``scan_in[11]``                                      ``reg_clk`` none   12.3  none  8.7   none     +13.3
``mbist_done``, ``mbist_fail``                       ``reg_clk`` 287.9  257.5 155.0 142.3 +1,236.0 +93.5
==================================================== =========== ====== ===== ===== ===== ======== =======

In func ``test_mode``, ``scan_en`` and ``scan_out`` are constant and have no
arc. The scan inputs have hold arcs alone, because their setup is judged in
shift, and the resets have setup arcs alone, from their ``set_max_delay``
bound. The shift views add setup arcs on ``test_mode``, ``scan_en`` and the
scan inputs, and clock-to-output arcs on the scan outputs (at most 373.8 ps
at SS).

The 1.25 GHz grade
------------------

The 1.25 GHz grade has the same ports, pins, budgets outside the block and
modes. With ``clk`` at 800 ps the time inside the block on the pixel and
RGB ports is 418 ps (800 ps less the 355 ps budget and the 27 ps setup
uncertainty), against 507 ps in the 1.125 GHz grade; the register, test
and BIST figures are unchanged. Its clock arrivals are in section Pins,
and a chip that carries both grades must balance each grade's neighbors to
its own arrival.

Port timing of its func views (run release-8) is below in ps, with the
same columns as in section Pins. The mbist views are equal.

==================================================== =========== ====== ===== ===== ===== ======== =======
ports                                                clock       SS     SS    FF    FF    slack SS hold FF
==================================================== =========== ====== ===== ===== ===== ======== =======
``pix_*``                                            ``clk``     2.5    53.9  -17.7 48.2  +193.2   +39.9
``rgb_*``                                            ``clk``     309.6  281.6 175.7 161.5 +295.4   +39.4
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` ``reg_clk`` 33.2   -1.3  14.2  7.5   +1,865.8 +13.5
``reg_ack``, ``reg_rdata``                           ``reg_clk`` 207.2  172.9 111.2 94.7  +1,820.1 +49.0
``reg_rst_n``                                        ``reg_clk`` -8.0   none  -7.4  none  +1,873.6 none
``rst_n``                                            ``clk``     -117.6 none  -71.2 none  +534.1   none
``scan_in[10:0]``                                    ``clk``     none   95.5  none  62.6  none     +27.1
``scan_in[11]``                                      ``reg_clk`` none   14.4  none  10.7  none     +10.9
``mbist_done``, ``mbist_fail``                       ``reg_clk`` 244.3  218.7 137.9 128.6 +1,281.1 +81.2
==================================================== =========== ====== ===== ===== ===== ======== =======

Its block slack is in section Modes and constraints. The scan outputs'
clock-to-output in the shift views is at most 413.2 ps at SS. The SRAM
paths of this grade keep less margin for the SRAMs' own SS behavior than
those of the 1.125 GHz grade (Specification, section The 1.25 GHz grade).

Clocks and resets
-----------------

================= ========== ========== ==================================================
pin               func/mbist shift      note
================= ========== ========== ==================================================
``clk``           889 ps     5.0 ns     pixel pipeline, stores, BIST controller
``reg_clk``       4.0 ns     5.0 ns     register port, asynchronous to ``clk``
================= ========== ========== ==================================================

In shift both clocks are driven from the same tester clock. Nothing crosses
between instances, so the three instances can share one ``clk`` or take one
each. Both resets are active low, may change at any time, and are
synchronized inside, so both clocks must run during either reset. The
minimum lengths are given in the Interface specification (section Resets):
8 ``clk`` cycles for ``rst_n`` and 4 ``reg_clk`` cycles for ``reg_rst_n``.
``rst_n`` enters on the south edge, ``reg_rst_n`` on the north edge.

Modes and constraints
---------------------

====== ======================== ========================== ==================================================
mode   view                     source                     pins held
====== ======================== ========================== ==================================================
func   ``demosaic_func.sdc``    ``constraints/func.sdc``   ``test_mode`` = 0, ``scan_en`` = 0
mbist  ``demosaic_mbist.sdc``   ``constraints/mbist.sdc``  ``test_mode`` = 0, ``scan_en`` = 0, collars in BIST
shift  ``demosaic_shift.sdc``   ``constraints/shift.sdc``  ``test_mode`` = 1 at the 12 scan output gates
====== ======================== ========================== ==================================================

The SDC views are the block's own sign-off constraints, written out flat
after they were read on the final netlist. They contain the bounds on the
crossings between the block's two clocks, which a flat chip run needs and a
run on the timing views does not. The timing views are written from the same
constraints without their ``set_driving_cell`` lines, because otherwise
every arc would carry the driver's delay at the clock port (about 25 ps in
ASAP7). The mbist constraints differ from func only inside the block, so the
two modes have equal port figures.

The block slack of each level in run release-8 is below, in ps. The
read-back uses the SPEF of the hand-off and sign-off its own extraction,
which explains the few ps between them. The mbist figures equal the func
figures at every level.

========== ====== ====== ============== ============= ============== =============
level      mode   corner sign-off       sign-off      read-back      read-back
                         setup          hold          setup          hold
========== ====== ====== ============== ============= ============== =============
1.125 GHz  func   SS     +26.4          +24.4         +22.9          +23.6
1.125 GHz  func   FF     +405.2         +8.0          +402.8         +8.0
1.125 GHz  shift  SS     +1,936.9       +24.4         +1,932.7       +23.6
1.125 GHz  shift  FF     +2,151.8       +8.0          +2,149.2       +8.0
1.25 GHz   func   SS     +35.6          +16.6         +31.0          +16.9
1.25 GHz   func   FF     +311.2         +7.2          +301.9         +7.4
1.25 GHz   shift  SS     +1,825.6       +16.6         +1,814.2       +16.9
1.25 GHz   shift  FF     +2,103.2       +7.2          +2,095.9       +7.4
compact    func   SS     +30.7          +24.4         +25.6          +24.3
compact    func   FF     +401.9         +7.2          +395.1         +7.3
compact    shift  SS     +1,895.7       +24.4         +1,878.3       +24.3
compact    shift  FF     +2,135.7       +7.2          +2,120.0       +7.3
========== ====== ====== ============== ============= ============== =============

Shift constraints and the clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift ``test_mode`` is 1. The shift constraints set that value only at
the B pins of the 12 scan output gates, which pass each chain's end to its
``scan_out``. They leave it off the port, because from the port it would
reach the test enables (SE) of the 17 clock gates, the BIST controller's
and the 16 capture gates. With SE held at 1, the open timer (OpenSTA)
disables the clock gate's unconditional clock arc by the constant and keeps
only a conditional falling arc, so no rising edge reaches the 1,207 flops
behind the gates and a flat run leaves them unclocked. Left free at SE, the
gates pass both edges, as an open gate does. ``test_mode`` is then timed to
each SE pin like any input, within the 2.5 ns budget.

On a netlist that has its chains (a scan input with loads), the shift
constraints stop with an error unless they find one scan output gate for
each of the 12 scan outputs, so a renamed or lost gate cannot leave a chain
end untimed. The netlist from synthesis, which has no chains, reads without
them.

Release 1.0 held ``test_mode`` at the port, and its shift views and SDC left
those flops unclocked in a flat run. Its read-back listed them. From release
1.1 the read-back fails on any unclocked register in every mode, and it was
seen to fail on the 1.0 shift constraints. A chip that times the block flat
in shift must also leave ``test_mode`` off its own case values at the
block's clock gates, or set it at the scan output gates as here.

Test pins
---------

- ``test_mode`` is held at 1 for the whole scan test and at 0 in functional
  and BIST use. It opens the clock gates, and while it is 0 every
  ``scan_out`` is held low. It has its own buffer tree inside the block.
- ``scan_en`` is high to shift and low to capture. It reaches both clock
  domains and has its own buffer tree inside the block.
- Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains do not mix
  clocks, so there are no lockup latches.
- Every ASAP7 scan flop has only a QN output and inverts the chain, so a
  chain of odd length delivers its bits complemented. In run release-8
  chains 0 to 9 of both grades are odd and invert, and no chain of the
  derivative does. ``scan_order.txt`` gives the complement at every flop.
- The chains hold the spare flops of their clock (section Spare cells).
- Each instance brings 12 chains, 36 in all. Chains of different instances
  should only be joined where they share a clock, or a lockup latch is
  needed.
- The macros are not in the chains. They are tested by the BIST.

===== =========== ================== ================== ======================================
chain clock       flops, both grades flops, compact     where the flops lie (Floorplan note)
===== =========== ================== ================== ======================================
0-9   ``clk``     879 each, inverts  878 each, no       raw store to second pass, west to east
10    ``clk``     870, no            874, no            mostly the second pass
11    ``reg_clk`` 260, no            260, no            register block
===== =========== ================== ================== ======================================

The counts are those of run release-8 and include the spare flops (104 on
``clk`` in each grade and 98 in the derivative, 8 on ``reg_clk``). The
design's own flops are 9,556 on ``clk`` and 252 on ``reg_clk`` at every
level.

A write of START to BIST_CONTROL runs March C- on all 16 macros at once.
``mbist_done`` and ``mbist_fail`` are the DONE and FAIL bits of BIST_STATUS,
timed on ``reg_clk``, and are low while the core is in reset. FAIL is the OR
of the 16 macro bits, so the three instances' fail pins should be kept apart
if the chip must know which instance failed. The register read of
BIST_STATUS then names the macro. Bit 16+i belongs to macro i in the order
that the Interface specification (section Register map) gives, and the
instance names follow it:

========= ===============================================================
macro i   instance (bank b = 0 to 3)
========= ===============================================================
2b        ``u_raw_store.g_bank[b].u_bank.u_ram_wide.u_macro`` (256x64)
2b+1      ``u_raw_store.g_bank[b].u_bank.u_ram_narrow.u_macro`` (256x32)
8+2b      ``u_cd_store.g_bank[b].u_bank.u_ram_wide.u_macro`` (256x128)
9+2b      ``u_cd_store.g_bank[b].u_bank.u_ram_narrow.u_macro`` (256x64)
========= ===============================================================

Spare cells
-----------

The layout carries clusters of spare cells for metal-only ECOs. Each
cluster is a few rows of cells side by side, with one tie-low cell and a
fixed mix of gates and scan flops taken from the cell mix of the control
logic. The clusters are spread over every standard-cell region (the west
strip, the band between the raw store's macro rows, the channels between
the macros, the first pass and the second pass), so that every register has
a spare of each kind nearby. The specification (section Spare cells) gives
the rule and the distance. The three levels are separate layouts, so each
has its own clusters and its own map. In run release-8:

=========== ======== ====== ========================== ======================
level       clusters spares spare flops, clk / reg_clk farthest register (um)
=========== ======== ====== ========================== ======================
1.125 GHz   52       892    104 / 8                    25.1
1.25 GHz    52       892    104 / 8                    24.9
compact     49       841    98 / 8                     25.7
=========== ======== ====== ========================== ======================

The last column is the largest distance from a register to the nearest
spare of any one kind.

========== ======================= ==================================================
kind       cell                    note
========== ======================= ==================================================
inv_x1     ``INVx1_ASAP7_75t_L``
inv_x4     ``INVx4_ASAP7_75t_L``
buf_x2     ``BUFx2_ASAP7_75t_L``
buf_x4     ``BUFx4_ASAP7_75t_L``
nand2      ``NAND2x1_ASAP7_75t_L``
nor2       ``NOR2x1_ASAP7_75t_L``
aoi21      ``AOI21x1_ASAP7_75t_L``
oai21      ``OAI21x1_ASAP7_75t_L``
aoi22      ``AOI22x1_ASAP7_75t_L``
oai22      ``OAI22x1_ASAP7_75t_L``
xor2       ``XOR2x2_ASAP7_75t_L``
flop       ``SDFHx1_ASAP7_75t_L``  scan flop on ``clk``
reg_flop   ``SDFHx1_ASAP7_75t_L``  scan flop on ``reg_clk``, only in the clusters near
                                   the register block
tie_lo     ``TIELOx1_ASAP7_75t_L`` one per cluster, drives the cluster's tie net
========== ======================= ==================================================

Instances are named ``spare_cNN_KIND_I`` for spare I of a kind in cluster
NN, and ``spare_cNN_tie_lo`` for the tie cell, whose output is the
cluster's tie net. As delivered:

- Every input of a spare gate is on its cluster's tie net, and its output
  is open.
- A spare flop has D on the tie net, its clock pin on the tree of its clock
  and SE on ``scan_en``. It is stitched into a chain of its own clock like
  any other flop, so it shifts and captures in the scan test. The ``reg_flop``
  spares are on chain 11 with the register block.
- The spares are in both netlists and the GDS, and they need no
  constraint.

An ECO connects spares in metal alone. For a gate, the inputs are cut from
the tie net and joined to the new nets, and the open output is routed to its
loads. A spare flop already has its clock, scan enable and scan path, so the
ECO connects only D (cut from the tie net) and takes the flop's output from
QN, which also stays on the scan path. The flop is therefore already
scanned, and the chain's length and inversion and ``scan_order.txt`` do not
change. Its only output is QN, so a spare inverter of the same cluster may
be needed behind it. The tie cell stays in place for the spares that are
left.

``spare_cells.txt`` has a header line and one line per spare, cluster by
cluster:

============ ==================================================================
column       content
============ ==================================================================
name         instance name, as in ``demosaic.v``
cluster      cluster (``cNN``, as in the name)
kind         kind, as in the table above
cell         cell (master)
clock        clock port of a flop (``clk`` or ``reg_clk``), ``-`` for a gate or
             the tie cell
chain        scan chain of a flop, ``-`` otherwise
position     position of a flop in its chain from ``scan_in``, as in
             ``scan_order.txt``, ``-`` otherwise
x, y         placement point of the cell in um from the block's lower-left
             corner (the lower-left corner of the placed cell, as in DEF)
orient       DEF orientation of the cell (N or FS, by row)
tie_net      the cluster's tie net
============ ==================================================================

A level made by a metal-only ECO adds a column ``use``, which gives what a
spare in use does (the RTL register of a flop, the map instance or mended
register of a gate) and ``-`` for a free spare. No spare is in use at any
level of revision 3, so no map of this release has that column.

The map is written from the final database with the other views. ``make
handoff`` stops if a spare has a kind or a cell other than planned, a tied
pin off its cluster's tie net, or a spare flop on no chain. At an ECO level
a spare in use is excepted and must have a pin off its tie net instead, and
the read-back counts the spares in use and free by kind. The read-back
holds the map to the delivered netlist and scan order. Every spare instance
of ``demosaic.v`` must be in the map with the same cell and every map line
in the netlist, a spare gate must connect to nothing but its tie net, and
every spare flop must have the chain and position of ``scan_order.txt``. The
number of clusters and of spares of each kind in a level is taken from its
map, and the read-back prints the count of each kind.

Power and IR drop
-----------------

The block has one supply domain and no power switch. ``VDD`` and ``VSS`` are
its M9 straps (Floorplan note, section Power grid). In the sustained
workload at TT (run release-8) one instance draws:

=========== ========== ============= =============
level       ``clk``    block (mW)    macros (mW)
=========== ========== ============= =============
1.125 GHz   889 ps     105.3         76.8
1.25 GHz    800 ps     114.2         82.1
compact     889 ps     105.4         76.8
=========== ========== ============= =============

Three instances of the 1.125 GHz grade draw 316.0 mW.

The 2% static drop per rail covers the block and the chip together, because
their drops add. The block's share is still to be agreed. The block alone,
with ideal supplies at its M9 pins, drops by the figures below (of the
0.70 V of that analysis, run release-8). If the block keeps that share, the
chip grid may drop the rest up to the M9 pins of each instance. A smaller
block share would need a denser block grid and a new layout.

=========== ========== ========== ================= =======================
level       ``VDD``    ``VSS``    worse rail (mV)   left to the chip
=========== ========== ========== ================= =======================
1.125 GHz   1.39%      1.47%      10.3              0.53% (3.7 mV)
1.25 GHz    1.50%      1.59%      11.2              0.41% (2.8 mV)
compact     1.33%      1.51%      10.6              0.49% (3.4 mV)
=========== ========== ========== ================= =======================

Estimates
---------

The SRAM macros are the open platform's abstract models, with one typical
timing view and no layout. They stand in the GDS as empty cells
(``fakeram7_256x32``, ``fakeram_256x64``, ``fakeram_256x128``), which the chip
team must fill with the memories that it builds. Their timing is derated by
10% at both corners in place of slow and fast views. Their power is the
workload power of the typical view (3.2 mW each) plus the 1.0, 1.5 or
2.5 mW per macro that the requirements give. Every timing figure through a
macro, the power and every drop figure are therefore estimates.

What is not verified
--------------------

No check reports any of the items below as failing. They are what we did
not verify, and the margins and limits that we know of.

- The timing views are held to the delivered netlist inside the block
  (section Read-back), not to a flat run of the block inside a chip. They
  leave out exceptions given with ``-to`` or ``-through``, which the
  constraints use only between the block's own registers.
- Seventeen arcs of the shift views miss the read-back's bars, by up to
  0.58 ps: the derivative's ``scan_en`` arcs at SS and FF, where the view
  lumps a resistive port net into the pin, and the smallest clock-to-output
  delay of ``scan_out[9]`` in the 1.25 GHz grade at SS, where the netlist
  timer merges the slews at the scan output gate (section Read-back). Each
  is listed with its cause, and the read-back fails if one grows past its
  limit.
- The derivative's ``scan_en`` port net runs 9.4 fF of wire to the two hold
  buffers on it, which causes its 16 listed arcs. A port buffer beside the
  pin would shorten that net and was not tried.
- The fault inputs of the read-back (pin under the obstruction, swapped
  scan flops and status bits, the fast view at the slow corner) ran on the
  1.125 GHz grade's views of revision 3 in a working build of the same
  layout, not in the release checkout, and the raised table only on release
  1.6's views (run release-7). The list of arcs failed on revision 3's own
  figures before its entries were renewed (run rev3-1).
- The timing views hold no OCV derate. The chip must apply its own to the
  block's arcs (section Views).
- The reference pins of the port delays in the SDC are chosen at SS.
- The scan and MBIST maps are written from the final database and read
  back against the delivered netlist (section Read-back). The register
  address of BIST_STATUS (0x07) is not read from the netlist, which holds
  only its decode, and the fail flags are found by their instance names.
- The platform's extraction rules hold a single process model, so the SS and
  FF parasitics differ in name only.
- ASAP7 has no LVS deck. Sign-off traced the GDS metal and vias to the cells'
  pins and extracted no device, and the LVS netlist was not run against the
  GDS outside it.
- The DRC deck judges a sample of the die's 10 um windows, 87 of 435.
- The abstract blocks every layer over the whole outline, M9 around the
  supply pins included. The router read it only in the pin-access trial of
  the read-back, with the block alone on its die and each signal wire
  running straight in from a die pin that faces its pin. Access through a
  crowded channel, or by a wire that arrives on another layer, was not
  tried.
- The trial gives the supply pins no net, so the chip grid's connection to
  the M9 straps was not routed.
- No neighbor LEF was available, so the abutment of the pixel and RGB pins
  with defect correction and color correction was not checked. The pin
  table is the contract that the neighbors must mirror.
- A chip that times the block flat in shift must not hold ``test_mode`` at
  the block's clock gates, or the open timer leaves their registers
  unclocked (section Shift constraints and the clock gates).
- The SRAM views are typical-only and their powers are given figures, so the
  slack on SRAM paths and the IR drop are estimates (section Estimates). At
  800 ps the functional paths into the SRAMs keep +78.6 ps in release 1.3
  (9.8% of the period, against 12.2% at 889 ps, run closure-4) for the
  SRAMs' real SS behavior, which no view here models (Specification,
  section The 1.25 GHz grade). The share of the 2% drop left to this block
  in the chip is not agreed yet.
- Hold at FF is +8.0 ps in the 1.125 GHz grade, +7.2 ps in the 1.25 GHz
  grade and +7.2 ps in the compact derivative (run release-8), under the
  10 ps that the hold repair aims at.
- The SLVT share is 2.8% in the 1.125 GHz grade, 12.1% in the 1.25 GHz
  grade and 3.1% in the derivative (limit 35%, run release-8). It follows
  the repair's sizing choices on each placement. The flow does not steer
  it, and the floorplan check holds it to the limit.
- The sign-off runs the bench at 889 ps for both grades, because the design
  description names that period. For the 1.25 GHz grade the own check
  ``bench-grade`` runs all 12 bench runs again at 800 ps, in RTL simulation,
  and its power runs the workload at 800 ps. The core reset minimum of 8
  cycles keeps a margin of 3 cycles at 800 ps (Interface specification,
  section Resets).
- The reset-path slack of the run records comes from our own timer session
  with the sign-off's SS extraction but without its 5% OCV derate. The
  sign-off's slack check covers those paths with the derate.
- A framing event sampled fewer than 16 ``reg_clk`` cycles (72 ``clk``
  cycles at 889 ps, 80 at 800 ps) before ``rst_n`` falls may be lost from
  STATUS, which the specification allows (Interface specification, section
  Core reset alone, and row S8 of the design review).
- The order of a W1C write and a new event on the same ``reg_clk`` edge is
  not visible at the ports, so a W1C that beats the event is not caught.
- The bench's R15 COMMIT case allows up to 8 ``reg_clk`` edges
  for the acknowledge, because a COMMIT may wait for the previous set, and
  proves the outcome by the first frame's set.
- Two mutants survive, within the limits, at every level. Both were shown
  equivalent in function by co-simulation against revision 3's RTL
  (Verification note, section Mutants). The co-simulation holds
  ``test_mode`` at 0 and runs one seed.
- The spare plan's bound is measured from every register, not from every
  gate, and the spare flops' shift paths are covered by the scan shift
  simulation only. A spare flop's capture of its tied D is not simulated.
- No setting of the derivative moves the M8 mesh off a raw macro row, so
  its stop on such a row was seen failing only through a fault input that
  shifts the mesh's offset inside the power grid stage (run release-7).
  Its other stops and the floorplan check's new bars were each seen failing
  once (run compact-1).
- The derivative's trial static drop before routing came from the flow's
  own analysis at one input activity, read only against the same run on
  the base. The figure against the 2% limit is the sign-off's on the routed
  layout.
- Chain 6's pins in the derivative lie 22 um east of its median, beside
  color-difference column A, to keep the base's pin order, so its end
  wires are longer than the other chains'.
- The one-page floorplan notes were counted at about 500 words of text
  besides their two tables each, and not printed.
- The simulator's thread count is not capped in its command line, whose
  file is an input of synthesis. The mutant co-simulation pins it to four
  cores.

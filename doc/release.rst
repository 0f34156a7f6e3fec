Releases
========

Release 1.7
-----------

Release 1.7 ships revision 3 (ID 0x444D5303) at all three levels, the two
grades and the compact derivative, each laid out on all layers from revision
3's RTL. Revision 3 is revision 2 with two faults of frame control mended.
The outline, pins, pin tables, port budgets, modes, register map and limits
are those of release 1.6, and every view is new.

The release commit is 2804c7e, and run release-8 signed off all three
levels. In one clean checkout, ``make layouts`` at commit 05e49e6 built the
three layouts, sign-off runs with ``--record`` renewed their figures in
``runs/signoff.csv``, committed as 2804c7e, and ``make signoff
SIGNOFF_ARGS=--release`` at that commit gave SIGNOFF PASS at all three
levels with every own check passing, in 5,379 s. ``.ci/run`` passed on
2804c7e. The commits after it change only documents, run records and
comments.

What changed, and why:

- A FLUSH whose command reaches frame control in the cycle of a start of
  frame was lost, so the last four rows of a stream, or the rows before a
  width change, could stay pending. Revision 3 takes the FLUSH in that cycle
  when the start of frame is refused, and holds it until the new frame has
  been received when it is accepted.
- A pixel in the blanking after a frame's last end of line set no BLANK flag
  once the frame's FLUSH had been taken. The blank check now stays on until
  the flush's first slot.
- The bench of revision 3 sweeps a FLUSH against a start of frame over the
  ``clk`` edges 1 to 6 after the acknowledge in six ``reg_clk`` phases,
  accepted and refused, and a pixel 1 to 9 edges after the last end of line
  while a FLUSH waits. Both runs fail on revision 2's RTL (Verification
  note).
- The Interface specification states the arrival of START and FLUSH in
  ``clk`` edges, the outcome of a FLUSH that meets a start of frame, BLANK
  as 8 or fewer cycles after an end of line, and eight more points that a
  reader had to infer. The units notes state the same rules.
- Every level is a new layout, so the metal-only levels of revision 2 leave
  the build. Placement keeps the collar selection nets out of its repair
  until the selection cells stand at their macro pins, because that repair
  buffered one write enable of the derivative.
- The timing read-back lists 16 arcs of the derivative's ``scan_en`` and one
  of the 1.25 GHz grade's ``scan_out[9]``, each with its cause (Integration
  notes, section Read-back).

For the chip, every view of every level is new. A chip that took revision 2
takes all of them anew, although the pins and outline are the same.

Release 1.6
-----------

Release 1.6 puts the hand-off into the form that the chip team takes it,
and changes no RTL, constraint, flow stage or layout of release 1.5. The
final DEFs of all five levels rebuild byte for byte, and their GDS with the
same shapes. The Liberty views change, because they are now written
without the OCV derate.

The release commit is 7b01b95, and run release-7 signed off all five levels.
From one clean checkout, ``make layouts`` at commit 28b9974 and then ``make
signoff SIGNOFF_ARGS=--release`` at commit 7b01b95 gave SIGNOFF PASS at all
five levels with every own check passing, the new ones included.

What changed, and why:

- The Floorplan note is the one-page note of the base outline, and the
  derivative has its own, the Compact floorplan note. Every derivation
  moved to the specification (section Floorplan), and ``make handoff``
  puts the level's note beside its views. ``make check-citations`` (in CI)
  fails on a citation of a section that its document does not have.
- The README is short, with one targets table for the three shipping
  levels. Its list of known weaknesses moved whole to the Integration
  notes, section What is not verified.
- The timing views are held to the delivered netlist with the corner's
  SPEF at every mode, corner and level, within 2 ps at the SDC's drivers
  and loads and 3 ps at a weak point. That read-back found the 5% OCV
  derate in the views' setup and hold arcs and not in their clock-to-output
  arcs, up to 18 ps, so the views are now written without it and the chip
  applies its own OCV. One arc of the derivative's shift view misses the
  2 ps bar by 0.11 ps for a stated cause and is listed (Integration notes,
  section Read-back).
- The scan and MBIST maps are held to the delivered netlist alone, and the
  LEF of every level goes through a pin-access trial in the router. All
  161 signal pins are reached on their layers at every level.
- The bench runs at ``DIRECTIONS`` of 5, 6 and 7 on the RTL, in CI.
- Revision 2's two surviving mutants were co-simulated against its RTL for
  100 million ``clk`` cycles with no difference, against 47,127,556 for the
  control, and ``make mutant-cosim`` runs in the own checks of
  ``demosaic_eco1`` (Verification note, section Mutants).
- The derivative's stop on a raw macro row without an M8 strap was seen
  failing through a fault input that moves the mesh off the south row.

For the chip, only the Liberty views differ from release 1.5. Without the
derate their input setup and hold figures are 3 to 16 ps lower, and the
clock-to-output figures are unchanged (Integration notes, section Pins).

Release 1.5
-----------

Release 1.5 adds the compact derivative, ``demosaic_compact``: revision 2
of the 1.125 GHz grade (ID 0x444D5302, 8-cycle ``rst_n``) laid out on all
layers on a 264.60 x 132.30 um die (35,006.6 um2), 12% under the base's
39,881 um2, for a chip that needs the block in less area with the same
function, clock, interfaces and pin sides. The four levels of release 1.4
are unchanged, and make rebuilds their layouts byte for byte.

The release commit is c3e11d8 (tag ``release-1.5``), and run release-6
signed off all five levels. In one clean checkout, ``make signoff
LEVELS=demosaic_compact SIGNOFF_ARGS=--record`` at commit f8b0670 built the
derivative and gave SIGNOFF PASS with every own check passing, and ``make
layouts`` rebuilt the other four levels with final DEFs byte for byte equal
to release 1.4's. ``make signoff SIGNOFF_ARGS=--release`` at commit c3e11d8,
in the same checkout, then gave SIGNOFF PASS at all five levels with every
own check passing. ``.ci/run`` passed on aa75555 (the commits from there to
c3e11d8 add only run records, runs/signoff.csv and the README) and on
def4455. The commits after c3e11d8 up to 28b9974 change only run records,
the README and the record generator ``scripts/level_compare.py``.

What the derivative changes, and why:

- The outline is the largest 2:1 die of whole rows within 35,100 um2 (482
  rows), and its start utilization target is its own, 59.0%, with a final
  bound of 62.4% (R24). The specification (section Compact derivative)
  derives both.
- The west strip is dropped, so the raw store stands flush with the core's
  west edge and the pixel input registers sit at the west end of the band
  between the raw macro rows (R23). The channels and the stores keep their
  widths, and the passes keep 72.97 um between them.
- The pins keep their sides, layers, slot pitch and order. The control
  group (``clk``, ``rst_n``, ``test_mode``, ``scan_en``) enters 2.3 um west
  of the die's middle, because the middle faces a color-difference column
  (R25), and chain 6's pins lie east of the group, in the channel beside
  that column, to keep the base's order (R29). The derivative has its own
  pin table.
- The M8 pairs are centred on the core's height, so both raw macro rows are
  reached alike (R26, R31). M9 gives 12 supply straps per net.
- The floorplan stops on a pin that faces a macro, its halo or a blocked
  area, on a first pass under 34.4 um and on a raw macro row without an M8
  strap, and the floorplan check holds the start and final utilization and
  the pin order along every edge to the base's table.
- Review rows R23 to R34 cover the derivative, each with its test or run
  (runs compact-1 and release-6).

Every level of release 1.4 keeps its views. For the derivative the GDS, the
LEF (new size and pins), the netlist, SPEF, Liberty and SDC views, the scan
and MBIST maps and the spare map are new (Integration notes, section Compact
derivative).

Release 1.4
-----------

Release 1.4 ships revision 2 of both grades, made by ECO 1 on the routed
databases of release 1.3 in the metal layers alone. The base levels
(``demosaic``, ``demosaic_1250``) are release 1.3 unchanged: their RTL,
testbench, constraints, flow, outline, pins and limits are the same, and
make rebuilds their routed databases from the same files.

The release commit is 3b2480d (tag ``release-1.4``). In one clean checkout,
``make signoff SIGNOFF_ARGS=--record`` at commit b5868f0 built every layout
and signed off all four levels, and ``make signoff SIGNOFF_ARGS=--release``
at commit 3b2480d, in the same checkout, gave SIGNOFF PASS at all four levels
with every own check passing (run release-5). ``.ci/run`` passed on 3b2480d.

What changed, and why:

- The core reset is held. In revision 1 ``rst_n`` had to stay low for 24
  ``clk`` cycles, with no margin at 800 ps, because the register side must
  see the core reset and withdraw a pending START or FLUSH while the core
  is still in reset (review row R12). A five-bit count beside the
  synchronizer now holds the core reset 20 cycles after it, so 8 cycles on
  ``rst_n`` are enough at either grade, and the register side's view and
  the handshake hold-off take the held reset too (R15). The ID reads
  0x444D5302. The Interface specification gives both revisions.
- The change is a patch (``eco/eco1/``) that make applies to a copy of the
  base's RTL and bench in the build folder. The ECO stage
  (``scripts/eco_patch.py``, ``flow/eco.tcl``) synthesizes the patched RTL
  with the base's script, finds the changed and new registers against the
  base synthesis, puts the new unit and the mended cones onto spare cells
  near their logic, and routes the touched nets again. 19 spares are used in
  each grade; the held reset drives the existing reset tree through a spare
  BUFx4 beside its root (R16).
- Each revision has its own sign-off level (``demosaic_eco1``,
  ``demosaic_1250_eco1``) with the same locked limits, a frozen table that
  holds the base layers, placement, clock tree, ports, pins and outline to
  the base, and goals of no cell added, removed, moved or resized.
- The bench of revision 2 adds the R12 and R15 cases to ``test=resets``.
  The own checks mark the spares in use, and the reset simulation runs
  with an 8-cycle ``rst_n``. The ECO's bench cases fail on the base RTL
  (run eco1-1).
- Review rows R17 to R22 come from the review of the change against the
  Interface specification, each with its test or run.

For the chip, revision 2 replaces revision 1: the GDS differs on metal and
via layers only, the LEF and pins are the same, and the timing views are
new (Integration notes, section Revisions).

Release 1.3
-----------

Release 1.3 is the base for metal-only ECOs. Both grades carry spare cells,
and both are signed off and released again. The RTL, the testbench, the
outline, the pin plan and pin table, the regions, the port registers and
both reset synchronizers at their pins, the collars' test muxes and every
sign-off limit are those of release 1.2. The release commit is cc6f42b
(tag ``release-1.3``). From one clean checkout of it, ``make signoff
GRADE=demosaic_1250 SIGNOFF_ARGS=--release`` and ``make signoff
SIGNOFF_ARGS=--release`` gave SIGNOFF PASS for both grades (30 checks passed
each, 4 not applicable), and the own checks and the hand-off read-back
passed after each (run release-4). Its layouts are byte for byte those of
run closure-4.

What changed, and why:

- Spare cells. A change after release 1.2 needed every mask again. A
  stage of the placement script now places clusters of spare cells by a
  rule that knows no planned change: 16 cells and a tie-low cell each,
  with inverters and buffers in two drives, NAND2, NOR2, AOI21, OAI21,
  AOI22, OAI22, XOR2 and two scan flops, as the control logic's cell mix
  gives them, on tiles that keep every register within 30 um of each kind
  and twice as dense over the control logic (Specification, section
  Spare cells). The 1.125 GHz grade has 909 spares in 53 clusters and the
  1.25 GHz grade 943 in 55, each about 1.8% of the placed cells.
- Spare flops are scanned. They take ``clk`` (and ``reg_clk`` at the
  register block) and ``scan_en``, D tied low, and the chains are cut with
  them, so the chains hold 9,802 flops of the design plus the grade's
  spares, and a spare flop that an ECO uses is already in a chain (review
  row R13).
- The hand-off views gain a spare cell map (``spare_cells.txt``), read back
  against the netlist and the scan order. The Integration notes (section
  Spare cells) describe what an ECO team works from.
- The floorplan check counts the spares by region and kind, checks their
  ties, clocks and scan enable, and measures every register's distance to
  a spare of each kind. ``make spare-mix`` holds the cluster to the mix of
  the control logic.
- Equivalence of the placed netlist with the synthesized one leaves the
  registers free, because the spare flops have no partner.

For the chip, every view of both grades is new: the layouts differ from
release 1.2 from the placement on. The pins, the pin table, the LEF
outline, the port budgets and the register map are unchanged, and so is
the function. The Integration notes give the new chain lengths. A later
metal-only ECO starts from this release's routed database, which make
rebuilds from the release commit (review row R14).

Release 1.2
-----------

Release 1.2 adds a speed grade and changes nothing of the 1.125 GHz grade's
layout or views. The release commit is 2248aeb (tag ``release-1.2``). From
one clean checkout of it, ``make signoff GRADE=demosaic_1250
SIGNOFF_ARGS=--release`` and ``make signoff SIGNOFF_ARGS=--release`` gave
SIGNOFF PASS for both grades (30 checks passed each, 4 not applicable), and
the own checks and the hand-off read-back passed after each (run
release-3).

What changed, and why:

- The 1.25 GHz grade (``demosaic_1250``, review row S15). ``clk`` runs at
  800 ps in the functional and memory test modes; ``reg_clk`` (4.0 ns),
  shift (5.0 ns), the port budgets in ns, the latency of 36 cycles, the
  function, the outline, the pin plan and the pin table are those of the
  1.125 GHz grade.
  The grade is a build setting (``GRADE``) with its own constraints
  (``constraints/demosaic_1250``), build folder and sign-off configuration
  (``signoff/demosaic_1250.toml``), from the same RTL. Release 1.1's layout
  missed 800 ps by 49.6 ps inside the arithmetic of both passes; synthesis
  at 800 ps and the flow's repair closed it with SLVT on 15.8% of the cells,
  without an RTL change (Specification, section The 1.25 GHz grade).
- Chain pins from the pin table. The placement stage takes the scan chains'
  pins from the committed pin table instead of the chains' medians, so
  that both grades have one pin plan. The 1.125 GHz layout is unchanged by
  it, since the table was made from that layout.
- Shift constraints. On a netlist with its chains they stop with an error
  unless they find one scan output gate for each scan output (review row
  S14). A new own check reads them on the final netlist, and a sign-off
  fault renames one gate in a copy and must see the error.
- Synthesis stops when a constraint line fails, where it had built an
  untimed netlist for area with only a warning.
- The bench at the grade's period. The sign-off runs the bench at the
  design description's 889 ps. A new own check runs every bench run again
  at a grade's own period, so the 1.25 GHz grade's handshakes are
  simulated at their own clock ratio. The Interface specification gives
  the grade's figures where they differ (the core reset minimum holds with
  no margin, and 26 cycles are advised).

The 1.125 GHz grade: its netlist, final DEF and every hand-off view but
the GDS are byte for byte those of release 1.1, and the GDS has the same
cells and shapes (KLayout's layout comparison) and differs only in the
date in its header. Only the shift SDC's source gains the gate count; the
written ``demosaic_shift.sdc`` view is unchanged. A chip on that grade
takes nothing again.

The 1.25 GHz grade: every view is new and lies in
``build/demosaic_1250/handoff/`` with the same file names; its port
timing, clock arrivals and block slack are in the Integration notes,
section The 1.25 GHz grade. Its paths into the SRAMs keep less margin for
the SRAMs' real SS behavior (+83.1 ps of 800 ps), which the chip must judge
with the memory vendor's SS views.

Release 1.1
-----------

Release 1.1 changes the contract with the chip and not the function. The
RTL, the outline, the pin edges and layers, the macro placement and every
sign-off limit are as in release 1.0. The release commit is 7a4f3a2 (tag
``release-1.1``). ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of it gave SIGNOFF PASS (30 checks passed, 4 not applicable), and
the own checks and the hand-off read-back passed after it (run release-2).

What changed, and why:

- Pin plan. Release 1.0 left the signal pins to the pin placer, which
  spread each interface along its edge (``pix_valid`` 90 um from the pixel
  data, ``rgb_valid`` 118 um from the RGB data) and could move them with
  any layout. Both abutting neighbors spend 355 ps on these interfaces and
  need positions they can plan against. The layout scripts now place every
  signal port at a position derived from the floorplan, each interface as
  one ordered group at a 0.384 um slot pitch, and the pixel and RGB port
  registers and both reset synchronizers stand at their pins (Specification,
  section Pins). The pin table in the Integration notes is the
  contract, and the floorplan check and the read-back hold the layout and
  the LEF to it.
- Shift constraints. Release 1.0 held ``test_mode`` at 1 at the port in
  shift, which in the open timer stops the rising clock edge at the 17
  clock gates and left 1,207 registers unclocked in a flat run. The value
  is now set only at the 12 scan output gates, so every register is clocked
  (Integration notes, section Shift constraints and the clock gates). The
  read-back now fails on any unclocked register or unconstrained endpoint.

What the chip must do again:

- Take the new LEF and place each instance's neighbors' facing pins by the
  pin table. Every signal pin has moved.
- Take the new shift SDC, and in a flat chip run leave ``test_mode`` off the
  block's clock gates.
- Take the other views again. The layout is new, so the GDS, both netlists,
  the SPEF, the func and mbist SDC (their reference pins), every Liberty
  view and the scan chain map and order have changed. The MBIST status map
  is unchanged.

Release 1.0
-----------

Release 1.0 is the ``demosaic`` hard block as chip integration receives it:
the RTL, the testbench and model, the constraints of every mode, the layout
scripts, and the views that ``make handoff`` writes from the signed-off
layout. Every result is rebuilt from the committed files by ``make``. The
release commit is 04f7772 (tag ``release-1.0``). ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of it gave SIGNOFF PASS (30
checks passed, 4 not applicable), and the own checks and the hand-off
read-back passed after it (run release-1).

Contents
~~~~~~~~

- RTL of the block (``rtl/``), with ``DIRECTIONS`` = 8 in the layout and 4
  to 8 accepted by the RTL.
- Reference model and its unit tests (``model/``), testbench and cases
  (``tb/``, ``tests/``), with 11 runs at eight directions and two at four.
- Constraints for func, mbist and shift (``constraints/``).
- Layout scripts and settings (``flow/``), the synthesis script and tool
  notes (``tools/``), the project's own checks (``scripts/``) and the
  sign-off configuration (``signoff/``).
- Hand-off views, built by ``make handoff`` into ``build/handoff/``: GDS,
  LEF, netlists with and without supplies, SPEF at SS and FF, a stand-alone
  SDC per mode, Liberty for func, mbist and shift at SS and FF, the scan
  chain map and order, and the MBIST status map. ``make handoff-readback``
  reads them back as the chip team will.
- Documents: the Demosaic engine specification, the Interface
  specification, the Floorplan note, the Integration notes, the unit notes,
  the Verification note and the design review table. ``runs/`` holds a
  record of every run that decided something.

Not in this release
~~~~~~~~~~~~~~~~~~~

- No built file is committed. The views, the GDS and the reports come from
  ``make handoff`` and ``make signoff`` at the release commit.
- The SRAM views are the kit's typical-only abstracts, so SRAM path timing
  and the power and IR figures are estimates. The chip's IR share for this
  block is not agreed.
- ``DIRECTIONS`` of 5, 6 and 7 are not run at the top level.
- Pin positions along each edge follow the pin placer. The LEF of the
  release is the reference for abutment (closed in release 1.1).
- The open timer leaves the flops behind clock gates held open in shift
  untimed (closed in release 1.1).
- The known weaknesses, now listed in the Integration notes, section What
  is not verified.

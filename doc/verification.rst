Verification
============

The block is verified against the reference model by a self-checking
top-level testbench written from the specification, and its layout by the
sign-off command and a few checks of our own. This note lists what each one
covers and how each own check was seen to fail on a bad input.

Testbench runs
==============

Every run checks every RGB pixel and marker against the model, in order, and
the latency of every pixel against its completing slot. Each run starts with
both resets at their minimum lengths and has a watchdog.

================ ===========================================================
run              content
================ ===========================================================
``workload``     four 128 x 8 and four 2,048 x 8 frames back to back at
                 exactly 8 blanking cycles, one per Bayer phase, then FLUSH;
                 gives the throughput and latency figures and the activity
                 for power
``gaps``         random gaps in ``pix_valid``, every phase, thresholds 0 to
                 4,095, flat fields of odd small differences, saturated
                 colors, noise
``errors``       every framing error with its flag read and cleared, the
                 filler after an abandoned row, a short line at W = 2,048
                 followed 8 cycles later by a start of frame, the narrow-frame
                 rule, start of frame during a flush, and the chain of
                 abandons of the specification (a 2,048 x 8 frame cut one
                 pixel into its first output row by a 504-wide frame, which
                 a refused 128-wide frame cuts 200 cycles later; in a second
                 chain the 504-wide frame ends in an eol error and the
                 128-wide start of frame, sent at every edge, must be refused
                 up to edge 2,088 after the first cut and taken at 2,089)
``flush``        FLUSH at the end of a stream and with nothing pending,
                 COMMIT and FLUSH in one write, a width change with and
                 without FLUSH, FLUSH written during reception
``regs``         reset values, read-write, read-only, reserved and W1C
                 fields, invalid COMMITs, a start of frame between the writes
                 of a set and in each cycle around a COMMIT and around the
                 first capture after ``rst_n``
``resets``       each reset alone in mid-traffic, an access in the first
                 cycle after each, BIST around each reset, both resets from a
                 random state, minimum-length resets in each cycle of the
                 START, FLUSH and COMMIT transfers
``bist``         two runs back to back with status read in every ``reg_clk``
                 cycle, BIST between two frames of equal width, BIST before
                 a FLUSH
``bist_stuck``   two runs with bit 41 of one color-difference macro stuck at
                 1, and one with a write-recovery fault on word 0 of raw
                 bank 1's narrow macro, which only the last March element
                 sees; only the faulty macro's fail bit and ``mbist_fail``
                 rise
``overlap``      both resets at minimum length with ``reg_rst_n`` falling 6
                 ``clk`` cycles before to 12 after ``rst_n`` (19 offsets,
                 over one ``reg_clk`` period), from a committed set and
                 random traffic; an access as the later reset ends and a
                 frame at the 32nd edge after it with the reset set;
                 ``reg_rst_n`` in each ``reg_clk`` cycle of the status
                 transfer of a blank error, then FLUSH
``meetings``     START in a frame, in a flush, at the flush end and around a
                 start of frame, each in nine ``reg_clk`` phases, with every
                 allowed abandon edge accepted and the one taken reported;
                 FLUSH in a frame, around its last end of line and during a
                 flush; W1C of EOL in each cycle from 8 before to 80 after a
                 new eol error
``status_reset`` a blank error after a complete frame, with ``rst_n``
                 falling after each of ``clk`` edges 0 to 99 after it, then
                 every tenth edge to 200; from edge 72 the flag must reach
                 STATUS, before that either outcome passes and the run lists
                 the edges where it was lost
================ ===========================================================

Revisions 2 and 3 are tested by the same bench with patches
(``eco/eco1/tb.patch``, then ``eco/rev3/tb.patch``) that make applies in
order to a copy, together with the RTL patches. The patched bench reads ID
0x444D5303, takes the shortest ``rst_n`` as 8 ``clk`` cycles in every run,
and holds the first capture after ``rst_n`` to 32 and 52 cycles (``regs``
sweeps a start of frame from 8 to 54 cycles). At the end of ``resets`` it
adds, at the run's period and again at the other grade's (889 and 800 ps,
switched inside the run):

- the shortest reset, then a frame and a flush;
- R12: an 8-cycle ``rst_n`` stepped through the ``reg_clk`` period in steps
  of 530 ps against a START, a FLUSH, a COMMIT and the status transfer in
  flight, alone and with ``reg_rst_n``, from random traffic (322 trials a
  period), each with BIST_STATUS, STATUS and a frame at the capture bound
  checked after it;
- R15: a START, a FLUSH and a COMMIT raised at each of the first nine
  ``reg_clk`` edges after ``rst_n`` rises, with the outcome of the Interface
  specification (FLUSH and START acknowledged only after the held reset,
  the run reported, the committed set used by the first frame).

For frame control, ``flush`` and ``errors`` add:

- a FLUSH against a start of frame: after a complete frame A, the first
  pixel of frame B is sampled at each ``clk`` edge from the first to the
  sixth after the FLUSH acknowledge, with B of A's width (128 after 128, 256
  after 256) and of another (256 after 128, 128 after 256), in six phases of
  ``reg_clk`` against ``clk`` (the acknowledge 128 to 865 ps after a ``clk``
  edge), 72 trials. Edges 1 to 3 must come before the command and edge 6
  after it, and at edges 4 and 5 either order passes and the run counts
  which it saw. Every output row, the flags of the outcome, the flush's first
  slot and PENDING and FLUSHING at 0 afterwards are checked, and a frame of
  a refused width must then be accepted with no FLUSH in between. At 800 ps
  the ``reg_clk`` period is five ``clk`` periods, so one phase exists (214
  ps), and the runs keep to it;
- a pixel without start of frame 1 to 9 edges after the last end of line of
  a complete 128 x 8 frame, with the FLUSH written in the frame's third row
  and with one whose third edge samples the last end of line. BLANK must be
  set at edges 1 to 8 and no flag at edge 9, and the flush must run as
  specified.

On revision 3 the bench saw edge 4 come before the command and edge 5 after
it, in every phase and in both simulators. With revision 3's bench on
revision 2's RTL (``scripts/faults/rev3_cases_on_rev2.sh``), ``flush`` and
``errors`` fail. All 12 trials at edge 4 lose the FLUSH (``flush did not
start``, PENDING still 1), and the pixel at edges 2 to 8 sets no BLANK
(``STATUS flags 00, expected 08``). On the base RTL the patched ``regs`` and
``resets`` runs fail (run eco1-1). The four-state reset simulation runs on
revision 3 with an 8-cycle ``rst_n`` and its ID.

Every level has revision 3's RTL and bench, so each sign-off runs the same
patched bench, coverage and mutants at 889 ps, and each level's own checks
run the four-state reset simulation and the scan shift through its own
chains. ``bench-grade`` repeats every bench run at 800 ps for the 1.25 GHz
grade. Nothing in the bench depends on the floorplan.

``make bench-d4`` runs ``workload`` and ``gaps`` of the base bench on revision
3's RTL at ``DIRECTIONS`` = 4 against cases generated by the model at four
directions (CI). A run there passes only
when the simulator exits 0 and the log ends in BENCH PASS. It was seen to fail
with the eight-direction cases and with the count not passed to the RTL.

``make bench-directions`` runs the same two cases at ``DIRECTIONS`` = 5, 6
and 7 on revision 3's RTL and patched bench (CI). The model writes each
count's cases into the build folder and the bench runs there, with the same
rule of pass. All six
runs pass in about 7 s. It was seen to fail with the four-direction cases
given to the count of 5 (``scripts/faults/directions_foreign_cases.sh``).

The model has its own unit tests (code round trip over every difference,
reciprocals over their whole ranges, flat fields, phases, the abandon rule
and chains of abandons).

Own checks
==========

============================ ================================ ================================
check                        what it holds                    seen to fail on
============================ ================================ ================================
floorplan and scan           outline 2:1, utilization,        a placed layout with one macro
                             rows beside macros, pin sides    turned R180; the final layout of
                             and layers, every signal pin at  closure-2 with ``rgb_sof`` moved
                             the layer and center of the pin  one M6 track (64 nm)
                             table, macro orientation, SLVT
                             share, chains; utilization,
                             SLVT share and chains count the
                             spares
derivative's floorplan       start utilization within a       an outline five rows lower
(part of the floorplan       point of its own target, final   (60.18% against 59.0%); the
check)                       under its bound, die within the  trial layout of run compact-1,
                             area goal, the order of the      whose chain 6 pins lay west of
                             ports along every edge as in the the control group (both in run
                             base's pin table                 compact-1)
spare cells (part of the     spares in each of the six        the placed layout of the
floorplan check)             regions, every kind of the plan  1.25 GHz grade with the west
                             in each cluster with its cell,   strip's spares removed by
                             none in a halo, gate inputs and  ``remove_spare_region.py`` in
                             flop D on the cluster's tie-low  ``scripts/faults`` (the strip
                             net, gate outputs open, spare    holds no spares, and every gate
                             flops on ``scan_en`` and on      kind and the ``clk`` flop lie
                             ``clk`` (``reg_flop`` on         36.8 to 39.9 um from
                             ``reg_clk``), every register     ``u_frame_ctrl.in_data[3]`` or
                             within ``SPARE_BOUND``           ``[4]``, over 30 um); the
                             (Manhattan, cell centres) of a   layouts of release 1.2, which
                             spare of each kind, and of a     have no spares (every region
                             spare flop on its own clock      empty, no spare of any kind)
MBIST paths                  on the routed netlist, one       the final netlist with a second
                             AND-OR selection cell past       select-driven cell before one
                             buffers and inverters at each    mux (sign-off fault
                             macro input, its legs from the   ``second_select``, every run);
                             functional cone and the collar,  the netlist of run clean-1,
                             the mode flop reaching nothing   whose selection synthesis had
                             else, only buffers between a     merged into the functional
                             macro output and its capture     logic
                             flop, each mux within 8 um of
                             its pin
hand-off read-back           LEF against GDS and the pin      a LEF with one pin removed or
                             table in a fresh layout          moved, an SDC naming a missing
                             session; each mode's Liberty     pin or with a ``source`` line, a
                             and stand-alone SDC against the  view with a pin renamed or an
                             netlist in fresh timer           arc removed, views at typical
                             sessions, with every register    conditions; the views of release
                             clocked and every endpoint       1.0 with their own shift SDC
                             constrained                      (1,515 registers unclocked, 11
                                                              ports, at SS and FF); the
                                                              closure-2 views with their shift
                                                              SDC edited to hold ``test_mode``
                                                              at the port (1,306 unconstrained
                                                              endpoints, 1,509 unclocked
                                                              registers, 9 ports, at SS)
spare cell map (part of the  every spare of the hand-off      the 1.25 GHz map with one line
hand-off read-back)          netlist in the map with its      removed (``spare_c07_nand2_0:
                             cell and every map line in the   in the netlist, not in the
                             netlist, spare gates on their    map``), and with one flop's
                             tie net alone, every spare flop  chain changed from 0 to 3
                             at its chain and position of     (``chain 3 position 1 in the
                             the scan order                   map, chain 0 position 1 in the
                                                              scan order``)
spare cluster                the flow's cluster against the   settings with one INVx1 moved to
                             one derived from the control     a second NAND2 (``the planned
                             logic of the synthesized         cluster differs from the derived
                             netlist (``make spare-mix``)     one``)
shift constraints            the grade's shift constraints    the final netlist with
                             on the final netlist: one scan   ``scan_out_gate_0`` renamed
                             output gate for each scan        (sign-off fault
                             output, else the constraints     ``scan_out_gate_renamed``, every
                             stop with an error               run; the error names 11 gates
                                                              for 12 outputs)
bench at the grade's period  every run of the bench again at  a copy of the RTL with the
                             the grade's ``clk`` period, for  lowest blue bit of the RGB
                             a grade whose period differs     output inverted (10 of 12 runs
                             from the design description's    fail; the two BIST runs pass)
scan shift                   a pattern through all 12 chains  a netlist with one SI pin tied
                             with the lengths of the chain    low
                             report
four-state reset             no control output unknown after  a copy of the RTL without the
                             reset                            reset of ``rgb_valid``
equivalence                  placed netlist equal to the RTL  a netlist with one XOR turned
                             (through the synthesized one),   into XNOR; a placed netlist with
                             registers free                   one register's D moved onto a
                                                              spare flop's output
============================ ================================ ================================

Apart from the ``second_select`` and ``scan_out_gate_renamed`` faults, which
the sign-off plants in a copy on every run, the broken inputs were made in
build folders and are not kept. Each grade runs every own check on its own
layout (``make signoff GRADE=...``).

Mutants
=======

Mutants that survive a draw get a better test, or are shown to be equivalent
in function by co-simulation of the original against the mutant (random
frames, gaps, framing errors, FLUSH, START, register traffic and both resets
over 10 million ``clk`` cycles, every output compared in every cycle; the
same change on another bank differed 55,676 times, so the harness sees a
real change). In the draw of the sign-off run before this release three
survived:

- Bank 3's read compare of the raw store inverted, so bank 3 is read at pair
  0 instead of pair 2 at the same address. Nothing writes or reads bank 3
  before its only use, so it is equivalent and stays listed.
- The reset of one collar's command enable removed. The enable matters only
  while the mode flop is set, which keeps its reset, and the controller
  clears the command from the first reset edge, so it is equivalent and
  stays listed.
- Raw bank 1's narrow capture gate on the inverted clock. It changes only
  which word the last March element compares. The write-recovery run of
  ``bist_stuck`` was added for it and fails on the mutant.

The sign-off record of the release names the survivors of its own draw.
In the draws on revision 2's RTL (run eco1-1) and on revision 3's (run
release-8) two survived, at the sites
and of the kinds of the first two above: an inverted bit of the raw store's
bank read compare (the draw's cell is bank 3's compare, the one against 3),
and the reset of raw bank 0's collar command enable, removed as the held
reset stuck inactive at that register.

``make mutant-cosim`` co-simulates both against revision 3's patched RTL,
together with a control. ``scripts/mutant_copy.py`` writes each mutant as a
copy of the patched RTL with one edit and its module names suffixed, so
that the original and the mutant elaborate in one simulation, and
``scripts/mutant_cosim.sv`` drives both with one random stimulus:

- frames of random width and height of the committed set, with and without
  gaps in ``pix_valid``, one in five with a framing fault (early or missing
  end of line, start of frame inside a frame, a cut frame, short blanking,
  another width);
- COMMIT (with and without FLUSH, some sets invalid), FLUSH, START, W1C,
  reads of every register and accesses to reserved addresses;
- both resets alone and overlapping, at random points of the clock period,
  one in three at their shortest lengths, and one core reset in three inside
  a BIST run.

Both copies start unknown, and every output is compared in four states in
the middle of every ``clk`` and ``reg_clk`` cycle. A survivor passes with no
difference and the control (the same compare inverted on bank 1) must show
at least one. Each run took 100 million ``clk`` cycles, ten times revision
1's count, because all three side by side on four cores took under 2.5
minutes. On revision 3's RTL (run release-8):

=========================== ===================================== =========== ============================
mutant                      change                                differences inside the copies
=========================== ===================================== =========== ============================
survivor 2                  ``read_bank[1]`` inverted in bank 3's 0           bank 3's capture registers
(``read_bank3``)            read compare                                      differ in 44,249,718 cycles
survivor 99                 held reset stuck inactive at raw bank 0           ``en_q`` differs in 54
(``collar_enable_reset``)   0's collar ``en_q``                               cycles
control (``read_bank1``)    the same inversion in bank 1's        47,125,338
                            compare
=========================== ===================================== =========== ============================

The stimulus held 13,189 frames (2,609 with a framing fault, with every
value of W mod 8 about equally often), 154,683 register accesses (4,293
COMMITs, 4,343 FLUSHes, 439 STARTs), 175 core resets (53 inside a BIST run)
and 130 register resets. The original sent 41,998,391 RGB pixels and
finished 361 BIST runs, and after power-up none of its outputs was unknown
but ``reg_rdata`` before the first read. The stimulus holds ``test_mode`` at
0 and runs one seed.

Both survivors are equivalent in function and stay listed:

- With bank 3's compare inverted, bank 3 is read when pair 0 of an address
  is written instead of pair 2, at the same address. Bank 3 is written only
  at pair 3, so both reads return the same word, and its capture registers
  are used only at pair 3 (the window's columns and the write-back), after
  either read. A row that ends at pair 1 of an address (W = 8k + 4) leaves
  different contents in bank 3 at the last two internal slots after the row
  (columns W+2 and W+3), which select it. Those slots carry no first-pass
  site, the color-difference store does not take their results, and its
  window replaces them with mirrored columns. A scratch run of 10 million
  cycles with a probe at bank 3's column select (not kept) found it selected
  with different contents in 8,110 cycles, none of them at a first-pass
  site.
- The enable reaches the macros only through the collar's test muxes, which
  select it only while the mode flop is set, and the mode flop keeps its
  reset. On the first edge of the held reset the mutant's enable loads the
  controller's command enable (1 inside a BIST run), while the same edge
  clears the mode flop and the command enable. Both enables are therefore 0
  from the second reset edge, long before the held reset ends (at least 26
  cycles). The 54 cycles of difference are the
  power-up and the 53 resets inside a BIST run, one cycle each.

The co-simulation was seen to fail with ``scripts/faults/mutant_cosim_faults.sh``
(each case at 2 million cycles): with survivor 2 and the control swapped
(``the survivor differs``, 852,856 differences, and ``the control shows no
difference``), with the collar mutant's site moved to a bank that does not
exist (``the site was found 0 times, expected 1``), and with a time limit of
one second (``exit 124, no result line``).

Not covered
===========

- The order of a W1C write and a status word that arrive on the same
  ``reg_clk`` edge is not visible at the ports. The bench checks only the
  bounds (a write before the event leaves the flag set, one more than 17
  ``reg_clk`` cycles after it clears it). A W1C that beats a new event on
  the same edge would not be caught.
- ``status_reset`` sweeps every edge only up to 99 after the event, then
  every tenth edge to 200.
- The scan shift simulation has no delays, and the equivalence proofs hold
  ``scan_en`` at 0 and leave glitches and crossings to other checks.

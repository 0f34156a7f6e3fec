Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it, working concrete cases through it. A second
set of cases (S1 to S4) came later from a reading of the plan and the
requirements, a third (S5 to S11) from a reading of the signed-off
design, its documents and its run records, a fourth (S12 and S13) from
a reading of the hand-off of release 1.0 from the chip's side, a fifth
(S14 and S15) from a reading of release 1.1 and the request for a faster
speed grade, a sixth (R12 to R14) from a review of the planned spare-cell
base and the first ECO, against the requirements, the plan and the built
design, rows R15 and R16 with the plan of the first ECO, and a seventh (R17
to R22) from a review of that change against the Interface specification
before its patch was written, by a reviewer with no part in it. The compact
derivative of release 1.5 brought rows R23 to R27 with its plan, and rows
R28 to R34 from two reviews of its floorplan section against the
requirements and that plan, after the trial placement and before the
outline was written down, each by a reviewer with no part in it. Each row gives the failing case, its severity, the fix now in
the specification and the test or run that covers it. Bench runs are named by
their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A green site's difference averaged its neighbors' first-pass
       differences and needed raw column j+3. With RGGB and W = 128 one pixel
       completed two second-pass windows and the next none, so the latency
       alternated between 36 and 37 with column parity.
     - high
     - The green-site difference is formed inside the first pass from its own
       window, so every site depends on raw columns up to its own plus two.
     - bench asserts the latency of every pixel (``test=gaps`` with random
       gaps, ``test=workload``); ``FIGURE latency_cycles`` against the goal
   * - R2
     - Pair k of the raw store was read when pixel 2k arrived, one cycle too
       late for the window, giving a latency of 37.
     - high
     - Pair k is read one pixel ahead, at the slot of column 2k-1. The write
       of pair k-1 falls in another bank.
     - same latency assertion; bank-conflict assertion in the raw store
   * - R3
     - A self-timed flush after each frame needed a vertical blanking that the
       requirements do not give, so a source at the stated 8 blanking cycles
       lost every second frame.
     - high
     - The last four rows of a frame are carried by the first four rows of the
       next. Stages switch configuration per row, and FLUSH empties a frame
       that no other follows.
     - ``test=workload`` (back to back at exactly 8 cycles, W = 128 and
       2,048, H = 8); ``test=flush`` (FLUSH at the end, width change with
       and without FLUSH)
   * - R4
     - After ``rst_n`` alone, a start of frame before the configuration
       returned ran at the reset width and was lost.
     - high
     - The core ignores start of frame until the first configuration capture
       after reset. The interface specification gives that cycle count.
     - ``test=regs`` (start of frame in each cycle around the first capture)
   * - R5
     - A start of frame between the width write and the phase write ran a
       frame with a torn configuration.
     - medium
     - Staging registers and COMMIT. Status shows the commit in use.
     - ``test=regs`` (start of frame between the writes of a new set)
   * - R6
     - A status read right after BIST start returned the previous run's
       result, so a stuck bit in the new run could read as pass.
     - medium
     - START clears DONE and the fail bits and sets BUSY at once. BIST fields
       are taken only from status words that echo the current start's
       sequence bit.
     - ``test=bist`` and ``test=bist_stuck`` (status read in every
       ``reg_clk`` cycle, two runs back to back)
   * - R7
     - A BIST start pending across ``rst_n`` either ran after reset or was
       dropped, depending on the cycle.
     - medium
     - The register domain sees a synchronized core reset, withdraws a
       pending start and does not acknowledge a BIST write during it.
     - ``test=resets`` (``rst_n`` in each cycle of the start transfer)
   * - R8
     - Differences stored at half resolution lost one LSB on every odd
       difference, always downward (red 1,001 on green 1,000 came out 1,000).
     - medium
     - A companded 12-bit code, exact from -1024 to 1023 and in steps of 3
       beyond.
     - model unit test over all 8,191 differences; flat fields of odd small
       differences and saturated colors in ``test=gaps``
   * - R9
     - In the color-difference store the two macros of a bank cannot face each
       other across a channel, and a channel per bank does not fit.
     - medium
     - Two pairs of macro columns, each pair facing one channel that serves
       two banks.
     - placement run: channel utilization and congestion map, recorded in
       runs/
   * - R10
     - 15 um channels and a 15 um west strip left rows under 14 um after the
       halos, which get no taps.
     - medium
     - 18 um channels and a 16 um west strip with explicit 2 um halos.
     - floorplan check in CI (rows beside macros at least 14 um) and the
       early sign-off run on the placed layout
   * - R11
     - Sized without scan, the die left a 12.6 um corridor north of the
       color-difference store, under the tap width.
     - medium
     - The outline is sized from the netlist with scan flops at their scan
       size. A corridor under 14 um plus halo is blocked for placement.
     - floorplan check and the floorplan note at RTL freeze
   * - S1
     - BIST between two frames overwrote the stores while the last four rows
       of the earlier frame waited in them, and the next frame emitted March
       data as those rows.
     - high
     - A BIST start drops the pending rows, as ``rst_n`` does. The
       specification says those rows are lost.
     - ``test=bist`` (BIST between two frames of equal width, and before a
       FLUSH)
   * - S2
     - After a reset of one domain alone, the BIST sequence bit could match a
       status word of the old run and report a false result.
     - high
     - After either reset the register side waits for a status word sent
       after the reset and starts with the inverse of its echoed bit. START
       is not acknowledged before then.
     - ``test=resets`` (each reset alone after an odd number of runs, then a
       run)
   * - S3
     - A frame with a short line could not be abandoned at an output row
       boundary without either missing the next start of frame or leaving a
       row without end of line.
     - medium
     - The output completes a row that has begun with filler pixels up to
       ``rgb_eol`` while the next frame is accepted.
     - ``test=errors`` (short line at W = 2,048 followed 8 cycles later by a
       start of frame)
   * - S4
     - FLUSH was acknowledged while the core was in reset, and a held request
       could later cost a good frame.
     - medium
     - FLUSH has its own four-phase handshake. A core reset withdraws it, and
       the write is not acknowledged while the core is in reset. The core
       takes it only while no frame is being received.
     - ``test=resets`` (``rst_n`` in each cycle of the FLUSH transfer)
   * - S5
     - A 2,048 x 8 frame was cut by a start of frame one pixel into its first
       output row, leaving 2,047 filler pixels. The 504-pixel frame that cut
       it was cut 200 cycles later by a 128 x 8 frame. The refusal rule
       looked only at the latest abandon (504 <= 4 x 128 + 36), so the narrow
       frame was taken, its first pixel came inside the filler and the
       output row ended after 877 pixels.
     - medium
     - An abandon inside an open refusal window keeps the later end and the
       wider width.
     - model tests ``abandon_chain_wide_mid_narrow``,
       ``abandon_chain_every_delay``, ``abandon_chains_random`` and
       ``refusal_window_edges``; ``test=errors`` (the same chain, and the
       variant ended by an eol error)
   * - S6
     - The one 2:1 test mux at each macro input could not be found in the
       netlist. Synthesis merged the collar's select into the functional
       logic (1 to 6 cells deep), and the capture enable put a hold mux
       between each macro output and its capture flop. The MBIST path check
       proved the rule only as a function.
     - medium
     - Each macro input bit selects through one kept AND-OR cell
       (``test_mux``) placed at the pin, and each capture register is
       enabled by a clock gate. The check walks the routed netlist: one
       selection cell past buffers and inverters, its legs from the
       functional cone and the collar, the mode flop reaching nothing else,
       only buffers after each macro output, each mux within 8 um of its pin.
     - own check ``check-mbist`` in ``make signoff``; sign-off fault
       ``second_select`` (a second select-driven cell makes it fail);
       run record closure-1 gives the macro path slacks before and after
   * - S7
     - The first-pass unit was compared with the model at 4 to 8 directions
       only in its own bench, which was not kept, so the top level ran only
       at 8.
     - low
     - The bench takes the direction count, and cases at four directions are
       generated from the model.
     - ``make bench-d4`` (``test=workload`` and ``test=gaps`` at
       ``DIRECTIONS`` = 4, in CI); cell counts at 4, 6 and 8 in run record
       synth-2
   * - S8
     - A framing flag sampled up to 23 ``clk`` cycles before ``rst_n`` fell
       never reached STATUS, against the flat promise of 16 ``reg_clk``
       cycles. The core reset clears the word being gathered and the status
       transfer in flight.
     - low
     - The interface specification (Core reset alone, Status) allows the
       loss for an event sampled fewer than 72 ``clk`` cycles before
       ``rst_n`` falls, as it already did around the register reset. A core
       that delivered the word across its own reset was not taken.
     - ``test=status_reset`` (either outcome below edge 72, the flag
       required from 72)
   * - S9
     - Overlapping minimum-length resets, START and FLUSH against frames,
       flushes and starts of frame at every ``reg_clk`` phase, and a
       minimum reset of each domain in each cycle of the status transfer
       were not run.
     - medium
     - None needed. The runs found no fault beyond S8.
     - ``test=overlap``, ``test=meetings``, ``test=status_reset``
   * - S10
     - A W1C write and a new event on the same flag in the same ``reg_clk``
       cycle. The order is not visible at the ports.
     - low
     - None. The bench holds the bounds on both sides of the event, and the
       same-edge order is listed in the Verification note as not covered.
     - ``test=meetings`` (W1C of EOL from 8 cycles before to 80 after a new
       eol error)
   * - S11
     - Two mutants survived the sign-off draw: a bank-select bit of the raw
       store and the BIST controller's clock-gate enable stuck at 1.
     - low
     - None in the design. Both were shown equivalent in function by
       co-simulation against the original (no output difference over 10
       million cycles) and stay listed. The next draw left a capture gate
       on the inverted clock, which a new write-recovery fault in the SRAM
       model now catches.
     - Verification note, section Mutants; ``test=bist_stuck`` with
       ``+recovery_inst``
   * - S12
     - The pin placer spread each interface along its edge and placement
       moved it between layouts. In closure-1 the pixel data lay at y 92.7
       to 95.9 um with ``pix_valid`` and ``pix_eol`` at 2.0 and ``pix_sof``
       at 139.1, and the RGB data at 2.1 to 15.6 with ``rgb_valid`` and
       ``rgb_eol`` at 133.7 and 129.2. Neither neighbor could plan its
       facing pins, and each spends 355 ps on the interface.
     - high
     - A pin plan in the layout scripts places every signal port at a
       derived position, each interface as one ordered group at a 0.384 um
       slot pitch facing its registers, and the port registers stand at
       their pins. The Integration notes give the pin table as the
       abutment contract.
     - floorplan check (placed and final layout) and hand-off read-back of
       the LEF against the pin table, both seen to fail on a moved pin;
       runs closure-2 and release-2 (port slacks before and after)
   * - S13
     - In shift, ``test_mode`` was held at 1 at the port. A flat run of the
       open timer on the hand-off netlist and shift SDC then passed no
       rising edge through the 17 clock gates and left 1,207 registers
       unclocked (1,306 endpoints, 11 scan ports without paths), which a
       chip team would not accept. Sign-off timed them.
     - medium
     - The shift constraints hold ``test_mode`` at 1 only at the 12 scan
       output gates, so the clock gates' test enables stay free and pass
       both edges. No design change.
     - hand-off read-back, which fails on any unclocked register or
       unconstrained endpoint in every mode and was seen to fail on the 1.0
       shift SDC; runs closure-2 and release-2

   * - S14
     - In shift the constraints set ``test_mode`` only at the pins that
       ``scan_out_gate_*/B`` finds, and set nothing when none is found. A
       netlist whose gates were renamed or lost would then leave chain ends
       untimed in shift without a message.
     - medium
     - On a netlist with its chains (a scan input with loads), the shift
       constraints stop with an error unless they find one scan output gate
       for each scan output. The netlist from synthesis, which has no chains
       yet, still reads.
     - own check ``check-shift-constraints`` on the final netlist of each
       grade, and the sign-off fault ``scan_out_gate_renamed``, which renames
       one gate in a copy and must see the error (every sign-off run)
   * - S15
     - Release 1.1 met 889 ps with +40.2 ps at SS. At 800 ps its layout
       misses by 49.6 ps on 456 endpoints, all in the arithmetic of the two
       passes (the divides, the direction weights and products, and the
       refinement), with cell delay 98% of each path and full adders 39% of
       the arcs (run grade1250-1).
     - high (for the 1.25 GHz grade)
     - The 1.25 GHz grade is a build setting with its own constraints,
       build folder and sign-off configuration, from the same RTL, outline
       and pin plan. Synthesis at 800 ps and the flow's repair (sizing,
       buffering, Vt swap) closed it, with SLVT on 15.8% of the placed cells;
       no RTL change and no useful skew were needed (Specification, section
       The 1.25 GHz grade).
     - runs grade1250-1 (where it stood) and closure-3 (sign-off of both
       grades from one clean checkout)
   * - R12
     - With an 8-cycle ``rst_n`` at 800 ps the core leaves reset at T+6.4 ns,
       before the register side sees the core reset (T+7.0 ns) and withdraws
       a pending START (T+11.0 ns). The core takes the request as new and
       runs March C- for about 2,613 cycles while BIST_STATUS reads 0, and
       the first frame after reset is lost without a flag.
     - high
     - Revision 2 (ECO 1): a count beside the ``rst_n`` synchronizer holds
       the core reset 20 ``clk`` cycles after the synchronizer, so the held
       reset lasts at least 26 cycles for an 8-cycle ``rst_n``, against 21
       needed at 889 ps and 23 at 800 ps (Interface specification, section
       Resets). Revision 1 keeps its minimum of 24 cycles.
     - ECO bench ``test=resets``: an 8-cycle ``rst_n`` in each ``reg_clk``
       phase against START, FLUSH, COMMIT and the status transfer, at 889
       and 800 ps, alone and with ``reg_rst_n``, seen to fail on the base
       RTL (run eco1-1); the ECO levels' sign-off and bench-grade
   * - R13
     - Spare scan flops left off the chains would fail the floorplan check
       (scan flops in no chain) and the shift simulation (9,802 chained
       flops against 9,802 plus the spares in the netlist), so neither grade
       could be signed off; a spare flop that an ECO used would be a working
       register outside full scan.
     - medium
     - Spare flops take their region's clock (``clk``, and ``reg_clk`` at the
       register block) and ``scan_en`` with D tied low, and are stitched into
       that clock's chains before the chains are cut. The chains hold 870 to
       879 flops of 1,100, and chain 11 holds only ``reg_clk`` flops
       (Specification, section Spare cells).
     - the floorplan check, scan map and shift simulation, which count the
       spare flops, in runs closure-4 and release-4 (both grades)
   * - R14
     - Spares added after global placement change legalization, the tree and
       the routing of both grades, so an ECO started from release 1.2 would
       start from a base that was never released, and its metal would fit no
       mask set.
     - medium
     - The spare base is its own release (1.3), signed off with
       ``--release`` for both grades. A metal-only ECO starts from release
       1.3's routed database as make rebuilds it.
     - run release-4 (release 1.3 sign-off of both grades)
   * - R15
     - If only the core is held by the count while the register domain's copy
       of the core reset still comes from the pin synchronizer, that copy
       falls while the core stays in reset, and a START, FLUSH or COMMIT
       written then raises a request that is already high when the core
       leaves reset. The core ignores such a request, so the transfer is lost
       although the register side took it.
     - high
     - Every core consumer takes the held reset, including the register
       domain's copy and the core's hold-off of the three handshakes, so the
       register side accepts no START or FLUSH until the core is out of
       reset. The crossing entry of revision 2 names the held reset's
       register.
     - ECO bench ``test=resets``: START, FLUSH and COMMIT written in each
       ``reg_clk`` cycle from the pin's release to the end of the held reset,
       each with the outcome that the Interface specification gives; the
       crossings check of both ECO levels
   * - R16
     - Driving the reset tree from a spare scan flop up to 30 um away, in
       place of the synchronizer's flop, lengthens every synchronous reset
       path by the weak drive and the wire, and the 1.25 GHz base keeps only
       +26.7 ps at SS.
     - medium
     - The held reset's flop drives the tree's root through a spare BUFx4 of
       the cluster nearest to the root (18 um away in both grades).
     - sign-off slack of both ECO levels; the reset paths' worst slack at SS
       before and after in run eco1-1
   * - R17
     - The count needs six spare flops on ``clk`` and, as a binary count with
       a decode of 19, some 20 to 25 gates within reach of the synchronizer,
       and one XOR is all a cluster has.
     - high
     - The count is a five-bit linear-feedback shift register, which needs a
       single XOR, and the held reset's set condition reads three bits. The
       unit is 11 gates, six flops and one buffer, mapped onto the three
       clusters nearest the synchronizer (``eco/eco1/spares.v``).
     - the ECO stage's spare log and the floorplan check of both ECO levels
   * - R18
     - The first text of revision 2 said a START written before the core
       leaves reset is performed once the register side sees the reset end;
       the access rules also hold it back until the first status word after
       the reset.
     - medium
     - The row of Requests that meet gives both conditions.
     - ECO bench ``test=resets`` (the START written in the held window)
   * - R19
     - A framing event sampled after ``rst_n`` falls and before the internal
       reset rises is lost too, which the text did not say.
     - low
     - Core reset alone says so, with 2 or 3 ``clk`` cycles in revision 1 and
       3 or 4 in revision 2.
     - text only; the bench's ``test=status_reset`` checks the bound before
       ``rst_n`` falls, and the cycles after it are not tested
   * - R20
     - In the layout the new registers are spare flops named ``spare_*``, and
       nothing tied them to the RTL's registers for equivalence.
     - medium
     - The ECO stage's log names the register that each spare flop takes,
       and the sign-off's equivalence pairs renamed registers itself. The
       stage also simulates the edited netlist against the patched
       synthesis before the layout is touched.
     - equiv and rtl of both ECO levels
   * - R21
     - The capture bounds of revision 2 (32 and 52 cycles) were first only
       shifted by 20, not derived.
     - low
     - The derivation is in the specification: the internal reset falls
       exactly 20 ``clk`` cycles later after the same synchronizer, and
       every later step is that of revision 1.
     - ECO bench ``test=regs`` (starts of frame swept from 8 to 54 cycles
       after ``rst_n`` rises: none taken before 32, every one from 52), and
       the frame at the bound that ends each trial of ``test=resets``
   * - R22
     - A mode's constraints that named the old reset register or net would
       miss the held reset's register.
     - low
     - None does: the reset crossing between the clocks is bounded by clock
       groups, not by register names.
     - the sdc and exceptions checks of both ECO levels, which fail on a
       constraint that matches nothing
   * - R23
     - Keeping the channels and the west strip on the derivative's outline
       takes 3,718 of the 3,862 um2 of rows lost out of the logic regions
       (-26%), puts their cells at 47 to 61% against a placement density of
       0.62, and cuts the horizontal tracks across the color-difference
       store from about 2,630 to 2,060.
     - high
     - The west strip is dropped: the raw store stands flush with the core's
       west edge and the pixel registers sit at the west end of the band.
       The netlist is placed and globally routed on the outline, with a
       static drop, before the outline is written down.
     - trial placement and global route of run compact-1 (region densities
       25.9 to 53.6%, overflow of the first route cleared in three
       iterations); sign-off routing and slack of the derivative
   * - R24
     - The base's 52% start utilization cannot hold on a die of about
       35,000 um2 (the netlist fills 59%), and the floorplan check's 51 to
       55% window would fail a final figure near 61%.
     - medium
     - The derivative's start target is its own, 59.0%, derived in the
       specification (section Compact derivative), held within a point,
       and the final figure is held under 62.4%.
     - the derivative's floorplan check, seen failing on an outline 1.2
       points off (run compact-1)
   * - R25
     - With an even split of the logic width the register group faces the
       raw store's north macro and the blocked corridor, and at the die's
       middle the control group faces color-difference column A.
     - medium
     - The first pass is at least 34.4 um wide (R32), the control group
       moves west to the nearest place that faces no macro, and the
       floorplan stops if any pin faces a macro, its halo or a blocked area.
     - floorplan stop seen firing on a first pass of 22 um (run
       compact-1); the derivative's pin table
   * - R26
     - 12% less area raises the power per area, so the drop may reach about
       1.9%, and the base's M8 offset leaves the top of the core, over the
       north raw row, without a strap.
     - medium
     - The M8 pairs are centred on the core's height, so each raw row has
       two pairs over it, and the floorplan stops if a raw row has no M8
       strap of either net.
     - static drop on the trial placement and at sign-off, per rail (runs
       compact-1 and compact-2)
   * - R27
     - The plan's 4,900 sites, read as core sites, give a 266.76 x 132.30 um
       die of 35,292 um2, over the goal and off 2:1.
     - low
     - 482 core rows and 4,860 core sites; 483 rows would give 35,149.6 um2.
     - the derivative's floorplan check (die area and 2:1) and the
       sign-off's die area limit
   * - R28
     - The floorplan section gave no drop for the outline that it fixes; the
       trial's static drop from the flow's own analysis (uniform activity,
       the libraries' macro power) reads 8.5 and 9.9%, which says nothing
       against 2% by itself, and the sign-off's drop check cannot run on an
       unrouted placement.
     - high
     - The trial's figure is read against the same analysis of the base's
       placement (11.3 and 9.7%), and the sign-off's drop check runs on the
       routed trial layout before the outline is written down.
     - sign-off ir on the routed trial layout (run compact-1)
   * - R29
     - The control group's move west put chain 6's pins west of it, where
       the base has them east, so the south edge's order differed from the
       base's.
     - low
     - The chain pins keep each chain on the side of the control and BIST
       groups that it has in the base's table, and the floorplan check
       compares the order along every edge with the base's table.
     - the derivative's floorplan check, seen failing on the trial layout
       (run compact-1)
   * - R30
     - The chain pins were judged by their centre only: ``scan_in[1]``'s
       slot reached 88 nm into a raw macro's halo and ``scan_out[2]``'s
       12 nm.
     - low
     - A chain pin's whole slot must clear every halo.
     - the derivative's pin table and the base's, both placed with the
       rule (run compact-2)
   * - R31
     - The note put the VDD straps where the VSS straps are and gave the
       base's offset as leaving no M8 pair over the north raw row, while it
       leaves two, with 13.74 um of core above the top one.
     - low
     - Corrected: centring shortens the strip without M8 at the top from
       13.74 to 8.97 um and lengthens the one at the bottom from 4.20 to
       8.97 um, so both raw rows are reached alike.
     - text only; the drop per rail at sign-off
   * - R32
     - A first pass of exactly 34.0 um passes the width stop while the
       register group (79 slots of 0.384 um and the two halos, 34.34 um)
       faces a halo at both ends.
     - low
     - The bound is 34.4 um.
     - floorplan stop seen firing on a narrow first pass (run compact-1)
   * - R33
     - The band and column figures ignored the macros' snap to the M4
       track grid: the band is 46.08 um (154 rows, 41.58 um of rows), and
       the columns with their halo need 128.55 um.
     - low
     - Corrected in the note; no row count changes.
     - text only
   * - R34
     - The chip's notes said 13 M9 straps per net, and the derivative has
       12; its pin table was named in no Integration notes section.
     - low
     - The Integration notes have a section on the derivative with its
       straps and pin table.
     - text only; the derivative's hand-off read-back against its pin table

The reviews of the derivative's floorplan found sound: the outline (482
rows, 264.60 x 132.30 um, 35,006.6 um2) and the column bound of 477 rows,
the start figure of 58.95% against the target of 59.0% and the final bound
of 62.4%, the region widths and every row piece of at least 14.04 um, every
interface group facing only logic, two M8 pairs over each raw row, every
register within 26.2 um of a spare of each kind, chains of 872 to 878 and
260 flops, region densities under the placement density, and a latency
that the floorplan does not touch.

The review found no fault in the pins per edge, the macro clock-to-output into
the capture registers, the port delays, the wires across the stores on M5 to
M7, the March C- cycle count, the scan capacity or the routing tracks over the
macros. The static IR drop had no figures to test against and stays open until
the first power run.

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
                 rule, start of frame during a flush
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
                 1; only its fail bit and ``mbist_fail`` rise
================ ===========================================================

The model has its own unit tests (code round trip over every difference,
reciprocals over their whole ranges, flat fields, phases, the abandon rule).

Own checks
==========

============================ ================================ ================================
check                        what it holds                    seen to fail on
============================ ================================ ================================
floorplan and scan           outline 2:1, utilization,        a placed layout with one macro
                             rows beside macros, pin sides    turned R180
                             and layers, macro orientation,
                             SLVT share, chains
MBIST paths                  one test selection at each       a copy of the RTL with a second
                             macro input, nothing between a   selection on ``we`` and logic
                             macro output and its capture     after the macro output
                             flop
scan shift                   a pattern through all 12 chains  a netlist with one SI pin tied
                             with the lengths of the chain    low
                             report
four-state reset             no control output unknown after  a copy of the RTL without the
                             reset                            reset of ``rgb_valid``
equivalence                  placed netlist equal to the RTL  a netlist with one XOR turned
                             (through the synthesized one)    into XNOR
============================ ================================ ================================

The broken inputs were made in the build folder and are not kept.

Not covered
===========

- START or FLUSH during a frame or a flush where the abandon point depends
  on the crossing, a W1C write meeting a new event on the same flag, and
  overlapping ``rst_n`` and ``reg_rst_n``.
- ``DIRECTIONS`` other than 8 at the top level. The first-pass unit was
  compared with the model for 4 to 8 in its own bench, which is not kept.
- The scan shift simulation has no delays, and the equivalence proofs hold
  ``scan_en`` at 0 and leave glitches and crossings to other checks.

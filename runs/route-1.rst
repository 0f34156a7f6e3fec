route-1: first routed layout and whole sign-off
================================================

The placed design of place-1 was taken through the clock trees, repair in six
scenes (func, mbist and shift at SS and FF), global and detailed routing on
M1 to M7, fill and the GDS merge, and the whole sign-off was run on it once.
The testbench of that moment failed on the register-port acknowledge timing,
so the function checks and power did not run. The testbench was corrected
afterwards (see below).

.. image:: route-1.png

Timing through the back end (ps, slack at the worst endpoint, TNS 0 unless
noted; mbist equals func):

================================= ============= ============ ============
stage                             func SS setup func SS hold func FF hold
================================= ============= ============ ============
after the tree, before repair     +33.0         -28.5        -26.4
after repair on the tree          +26.6         +14.1        +5.4
global route                      +8.2          +1.0         -5.2
after repair on global routes     +23.5         +24.0        +6.1
detailed route, extracted         +31.8         +17.7        +4.9
sign-off                          +36.2         +18.6        +7.3
================================= ============= ============ ============

Clock latency of ``clk`` is 196 to 213 ps with 17 ps of tree skew, and
sign-off measured 23 ps clock skew, 13.8 ps port-register skew and 36 ps
clock slew at TT. Global routing ended with no overflow. The layout has
52,638 placed cells (3,290 hold buffers, 514 clock buffers), 7.2% SLVT and
53.4% utilization.

Sign-off verdict, excerpt of the check lines::

    pass  lock design size equiv rtl placement macros grid lvs corners
          parasitics slack clocks sdc constrained exceptions
    fail  bench gatesim structure crossings routing drc electrical
    error coverage mutants power ir goals record
    figures: router_violations=4 drc_violations=1130 setup_slack_ns=0.036
             hold_slack_ns=0.007 utilisation_pct=53.39

Causes and what followed:

- bench: the testbench expected ``reg_ack`` one ``reg_clk`` edge later than
  the register block gives it, because the interface specification could be
  read either way. The specification now states the edge as built, and all
  eight runs pass (pixels per kilocycle 1000, latency 36, BIST 2,646
  cycles). A FLUSH written while a frame was being received was ignored
  instead of held, against the interface specification, and frame timing
  now holds it. Coverage, mutants, gatesim and power follow from the bench.
- routing: 4 M4 spacing markers, one per stacked color-difference column.
  The narrow macro's lowest output pin sits 48 nm above the wide macro that
  it abuts, so no wire can leave it. A gap between the stacked macros is the
  fix.
- drc: 81 M7 width markers and 1,049 V6 spacing markers, all in the via
  stacks from the M6 straps to the M9 mesh, which leave M7 pads as wide as
  the M9 straps.
- electrical: 15 ports had no buffer. The back end now puts one on each
  port, and electrical, slack and clocks passed again on that layout.
- structure: 7 reserved register bits of ``reg_wdata`` are not read.
- crossings: 93 crossings had no scheme listed yet.

Not run on this layout: DRC, LVS and routing after the port buffers, power
and IR drop (no workload activity), coverage and mutants.

closure-2: make signoff from a clean checkout with the pin plan
===============================================================

``make signoff SIGNOFF_ARGS=--record`` was run in a fresh clone of commit
cfddd71 with an empty build folder. It synthesized, placed, routed and
streamed the design, wrote the hand-off views, ran the whole sign-off and
then the project's own checks. The sign-off wrote its figures to
runs/signoff.csv, which is committed with this record. The final DEF is
byte for byte the one of the working build that the changes were judged on.

.. image:: closure-2.png

Changes since closure-1
-----------------------

- Pin plan. The pin placer spread each interface along its edge: in
  closure-1 the pixel data lay at y 92.7 to 95.9 um with ``pix_valid`` and
  ``pix_eol`` at 2.0 and ``pix_sof`` at 139.1, and the RGB data at 2.1 to
  15.6 with ``rgb_valid`` and ``rgb_eol`` at 133.7 and 129.2. The floorplan
  now places the interface groups by script at 0.384 um slots, and the
  placement stage adds each chain's pins under its flops (Specification,
  section Pins).
- Port registers at their pins. A first layout with the pin plan alone kept
  the pixel input registers in the first pass (median x 112.9 um, 110 um
  from their pins) and the RGB output registers at y 15.7 um, 55 um below
  theirs, because the first placement and the chains cut from it held them
  there. The pixel and RGB port registers and both reset synchronizers are
  now placed beside their pins after the first placement and held there,
  and the chains are cut after that move. A second layout moved only the
  first stage of each synchronizer and left 104 um between the two stages
  of ``rst_n``'s, so the second stage now goes with it.
- Shift constraints. ``test_mode`` is held at 1 only at the scan output
  gates (below).
- The floorplan check and the read-back compare the pins with the committed
  pin table, and the read-back fails on any unclocked register or
  unconstrained endpoint.

Where the clock stopped in shift
--------------------------------

With the hand-off netlist, SPEF and shift SDC of release 1.0 in a fresh
session of the open timer, one capture gate
(``u_cd_store.g_bank[0].u_bank.u_gate_wide.u_icg``) gave these lines from
``report_edges -from CLK -to GCLK``, ``report_disabled_edges`` and the
simulated logic values::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 26.98:30.19
      v -> v 28.21:31.36
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 28.21:31.36
    test_mode_buffer_0_7/Y u_cd_store.g_bank[0].u_bank.u_gate_wide.u_icg/SE constant Y=1 SE=1
    u_cd_store.g_bank[0].u_bank.u_gate_wide.u_icg CLK GCLK constant SE=1
    CLK X  ENA X  SE 1  GCLK X

The clock does reach ``GCLK`` as a clock (``get_property clocks`` gives
``clk``), but the cell's unconditional arc is disabled by the constant on
``SE``, and the conditional arc that stays carries only the falling edge.
``report_checks -through GCLK`` and ``report_checks -to`` a capture flop's
``SI`` both gave "No paths found". The value comes from
``set_case_analysis 1 [get_ports test_mode]``, which the buffer tree carries
to all 17 gates. With the value set only at the 12 scan output gates'
``B`` pins, the same session showed both arcs enabled, ``SE`` at X, no
unconstrained endpoint, and ``test_mode`` timed to each ``SE`` pin (+38.2
ps hold at SS on the 1.0 views). Every register of the block is then clocked in shift, in
sign-off and in a flat run of the open timer.

Results
-------

Figures from the sign-off reports, except the ports and the route log
lines. Port slacks are the read-back's worst path through the hand-off
netlist with its SPEF and stand-alone SDC, setup at SS and hold at FF, in
ps. Macro paths come from ``make macro-paths``.

=================================== ================= =================
figure                              closure-1         closure-2
=================================== ================= =================
setup, func and mbist, SS / TT / FF +32.5 / +278.7    +40.2 / +282.9
                                    / +396.6          / +407.9
hold, every mode, SS / TT / FF      +19.6 / +13.5     +22.3 / +13.1
                                    / +8.1            / +7.6
setup, shift, SS / TT / FF          +1,984.3 /        +1,966.5 /
                                    +2,115.0 /        +2,102.2 /
                                    +2,186.1          +2,176.5
pixel inputs, setup / hold          +310.1 / +17.4    +321.2 / +24.2
RGB outputs, setup / hold           +294.3 / +50.8    +388.2 / +38.1
register inputs, setup / hold       +1,865.0 / +11.1  +1,856.7 / +10.5
register outputs, setup / hold      +1,820.3 / +47.2  +1,817.4 / +52.1
``rst_n``, ``reg_rst_n``, setup     +614.7, +1,872.3  +627.4, +1,849.7
``scan_in`` 0-10 / 11, hold         +13.5 / +7.8      +20.1 / +7.5
``mbist_done``, ``mbist_fail``      +1,278.4 / +81.2  +1,285.7 / +79.1
``test_mode``, ``scan_en`` in       +2,018.8 / +23.6  +1,981.5 / +34.8
shift, setup / hold                 (``scan_en``
                                    alone)
scan inputs and outputs in shift,   +2,239.0 / +7.8   +2,258.7 / +7.5
setup / hold
scan ports without a path in a      11                0
flat shift run
registers unclocked in a flat       1,207             0
shift run
clock skew, port register skew      31.3, 18.2 ps     23.1, 11.9 ps
into the macros, func / mbist, SS   +95.1 / +338.4    +119.6 / +307.8
from the macros, SS                 +543.2            +552.3
IR drop VDD / VSS                   1.39% / 1.48%     1.38% / 1.47%
power, workload at TT               105.3 mW          105.3 mW
DRC, router violations              0, 0              0, 0
synthesized / placed cells          43,346 / 50,403   43,346 / 49,690
utilization at floorplan / final    51.74% / 53.37%   51.74% / 53.25%
wire length (sign-off)              384,673 um        364,788 um
wire length (global route)          492,815 um        470,533 um
first global routes, overflow       10,328 tracks on  7,063 tracks on
                                    5,742 edges       3,491 edges
final global route, overflow        0                 0
tightest global-route area          (215.5, 0.0) to   (212.0, 79.8) to
                                    (217.7, 2.3) um,  (214.3, 82.1) um,
                                    121%; 5.0% of the 121%; 2.4% of the
                                    die above 100%    die above 100%
=================================== ================= =================

No interface lost slack against its budget that matters: the 355 ps budgets
of the pixel and RGB ports gained 11 and 94 ps inside the block, because
their registers now stand at the pins, and the register port kept more
than 1.8 ns. The RGB hold slack fell by 12.7 ps to +38.1 ps, since the wire
from the output register to its pin is now a few microns. The worst hold
path of the block (+7.6 ps at FF, against +8.1) is a collar's data register
into a raw-store capture register, not a port path.

The global route is the only measure of congestion near the edges that was
read. Its last pass left no overflow anywhere in either run, so there is no
overflow near any edge. The hot spot of closure-1 lay at the south edge
under the test pins that the pin placer had spread there, and moved into
the color-difference store. The picture shows the pixel and RGB groups at
the middle of their edges, the register port over the first pass and the
test pins under their chains.

Excerpt of the sign-off report::

    PASS  slack        54 of 54 items passed, 483 s
    PASS  coverage     5 of 5 items passed, 612 s
    PASS  bench        16 of 16 items passed, 709 s
    PASS  gatesim      24 of 24 items passed, 976 s
    PASS  drc          3 of 3 items passed, 1116 s
    PASS  mutants      2 of 2 items passed, 1149 s
    PASS  ir           2 of 2 items passed, 1185 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 18 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS demosaic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks that followed::

    pin plan: 161 of 161 ports as planned in doc/pin_table.rst
    PASS: build/flow/final.def
    farthest test mux from its pin: 3.8 um (bound 8.0)
    scan_shift_sim: PASS, 12 chains hold all 9802 flops
    reset_x_sim: PASS, 6859 samples known after reset
    readback layout: 163 LEF pins on their GDS shapes, outline 282.42 x 141.21 um
    readback view shift slow: 304 port arcs, no faults
    readback netlist shift fast: 161 ports, no faults
    readback netlist shift slow: 161 ports, no faults
    own checks passed: check-floorplan-final check-mbist scan-sim-final reset-sim handoff-readback

Each netlist read-back reported 9,818 of 9,818 registers clocked (9,802
flops and the 16 macros). Before this run the checks were seen to fail: the
floorplan check on this final layout with ``rgb_sof`` moved one M6 track,
and the netlist read-back on these views with the shift SDC edited back to
``set_case_analysis 1 [get_ports {test_mode}]`` (1,306 unconstrained
endpoints, 1,509 unclocked registers and 9 ports without paths, at SS). The
whole run took 28 minutes on eight threads. Mutants: 29 of 30 and 19 of 20
caught, with the same two survivors as in closure-1, both shown equivalent
(Verification note, section Mutants).

What failed or went unchecked
-----------------------------

- Not applicable: ``frozen`` (no ECO start), ``antenna`` (the kit has no
  antenna rules), ``rebuilt`` and ``levels`` (no committed views or hardened
  blocks), and ``record``, which this run wrote instead of comparing.
- The SRAM paths, the power and the IR drop rest on typical-only, abstract
  SRAM views and are estimates. The DRC deck ran on 87 of the 435 windows.
- Congestion near the edges was read only from the global router's summary
  lines (overflow per pass and the tightest area). No per-edge map was made.
- The abutment with the neighbors' pins was not checked, since no neighbor
  LEF exists. ``mbist_done`` and ``mbist_fail`` lie under the register group
  and the chain pins under their chains by construction. The distance from
  a chain's pins to its flops is not a check.

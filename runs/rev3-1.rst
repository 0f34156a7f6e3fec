rev3-1: revision 3 laid out and signed off in the working build
================================================================

Revision 3 (frame control mended, ID 0x444D5303) was laid out on all layers
at the three levels from commit faab5b7, with the bench of that commit,
which held only the new ID, and the whole sign-off and own checks ran in
the working build at commit 8a41606. The bench cases of revision 3 came
later (commit 85b070e) and did not run here.

Placement stop of the derivative
--------------------------------

The two grades reached GDS. The derivative stopped in placement::

    Error: place.tcl, 227 u_cd_store.g_bank\[3\].u_bank.u_collar.u_mux_we_b.u_mux drives no macro pin

The synthesized netlist has the selection cell on the macro's ``we_in``
pin, as in revision 2. The repair inside timing-driven placement had put a
buffer on that net, which in revision 2's placement it had not. The
placement stage now keeps every collar selection net out of that repair
until the selection cells stand at their macro pins (commit 9058312), and
all three levels were laid out again from there.

Sign-off
--------

Every check passed at every level but ``record``::

    SIGNOFF FAIL demosaic (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL demosaic_1250 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL demosaic_compact (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
    wire_length_um 3.8547e+05, recorded as 3.7037e+05 (within 7.41e+03)
    wire_length_um 3.6926e+05, recorded as 3.8137e+05 (within 7.63e+03)
    wire_length_um 4.092e+05, recorded as 3.8673e+05 (within 7.73e+03)

The record held revision 2's figures. The new layouts' wire lengths lie 3
to 6% from them, and the other recorded figures within the 2% bar. The
figures were recorded again from a clean checkout (run release-8).

============================== ================= ================= ====================
figure                         1.125 GHz         1.25 GHz          derivative
============================== ================= ================= ====================
setup at SS, revision 2        +42.6 ps          +26.7 ps          +35.2 ps
setup at SS, revision 3        +26.4 ps          +35.6 ps          +30.7 ps
hold at FF, revision 2         +8.8 ps           +8.2 ps           +8.7 ps
hold at FF, revision 3         +8.0 ps           +7.2 ps           +7.2 ps
wire length, revision 2 (um)   370,581           381,611           386,734
wire length, revision 3 (um)   385,471           369,260           409,197
============================== ================= ================= ====================

Revision 2's figures are those recorded for ``demosaic_eco1``,
``demosaic_1250_eco1`` and ``demosaic_compact`` (run release-7).
The setup figures move by up to 16 ps between two layouts of nearly the same
netlist, as the placement of the whole block moves with it. Every level
meets its period with margin, and hold stays positive at both corners.

Own checks
----------

The own checks passed at ``demosaic``, with the mutant co-simulation at
0 differences for both survivors and 47,125,338 for the control. The
1.25 GHz grade's hand-off read-back failed on one arc::

    miss own scan_out[9] out_min clk rise fall view 410.82 netlist 408.63 difference +2.19

The derivative's read-back, run by hand on its views, failed in shift at SS
and FF::

    miss own scan_en setup clk rise fall view 298.85 netlist 296.32 difference +2.53
    miss weak scan_en setup clk rise fall view 302.93 netlist 299.71 difference +3.22
    listed arc own scan_out[8] out_min clk rise fall does not miss the bar
    readback timing shift slow: worst 2.53 ps at own drivers (bar 2.0), 3.22 ps at weak (bar 3.0), 7 misses, 1 faults
    readback timing shift fast: worst 2.58 ps at own drivers (bar 2.0), 3.28 ps at weak (bar 3.0), 9 misses, 0 faults

Diagnosis:

- ``scan_out[9]`` leaves through the AND gate of its chain's last flop and
  ``test_mode``. The delay calculation at SS gives 15.6 ps of slew from the
  flop's arc and 9.9 ps from the ``test_mode`` arc, and the netlist timer
  keeps the smaller for every path through the gate. This is the cause
  already listed for the derivative's ``scan_out[8]`` in release 1.6, whose
  arc now stays within the bar.
- The derivative's ``scan_en`` port net runs 9.4 fF of wire from the south
  pin to two hold buffers ahead of the scan enable tree. The view holds
  that net as a lumped pin capacitance of 10.4 fF and gives 38.3 ps of slew
  at the pin, the netlist timer reduces the SPEF's RC and gives 43.2 ps.
  With the net's resistances set to 1 mOhm in a scratch copy of the SPEF,
  the netlist's slew at the pin was 38.32 ps, equal to the view's, so the
  difference lies in the delay models of a resistive port net.

The 17 arcs are listed with these causes in
``scripts/readback_timing_listed.txt`` (commit 05e49e6), each with a limit
0.05 ps over its figure, and the stale ``scan_out[8]`` entry left the list.
The bars were not changed. With the list, both read-backs passed, and the
derivative's own checks passed in its sign-off run. A port buffer beside the
``scan_en`` pin would shorten the port net and was not tried.

Not run here: revision 3's bench cases for frame control (85b070e), which
ran in the simulator and in the sign-off's Verilator on the RTL alone before
run release-8.

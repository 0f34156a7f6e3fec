release-8: release 1.7 from a clean checkout
============================================

Commit 05e49e6 was cloned into a fresh folder with an empty build folder,
and ``make layouts`` built the three levels of revision 3 there. Their final
DEFs are byte for byte those of the working build of run rev3-1. Sign-off
runs with ``--record`` of the checks that give the recorded figures (bench,
size, placement, routing, slack, power, constrained, exceptions) then
renewed the three levels' rows of ``runs/signoff.csv``, committed as
2804c7e, and ``make signoff SIGNOFF_ARGS=--release`` ran at that commit in
the same checkout. The locked limits lay beside the checkout, so the lock
check compared them.

Sign-off
--------

::

    SIGNOFF PASS demosaic: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own checks passed: check-floorplan-final check-mbist check-shift-constraints scan-sim-final reset-sim bench-grade handoff-readback mutant-cosim
    SIGNOFF PASS demosaic_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own checks passed: check-floorplan-final check-mbist check-shift-constraints scan-sim-final reset-sim bench-grade handoff-readback
    SIGNOFF PASS demosaic_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own checks passed: check-floorplan-final check-mbist check-shift-constraints scan-sim-final reset-sim bench-grade handoff-readback
    bench-grade: 12 runs at clk 0.8 ns, pass
    mutant-cosim survivor read_bank3: pass, 0 differences in 122225001 samples over 100000000 clk cycles, 126 s
    mutant-cosim survivor collar_enable_reset: pass, 0 differences in 122225001 samples over 100000000 clk cycles, 135 s
    mutant-cosim control read_bank1: pass, 47125338 differences in 122225001 samples over 100000000 clk cycles, the first at cycle 25977, 125 s

The sign-off's bench, on the RTL and on the netlists in its own simulator,
ran revision 3's bench with the frame control cases (16 of 16 bench items
and 24 of 24 gate-level items at each level). The mutant draw left the two
survivors of revision 2's draw, at the same sites.

Final DEFs::

    3695c3564dbc19ee17141080fb12eeac3999f5b9c101dfb29d38ed4d39a16d7b  demosaic/flow/final.def
    f047ec0916a400f988626313db5d3b4907d8b8b3555eaee35b58d23d78f8a938  demosaic_1250/flow/final.def
    e3b95d671c3ed2e38f37cb3e8eb5c9731d595b4cf80a3404d1b5381d017e993d  demosaic_compact/flow/final.def

The release run took 5,379 s, two levels at a time. ``.ci/run`` passed
with an empty HOME on 2804c7e in 605 s, beside it, and again on 85765e7,
which adds only documents, run records and comments, in 530 s.

Figures
-------

============================ ================= ================= ====================
figure                       ``demosaic``      ``demosaic_1250`` ``demosaic_compact``
============================ ================= ================= ====================
setup at SS                  +26.4 ps          +35.6 ps          +30.7 ps
hold at FF                   +8.0 ps           +7.2 ps           +7.2 ps
shift setup at SS            +1.94 ns          +1.83 ns          +1.90 ns
placed cells (spares)        50,411 (892)      51,622 (892)      51,114 (841)
final utilization            53.50%            53.70%            61.11%
SLVT share                   2.8%              12.1%             3.1%
power (workload)             105.3 mW          114.2 mW          105.4 mW
static IR drop (estimate)    1.47%             1.59%             1.51%
wire length                  385,471 um        369,260 um        409,197 um
longest chain                879               879               878
mutants (all, control)       97%, 95%          97%, 95%          97%, 95%
============================ ================= ================= ====================

Revision 2's figures (run release-7) are in run rev3-1 beside these.

Read-back
---------

Each level ran the read-back on its own views inside ``handoff-readback``::

    readback timing shift slow: worst 1.84 ps at own drivers (bar 2.0), 1.78 ps at weak (bar 3.0)
    readback timing shift slow: worst 2.19 ps at own drivers (bar 2.0), 2.03 ps at weak (bar 3.0), 1 listed miss
    readback timing shift fast: worst 2.58 ps at own drivers (bar 2.0), 3.28 ps at weak (bar 3.0), 9 listed misses
    readback timing shift slow: worst 2.53 ps at own drivers (bar 2.0), 3.22 ps at weak (bar 3.0), 7 listed misses
    readback maps: 12 chains, 9914 flops from scan_in to scan_out in the order, complement and inversion of the maps (3 s)
    readback access: 161 of 161 block pins reached on their layers, router violations 0, global route clean, shapes inside the outline 0, 0.1 s

The first line is the 1.125 GHz grade's, the second the 1.25 GHz grade's,
and the rest the derivative's. The other modes and corners stay within
1.3 ps at every level.

The 17 listed arcs and their causes are in run rev3-1 and in the
Integration notes, section Read-back.

Inputs that each check rejected
-------------------------------

- Revision 3's bench on revision 2's RTL
  (``scripts/faults/rev3_cases_on_rev2.sh``), in the working build after
  the release run: ``flush`` and ``errors`` fail, as the Verification note
  gives.
- The read-back's fault inputs, run again on the 1.125 GHz grade's views of
  revision 3 in the working build (the same layout): two scan flops
  swapped, two status bits swapped, ``pix_data[0]`` moved under the
  obstruction, and the func fast view read at the slow corner.

Their failing lines::

    fault +test=flush on revision 2:
    ERROR cycle 212703: flush did not start by edge 212662
    ERROR cycle 212818: start of frame at e4 after the FLUSH acknowledge (128 ps after a clk edge), W 128 after W 128: STATUS 00000c00 after the flush
    fault +test=errors on revision 2:
    ERROR cycle 42798: pixel 2 edges after the last end of line, FLUSH in the third row: STATUS flags 00, expected 08
    rev3 cases on revision 2: 2 of 2 runs failed
    chain 3 position 10: u_refine.u_norm.error_2[7]$_DFF_P_ in the scan order, u_refine.u_norm.error_2[4]$_DFF_P_ in the netlist
    bit 16: reg_rdata[16] reaches the fail flag u_raw_store.g_bank[0].u_bank.u_collar.fail_a_q$_DFFE_PP_, which reads u_raw_store.g_bank[0].u_bank.u_ram_wide.u_macro, not u_raw_store.g_bank[0].u_bank.u_ram_narrow.u_macro
    FAULT net pix_data[0]: wire inside the block outline off the pin shape, M6 (20.000, 88.992) - (22.044, 89.024)
    FAULT router violations: 1 Short
    FAULT global route failed: GRT-0116
    readback timing func slow: worst 134.44 ps at own drivers (bar 2.0), 141.68 ps at weak (bar 3.0), 1034 misses, 0 faults

What went unchecked
-------------------

- The fault inputs ran in the working build, not in the release checkout.
- The port buffer at the derivative's ``scan_en`` pin, which would remove
  the cause of its 16 listed arcs, was not tried.

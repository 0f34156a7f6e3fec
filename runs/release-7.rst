release-7: release 1.6 from a clean checkout
============================================

Commit 28b9974 (release 1.5 and its records) was cloned into a fresh folder
with an empty build folder, and ``make layouts`` built all five levels
there. The same checkout then moved to commit 7b01b95, and ``make signoff
SIGNOFF_ARGS=--release`` ran in it. Two comments of the flow settings cite
a new section between the two commits, so the release run laid every level
out again from its synthesis. The locked limits lay beside the checkout, so
the lock check compared them.

Sign-off
--------

::

    SIGNOFF PASS demosaic: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own checks passed: check-floorplan-final check-mbist check-shift-constraints scan-sim-final reset-sim bench-grade handoff-readback
    SIGNOFF PASS demosaic_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own checks passed: check-floorplan-final check-mbist check-shift-constraints scan-sim-final reset-sim bench-grade handoff-readback
    SIGNOFF PASS demosaic_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    own checks passed: check-floorplan-final check-mbist check-shift-constraints scan-sim-final reset-sim bench-grade handoff-readback mutant-cosim
    SIGNOFF PASS demosaic_1250_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    own checks passed: check-floorplan-final check-mbist check-shift-constraints scan-sim-final reset-sim bench-grade handoff-readback
    SIGNOFF PASS demosaic_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own checks passed: check-floorplan-final check-mbist check-shift-constraints scan-sim-final reset-sim bench-grade handoff-readback

The sign-off figures of every level equal those of run release-6 but for
the simulation times, so the README's targets table holds for both runs.
``.ci/run`` passed with an empty HOME on 7b01b95 in 774 s, beside the
release run, which took 10,345 s (layouts about 10 minutes, then two
levels at a time).

Layouts
-------

Every final DEF is byte for byte that of release 1.5 (run release-6), and
every GDS has the same shapes (``scripts/gds_same.py``; the headers' dates
differ)::

    26d97834b0c311a76c787a365a468dd7aa009fd0f62399af94ed1a8c66028b74  demosaic/flow/final.def
    6eff999b4f9efc4c7a1d5737e84e4a1e66369264978ff5c2e54d31b0fa6a1586  demosaic_1250/flow/final.def
    5bd56f8391f57fd772ce570d196d0ced52a1dcaf670b01d0bf28193f2bd8de82  demosaic_eco1/flow/final.def
    df467973e9ca03c9d2dc8824448f572a32059adb73f4357d5cb084489cc5a101  demosaic_1250_eco1/flow/final.def
    030cc2474ec687af4c51a2b8daa9e706980c837d08f1d668702af25634b721ed  demosaic_compact/flow/final.def
    gds_same: same shapes: build/demosaic/flow/final.gds and .../release-6/demosaic/flow/final.gds (181 cells)
    gds_same: same shapes: build/demosaic_1250/flow/final.gds and .../release-6/demosaic_1250/flow/final.gds (187 cells)
    gds_same: same shapes: build/demosaic_eco1/flow/final.gds and .../release-6/demosaic_eco1/flow/final.gds (181 cells)
    gds_same: same shapes: build/demosaic_1250_eco1/flow/final.gds and .../release-6/demosaic_1250_eco1/flow/final.gds (187 cells)
    gds_same: same shapes: build/demosaic_compact/flow/final.gds and .../release-6/demosaic_compact/flow/final.gds (180 cells)

The new read-backs
------------------

Each level ran the three new read-backs on its own views inside
``handoff-readback``:

====================== ================ ================== ====================== ========== =============
level                  timing, worst    timing, worst weak scan chains, flops     status     pins reached
                       own (bar 2.0)    (bar 3.0)                                 bits
====================== ================ ================== ====================== ========== =============
``demosaic``           1.94 (shift SS)  1.87 (shift SS)    12, 9,916              16 of 16   161 of 161
``demosaic_1250``      1.71 (shift SS)  1.60 (shift SS)    12, 9,920              16 of 16   161 of 161
``demosaic_eco1``      1.94 (shift SS)  1.87 (shift SS)    12, 9,916              16 of 16   161 of 161
``demosaic_1250_eco1`` 1.70 (shift SS)  1.60 (shift SS)    12, 9,920              16 of 16   161 of 161
``demosaic_compact``   2.11 (shift SS,  1.88 (shift SS)    12, 9,912              16 of 16   161 of 161
                       listed)
====================== ================ ================== ====================== ========== =============

The figures per mode and corner are in the Integration notes, section
Read-back. Lines from the reports::

    readback timing shift slow: worst 1.94 ps at own drivers (bar 2.0), 1.87 ps at weak (bar 3.0)
    readback maps: 12 chains, 9916 flops from scan_in to scan_out in the order, complement and inversion of the maps (4 s)
    readback maps mbist: 16 status bits each reach one collar fail flag and its named macro (stages 6/8), mbist_fail all 16 macros through 7 stages
    readback access: 161 of 161 block pins reached on their layers, router violations 0, global route clean, shapes inside the outline 0, 0.2 s
    listed miss own scan_out[8] out_min clk rise fall view 409.22 netlist 407.11 difference +2.11 (up to 2.15, cause slew-merge)
    readback timing shift slow: worst 2.11 ps at own drivers (bar 2.0), 1.88 ps at weak (bar 3.0), 1 listed miss

The one listed arc is the derivative's ``scan_out[8]`` in shift at SS.
The netlist timer keeps the 12.7 ps slew of the ``test_mode`` arc at the
scan output gate for the path from the chain's last flop, where that arc's
own slew is 17.9 ps, and the router's timer, which writes the views, gives
408.66 ps through the netlist against the view's 409.22 ps.

``demosaic_eco1`` also ran the mutant co-simulation of revision 2::

    mutant-cosim survivor read_bank3: pass, 0 differences in 122225001 samples over 100000000 clk cycles, 173 s
    mutant-cosim survivor collar_enable_reset: pass, 0 differences in 122225001 samples over 100000000 clk cycles, 157 s
    mutant-cosim control read_bank1: pass, 47127556 differences in 122225001 samples over 100000000 clk cycles, the first at cycle 25977, 169 s
    mutant-cosim: pass

Inputs that each check rejected
-------------------------------

Each fault input under ``scripts/faults`` was run at commit 7b01b95 in a
working build of the same layouts, and each made its check fail:

- maps, two flops swapped (``swap_scan_flops.py``) and two status bits
  swapped (``swap_status_bits.py``);
- pin access, one pin moved under the obstruction
  (``access_pin_under_obs.py``);
- timing, the fast view read at the slow corner and one arc's table raised
  by 5 ps (``timing_view_copy.py``), and the listed arc checked against a
  list entry for a level where it does not miss and against a limit of
  2.05 ps;
- citations, a stale citation (``stale_citation.py``);
- bench at other directions, the cases of 4 given to 5
  (``directions_foreign_cases.sh``);
- mutant co-simulation, roles swapped, site moved and a time-out
  (``mutant_cosim_faults.sh``);
- the derivative's floorplan, the M8 mesh off the south raw row
  (``compact_mesh_off_row.tcl``).

Their failing lines::

    chain 3 position 10: u_refine.u_norm.seed_2[9]$_DFF_P_ in the scan order, u_refine.u_norm.error_2[0]$_DFF_P_ in the netlist
    readback maps: 2 faults (3 s)
    bit 16: reg_rdata[16] reaches the fail flag u_raw_store.g_bank[0].u_bank.u_collar.fail_a_q$_DFFE_PP_, which reads u_raw_store.g_bank[0].u_bank.u_ram_wide.u_macro, not u_raw_store.g_bank[0].u_bank.u_ram_narrow.u_macro
    readback maps: 4 faults (4 s)
    FAULT net pix_data[0]: wire inside the block outline off the pin shape, M6 (20.000, 88.992) - (22.044, 89.024)
    FAULT router violations: 1 Short
    FAULT global route failed: GRT-0116
    readback timing func slow: worst 127.06 ps at own drivers (bar 2.0), 130.19 ps at weak (bar 3.0), 1003 misses, 0 faults
    miss own pix_data[0] setup clk rise rise view -24.70 netlist -29.03 difference +4.33
    listed arc own scan_out[8] out_min clk rise fall does not miss the bar
    miss own scan_out[8] out_min clk rise fall view 409.22 netlist 407.11 difference +2.11
    FAULT: .../faults/integration.rst:490: doc/floorplan.rst has no section 'The 1.25 GHz grade': ...
    citations: FAIL, 1 of 91 section citations
    ERROR cycle 1017: pixel 7bc000000 sof 0 eol 0, expected 7ed000000 sof 0 eol 0
    mutant-cosim survivor read_bank1: FAIL (the survivor differs), 852856 differences in 2444501 samples over 2000000 clk cycles, the first at cycle 25977, 6 s
    mutant-cosim control read_bank3: FAIL (the control shows no difference), 0 differences in 2444501 samples over 2000000 clk cycles, 6 s
    mutant-cosim survivor collar_enable_reset: FAIL (the site was found 0 times, expected 1), 0 differences in 2444501 samples over 2000000 clk cycles, 7 s
    mutant-cosim survivor read_bank3: FAIL (exit 124, no result line), 1 s
    Error: floorplan.tcl, 274 no M8 VDD strap lies over the raw store row at 1.104-43.104 um

The M8 fault ran ``make floorplan GRADE=demosaic_compact
FLOW_SETTINGS=scripts/faults/compact_mesh_off_row.tcl`` on a copy of the
derivative's synthesis in a scratch build. No setting moves the mesh, so
the fault input shifts the offset that the power grid stage computes by two
pitches (43.2 um), which leaves the south raw row (banks 2 and 3) without a
pair.

Citations
---------

Every citation of a section names one that exists::

    $ python3 scripts/check_citations.py
    citations: pass, 67 section citations name a section of their document (11 documents)
    $ grep -rnoE "(Floorplan note|Compact floorplan note)[,(]? ?\(?section [A-Z][A-Za-z0-9 .]*" --exclude-dir=build . | cut -d: -f1,2
    ./doc/integration.rst:722

Of the 24 citations of the Floorplan note's sections before this release,
23 now cite the specification. The one left, in the Integration notes, cites
the note's power grid section, which the note keeps.

What went unchecked
-------------------

- The timing read-back compares the views with the netlist in the open
  timer, whose slews merge at gates with two timed inputs, so the scan
  outputs read 0.5 to 2 ps under the views at SS. No timer with path-based
  slews was run.
- The pin-access trial routes each pin from a die pin that faces it. Access
  through a crowded channel, from another layer, or to the supply pins was
  not tried, and the checker's reading of vias defined in a DEF's VIAS
  section was not exercised, because no route made one.
- The maps check does not read the register address of BIST_STATUS and
  finds the collar fail flags by name.
- The mutant co-simulation holds ``test_mode`` at 0 and runs one seed.
- The one-page notes were counted at about 500 words besides their tables,
  not printed.
- The fault inputs ran in working builds, not in the release checkout.

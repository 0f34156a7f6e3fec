release-6: the compact derivative from a clean checkout, and release 1.5
========================================================================

Commit f8b0670 was cloned into a fresh folder with an empty build folder.
``make signoff LEVELS=demosaic_compact SIGNOFF_ARGS=--record`` built the
patched sources, synthesized revision 2 at 889 ps and laid the derivative
out to GDS, then ran its whole sign-off and the own checks. Once its
layout stood, ``make layouts`` for the other four levels ran in the same
checkout, beside the derivative's sign-off.

The derivative
--------------

::

    SIGNOFF PASS demosaic_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    own checks passed: check-floorplan-final check-mbist check-shift-constraints scan-sim-final reset-sim bench-grade handoff-readback

The lock check was not applicable because no locked limits lay beside that
checkout, and the record check because the run wrote the level's first row
of runs/signoff.csv. The final DEF equals that of the working build made
after the fixes of run compact-1, byte for byte.

Lines from the reports::

    setup/func/SS  0.035179 ns, u_raw_window.win[144]$_DFF_P_/QN to u_first_pass.g_direction[6].u_green_direction.candidate_1[12]$_DFF_P_/D
    drop/VDD       1.3419 %, 9.39 mV at clkbuf_4_10__f_clk (216.81, 92.07)
    drop/VSS       1.3756 %, 9.63 mV at clkbuf_4_10__f_clk (216.81, 92.34)
    start utilization 58.95% of target 59%
    die 264.600 x 132.300 um (35006.6 um2), core 34153.9 um2, utilization 61.27% with spares
    pin order: every edge as in doc/pin_table.rst
    func   into macros 99.3 from macros 553.7 whole design 34.7
    reset_paths u_rst_hold.hold_n_q$_DFFE_PP_ endpoints 482 worst_setup_slack_ps 264.1
    readback layout: 163 LEF pins on their GDS shapes, outline 264.6 x 132.3 um
    scan_shift_sim: PASS, 12 chains hold all 9912 flops

Worst setup classes at SS on the sign-off's extraction (``make
path-classes`` on the final layout)::

    u_raw_window -> u_first_pass.g_direction[*]     228      34.7        0.0     22   0.7%
    u_refine -> u_refine                            408      44.2        0.0     29   1.0%
    u_first_pass.u_norm_recip -> u_first_pass        51      46.1        0.0     20   0.9%

The paths are cell delay (wires under 1.2% of their arrival), as in the
base, where ``u_refine`` led at +42.0 ps and the raw window's paths into
the direction units came next; the shorter distances of the smaller die
gave nothing back because those paths never were wire-bound.

runs/release-6-compact.png is the routed layout, and
runs/release-6-compact-spares.png the spares' map (macros grey, flops
blue, spare gates red, spare flops yellow).

The four released levels
------------------------

The layouts of ``demosaic``, ``demosaic_1250``, ``demosaic_eco1`` and
``demosaic_1250_eco1`` were rebuilt from the same checkout with the
changed scripts. Each final DEF is byte for byte that of run release-5
(release 1.4)::

    26d97834b0c311a76c787a365a468dd7aa009fd0f62399af94ed1a8c66028b74  demosaic/flow/final.def
    6eff999b4f9efc4c7a1d5737e84e4a1e66369264978ff5c2e54d31b0fa6a1586  demosaic_1250/flow/final.def
    df467973e9ca03c9d2dc8824448f572a32059adb73f4357d5cb084489cc5a101  demosaic_1250_eco1/flow/final.def
    5bd56f8391f57fd772ce570d196d0ced52a1dcaf670b01d0bf28193f2bd8de82  demosaic_eco1/flow/final.def

The GDS files differ from release 1.4's only in the header's dates:
``scripts/gds_same.py`` found the same shapes in every cell of all four.

CI
--

``.ci/run`` passed on commit aa75555 with an empty HOME in 12.3 minutes,
with the derivative's synthesis, placement, early sign-off, equivalence of
its placed netlist and its floorplan, pin table, spare, scan and MBIST path
checks. A first CI run on ce9b182 had failed at the spare cluster check,
which read the derivative's settings file without the base's file that it
sources (``no SPARE_CLUSTER in flow/settings_compact.tcl``); the check now
follows the file.

Release run
-----------

Pending: ``make signoff SIGNOFF_ARGS=--release`` of all five levels at the
release commit, in the same checkout.

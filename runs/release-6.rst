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

The same checkout was pulled forward to commit c3e11d8, which adds the
derivative's row of runs/signoff.csv, the records and the documents and
changes no stage input, with the locked limits beside it, and ``make
signoff SIGNOFF_ARGS=--release`` was run. The layouts of all five levels
were taken as built (no stage ran again), and each level's whole sign-off
and own checks ran, two levels at a time, in about two hours::

    SIGNOFF PASS demosaic: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS demosaic_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS demosaic_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS demosaic_1250_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS demosaic_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own checks passed: check-floorplan-final check-mbist check-shift-constraints scan-sim-final reset-sim bench-grade handoff-readback

The own checks passed at each of the five levels. The record check
compared every level with runs/signoff.csv: the derivative with the row
that the record run above wrote, the four released levels with their rows
of run release-5, since their layouts are byte-equal to that run's.

Before and after
----------------

Revision 2 of the 1.125 GHz grade against the derivative, both from the
release run (``scripts/level_compare.py``). The base's start utilization,
first route and wire figures are those of the layout that the ECO level
edits. The derivative's first route is that of its final placement (run
compact-1's trial placement was short of 12,679 tracks).

.. Written by scripts/level_compare.py from the sign-off reports and the flow's reports.

====================================================== ======================================================================================= ========================================================================================================================
figure                                                 demosaic_eco1                                                                           demosaic_compact
====================================================== ======================================================================================= ========================================================================================================================
die (um), area (um2)                                   282.42 x 141.21, 39880.5                                                                264.60 x 132.30, 35006.6
core (um), area (um2)                                  280.26 x 139.05, 38970.2                                                                262.44 x 130.14, 34153.9
start utilization (floorplan, %)                       51.74                                                                                   58.95
final utilization (%)                                  53.45                                                                                   61.27
placed cells                                           50,360                                                                                  51,767
SLVT share                                             8.5%                                                                                    7.8%
setup func SS (ps)                                     +42.6                                                                                   +35.2
hold func SS (ps)                                      +25.1                                                                                   +27.4
setup func TT (ps)                                     +275.0                                                                                  +280.1
hold func TT (ps)                                      +15.7                                                                                   +16.2
setup func FF (ps)                                     +389.3                                                                                  +404.5
hold func FF (ps)                                      +8.8                                                                                    +8.7
setup mbist SS (ps)                                    +42.6                                                                                   +35.2
hold mbist SS (ps)                                     +25.1                                                                                   +27.4
setup mbist TT (ps)                                    +275.0                                                                                  +280.1
hold mbist TT (ps)                                     +15.7                                                                                   +16.2
setup mbist FF (ps)                                    +389.3                                                                                  +404.5
hold mbist FF (ps)                                     +8.8                                                                                    +8.7
setup shift SS (ps)                                    +1835.3                                                                                 +1891.8
hold shift SS (ps)                                     +25.1                                                                                   +27.4
setup shift TT (ps)                                    +2009.0                                                                                 +2046.3
hold shift TT (ps)                                     +15.7                                                                                   +16.2
setup shift FF (ps)                                    +2104.0                                                                                 +2132.0
hold shift FF (ps)                                     +8.8                                                                                    +8.7
worst setup path, func SS                              0.042551 ns, u_refine.u_norm.r1[3]$_DFF_P_/QN to u_refine.other_low_8[33]$_DFF_P_/D     0.035179 ns, u_raw_window.win[144]$_DFF_P_/QN to u_first_pass.g_direction[6].u_green_direction.candidate_1[12]$_DFF_P_/D
worst hold path, func FF                               0.008768 ns, u_refine.width_q[6][5]$_DFF_P_/QN to u_refine.width_q[5][8]$_DFF_P_/SI     0.008665 ns, u_first_pass.product_low_4[2][6]$_DFF_P_/QN to u_first_pass.product_low_4[1][7]$_DFF_P_/SI
ports, worst output setup, SS                          0.38104 ns, transport_data[2][31]$_DFF_P_/QN to rgb_data[31]                            0.37989 ns, transport_data[2][35]$_DFF_P_/QN to rgb_data[35]
ports, worst output hold, FF                           0.044355 ns, transport_data[2][10]$_DFF_P_/QN to rgb_data[10]                           0.044114 ns, transport_data[2][13]$_DFF_P_/QN to rgb_data[13]
macro paths, func SS                                   into macros 108.7 from macros 553.3 whole design 42.0                                   into macros 99.3 from macros 553.7 whole design 34.7
macro paths, mbist SS                                  into macros 241.4 from macros 553.3 whole design 42.0                                   into macros 236.8 from macros 553.7 whole design 34.7
worst path class, func SS                              u_refine.u_norm -> u_refine.u_norm 28 42.0 0.0 20 0.6%                                  u_raw_window -> u_first_pass.g_direction[*] 228 34.7 0.0 22 0.7%
port skew (ps)                                         23.2                                                                                    14.1
clock skew, sign-off (ps)                              34.2                                                                                    25.0
clock skew, worst setup pair of the flow's report (ps) 133.7                                                                                   133.6
clk insertion delay, flow's report (min, max ps)       93.1, 225.1                                                                             92.2, 214.6
clock latency, sign-off (ps)                           184.9                                                                                   185.1
first route overflow (tracks on edges)                 9146 on 4533                                                                            14091 on 5669
wire length (um)                                       370,581                                                                                 386,734
vias                                                   499,329                                                                                 513,122
DRC violations                                         0                                                                                       0
router violations                                      0                                                                                       0
power (mW)                                             105.30                                                                                  105.71
IR drop VDD                                            1.386 %, 9.7 mV at u_raw_store.g_bank[0].u_bank.u_ram_narrow.u_macro (56.196, 119.232)  1.3419 %, 9.39 mV at clkbuf_4_10__f_clk (216.81, 92.07)
IR drop VSS                                            1.474 %, 10.3 mV at u_raw_store.g_bank[0].u_bank.u_ram_narrow.u_macro (56.196, 118.848) 1.3756 %, 9.63 mV at clkbuf_4_10__f_clk (216.81, 92.34)
spares                                                 53 clusters, 909 cells                                                                  48 clusters, 824 cells
farthest register from a spare NOR2 (um)               46.3                                                                                    24.5
farthest register from a spare of any kind (um)        47.6                                                                                    25.9
chains (flops)                                         878, 878, 878, 878, 878, 878, 878, 878, 878, 878, 876, 260                              878, 878, 878, 878, 878, 878, 878, 878, 878, 878, 872, 260
sign-off verdict                                       PASS                                                                                    PASS
====================================================== ======================================================================================= ========================================================================================================================

The derivative loses 7.4 ps of setup to revision 2 of the base, on the raw
window's paths into the direction units (cell delay, 0.7% wire), and keeps
hold, port budgets, the macro paths and the drop within the limits. Its
first route is short of 54% more tracks before the router's iterations
clear it, and its wires are 4% longer, because the same cells lie on less
area, more of them in the second pass and the raw channels. The spares keep every register
within 25.9 um of a free spare of each kind, where ECO 1 used the ones near
the ``rst_n`` synchronizer in revision 2 of the base.

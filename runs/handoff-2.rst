handoff-2: views of the closure-1 layout read back
==================================================

``make handoff`` and ``make handoff-readback`` ran inside run closure-1 (commit
1260acb), from a clean checkout, as part of ``make signoff``. The read-back is
the one described in run handoff-1, with two changes made for this layout:
an unconstrained endpoint may be a port, and a scan port whose flops all lie
behind a clock gate held open in shift is listed and not failed, because the
open timer passes no edge through such a gate while the views carry its
arcs. Every view read back without a fault::

    readback layout: 163 LEF pins on their GDS shapes, outline 282.42 x 141.21 um
    readback view func slow: 262 port arcs, no faults
    readback view mbist slow: 262 port arcs, no faults
    readback view shift slow: 302 port arcs, no faults
    readback netlist func fast: 161 ports, no faults
    readback netlist shift slow: 161 ports, no faults

Block slack in ps, the read-back from the hand-off netlist, SPEF and
stand-alone SDC, beside the sign-off of the same layout:

====== ====== ========= ======== ============== =============
mode   corner setup     hold     sign-off setup sign-off hold
====== ====== ========= ======== ============== =============
func   SS     +25.9     +19.3    +32.5          +19.6
func   FF     +394.8    +7.8     +396.6         +8.1
mbist  SS     +25.9     +19.3    +32.5          +19.6
mbist  FF     +394.8    +7.8     +396.6         +8.1
shift  SS     +1,988.1  +19.3    +1,984.3       +19.6
shift  FF     +2,190.0  +7.8     +2,186.1       +8.1
====== ====== ========= ======== ============== =============

Port timing of the func Liberty views in ps. For inputs the corner's figures
are the largest setup and hold times at the pin, for outputs the largest and
smallest clock-to-output delay. The last two columns are the worst port slack
through the netlist, setup at SS and hold at FF.

==================================================== =========== ===== ===== ===== ===== ======== =======
ports                                                clock       SS    SS    FF    FF    slack SS hold FF
==================================================== =========== ===== ===== ===== ===== ======== =======
``pix_*``                                            ``clk``     12.2  110.4 -9.2  65.4  +310.1   +17.4
``rgb_*``                                            ``clk``     375.7 272.7 208.9 158.1 +294.3   +50.8
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` ``reg_clk`` 40.9  10.6  18.6  13.6  +1,865.0 +11.1
``reg_ack``, ``reg_rdata``                           ``reg_clk`` 206.1 168.1 111.1 92.8  +1,820.3 +47.2
``reg_rst_n``                                        ``reg_clk`` -2.9  none  -4.9  none  +1,872.3 none
``rst_n``                                            ``clk``     -74.8 none  -48.4 none  +614.7   none
``scan_in[10:0]``                                    ``clk``     none  114.9 none  69.2  none     +13.5
``scan_in[11]``                                      ``reg_clk`` none  24.4  none  16.7  none     +7.8
``mbist_done``, ``mbist_fail``                       ``reg_clk`` 246.1 222.2 136.6 128.6 +1,278.4 +81.2
==================================================== =========== ===== ===== ===== ===== ======== =======

The mbist views equal the func views at the ports. The shift views add setup
arcs on ``test_mode``, ``scan_en`` and the scan inputs and clock-to-output arcs
on the scan outputs (at most 396.0 ps at SS). In shift, six scan inputs and
five scan outputs at each corner have arcs in the views but no path in the
open timer, because their flops lie behind capture gates held open by
``test_mode``. The sign-off times those paths.

Not read back: the scan chain and MBIST status maps against the delivered
netlist (both are traced from it when written), and the SPEF of either corner
against an extraction of the chip's own.

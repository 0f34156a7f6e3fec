release-2: release sign-off of 1.1 from a clean checkout
========================================================

``make signoff SIGNOFF_ARGS=--release`` was run in a fresh clone of commit
7a4f3a2 (tag ``release-1.1``) with an empty build folder. The release bars
allow no open item, and neither signoff/pending nor tb/pending exists. The
run rebuilt synthesis, layout, GDS and hand-off views, ran the whole
sign-off and then the own checks, in 26 minutes on eight threads. The final
DEF, the read-back table and every sign-off figure except the simulator's
run time equal those of run closure-2, and the record check compared 18
figures with runs/signoff.csv.

Excerpt of the sign-off report::

    PASS  slack        54 of 54 items passed, 369 s
    PASS  bench        16 of 16 items passed, 777 s
    PASS  gatesim      24 of 24 items passed, 1032 s
    PASS  drc          3 of 3 items passed, 1090 s
    PASS  ir           2 of 2 items passed, 1124 s
    PASS  mutants      2 of 2 items passed, 1128 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 16 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS demosaic: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks that followed::

    pin plan: 161 of 161 ports as planned in doc/pin_table.rst
    PASS: build/flow/final.def
    farthest test mux from its pin: 3.8 um (bound 8.0)
    scan_shift_sim: PASS, 12 chains hold all 9802 flops
    reset_x_sim: PASS, 6859 samples known after reset
    readback layout: 163 LEF pins on their GDS shapes, outline 282.42 x 141.21 um
    readback netlist shift fast: 161 ports, no faults
    readback netlist shift slow: 161 ports, no faults
    own checks passed: check-floorplan-final check-mbist scan-sim-final reset-sim handoff-readback

Against release 1.0 (run release-1, whose figures equal closure-1), in ps
where not stated. Port slacks are the read-back's, setup at SS and hold at
FF.

=================================== ================= =================
figure                              release-1         release-2
=================================== ================= =================
setup, func and mbist, SS / TT / FF +32.5 / +278.7 /  +40.2 / +282.9 /
                                    +396.6            +407.9
hold, every mode, SS / TT / FF      +19.6 / +13.5 /   +22.3 / +13.1 /
                                    +8.1              +7.6
setup, shift, SS / TT / FF          +1,984.3 /        +1,966.5 /
                                    +2,115.0 /        +2,102.2 /
                                    +2,186.1          +2,176.5
pixel inputs, setup / hold          +310.1 / +17.4    +321.2 / +24.2
RGB outputs, setup / hold           +294.3 / +50.8    +388.2 / +38.1
register port in / out, setup       +1,865.0 /        +1,856.7 /
                                    +1,820.3          +1,817.4
test pins in shift, setup / hold    +2,239.0 / +7.8   +2,258.7 / +7.5
                                    (11 ports         (every port
                                    untimed)          timed)
registers unclocked, flat shift run 1,207             0
IR drop VDD / VSS                   1.39% / 1.48%     1.38% / 1.47%
DRC, router violations              0, 0              0, 0
synthesized / placed cells          43,346 / 50,403   43,346 / 49,690
utilization at floorplan / final    51.74% / 53.37%   51.74% / 53.25%
wire length (sign-off)              384,673 um        364,788 um
power, workload at TT               105.3 mW          105.3 mW
=================================== ================= =================

Against 1.0 every hand-off view but the MBIST status map has changed: the
LEF (every signal pin), the GDS, both netlists, the SPEF, the SDC of every
mode (the shift case values, and the reference pins of the port delays in
all three), every Liberty view, and the scan chain map and order.

Not applicable: ``frozen`` (no ECO start), ``antenna`` (the kit has no
antenna rules), ``rebuilt`` and ``levels`` (no committed views or hardened
blocks). Unchecked or estimated: the SRAM paths, power and IR drop rest on
typical-only abstract SRAM views, the DRC deck ran on 87 of 435 windows, the
abutment with the neighbors' pins was not checked (no neighbor LEF), and the
two surviving mutants (the same as in 1.0) are equivalent in function
(Verification note, section Mutants). ``.ci/run`` passed in a fresh clone of
commit 7a4f3a2 with an empty home folder in 6.2 minutes.

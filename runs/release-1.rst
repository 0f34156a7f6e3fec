release-1: release sign-off of 1.0 from a clean checkout
========================================================

``make signoff SIGNOFF_ARGS=--release`` was run in a fresh clone of commit
04f7772 (tag ``release-1.0``) with an empty build folder. The release bars
allow no open item, so nothing may stand in signoff/pending or tb/pending,
and neither exists. The run rebuilt synthesis, layout, GDS and hand-off
views, ran the whole sign-off and then the own checks, in 32 minutes on
eight threads. The layout and every figure equal those of run closure-1, and
the record check compared 18 figures with runs/signoff.csv.

Excerpt of the sign-off report::

    PASS  parasitics   3 of 3 items passed, 605 s
    PASS  slack        54 of 54 items passed, 608 s
    PASS  bench        16 of 16 items passed, 938 s
    PASS  gatesim      24 of 24 items passed, 1212 s
    PASS  ir           2 of 2 items passed, 1277 s
    PASS  drc          3 of 3 items passed, 1304 s
    PASS  mutants      2 of 2 items passed, 1347 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 18 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS demosaic: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks that followed::

    PASS: build/flow/final.def
    farthest test mux from its pin: 4.1 um (bound 8.0)
    PASS
    scan_shift_sim: PASS, 12 chains hold all 9802 flops
    reset_x_sim: PASS, 6859 samples known after reset
    readback layout: 163 LEF pins on their GDS shapes, outline 282.42 x 141.21 um
    readback netlist shift slow: 161 ports, no faults
    own checks passed: check-floorplan-final check-mbist scan-sim-final reset-sim handoff-readback

Main figures: setup +32.5 ps at SS, hold +8.1 ps at FF, shift setup
+1,984.3 ps, 43,346 synthesized and 50,403 placed cells, 53.37% utilization,
IR drop 1.39% on VDD and 1.48% on VSS, 105.3 mW, throughput 1000 pixels per
1000 cycles, latency 36 cycles, March C- in 2,646 cycles, coverage 100% of
lines and branches, mutants 29 of 30 and 19 of 20.

Not applicable: ``frozen`` (no ECO start), ``antenna`` (the kit has no
antenna rules), ``rebuilt`` and ``levels`` (no committed views or hardened
blocks). Unchecked or estimated: the SRAM paths, power and IR drop rest on
typical-only abstract SRAM views, the DRC deck ran on 87 of 435 windows, and
the two surviving mutants are equivalent in function (Verification note,
section Mutants). ``.ci/run`` passed in a fresh clone of commit 6f2394b with
an empty home folder in 7.6 minutes; the later commits up to the release
change only documents.

release-4: release sign-off of 1.3, both grades, from one clean checkout
========================================================================

``make signoff GRADE=demosaic_1250 SIGNOFF_ARGS=--release`` and ``make
signoff GRADE=demosaic SIGNOFF_ARGS=--release`` were run side by side in a
fresh clone of commit cc6f42b (tag ``release-1.3``) with an empty build
folder. The release bars allow no open item, and neither signoff/pending
nor tb/pending exists. Each run rebuilt its grade's synthesis, layout with
the spares, GDS and hand-off views, ran the whole sign-off and then the own
checks. ``.ci/run`` passed
on the same commit with an empty HOME in 11.6 min, beside them.

Both grades gave SIGNOFF PASS, with the record check comparing 18 figures
with runs/signoff.csv, and every own check passed. Each grade's final DEF
and spare cell map are byte for byte those of run closure-4, so the
figures and the before-and-after table of closure-4 hold for this release.

Excerpt of the 1.25 GHz sign-off report::

    PASS  structure    7 of 7 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  slack        54 of 54 items passed, 1215 s
    PASS  gatesim      24 of 24 items passed, 1936 s
    PASS  drc          3 of 3 items passed, 2289 s
    PASS  mutants      2 of 2 items passed, 2338 s
    PASS  faults       2 of 2 items passed, 26 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS demosaic_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and of the own checks after it::

    pin plan: 161 of 161 ports as planned in doc/pin_table.rst
    farthest register from a spare inv_x1: 25.5 um (u_refine.own_high_4\[3\]\[18\]$_DFF_P_)
    farthest test mux from its pin: 5.2 um (bound 8.0)
    check-shift-constraints: pass: constraints/demosaic_1250/shift.sdc holds test_mode at 12 scan output gates of build/demosaic_1250/flow/final.v
    scan_shift_sim: PASS, 12 chains hold all 9920 flops
    reset_x_sim: PASS, 6859 samples known after reset
    bench-grade: 12 runs at clk 0.8 ns, pass
    readback spares: 943 cells in 55 clusters as in the netlist, 118 flops at their scan order places
    own checks passed: check-floorplan-final check-mbist check-shift-constraints scan-sim-final reset-sim bench-grade handoff-readback

The 1.125 GHz run ended with::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS demosaic: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    scan_shift_sim: PASS, 12 chains hold all 9916 flops
    readback spares: 909 cells in 53 clusters as in the netlist, 114 flops at their scan order places
    own checks passed: check-floorplan-final check-mbist check-shift-constraints scan-sim-final reset-sim bench-grade handoff-readback

Not checked or estimated, as in closure-4: the SRAM paths, power and IR
drop rest on typical-only abstract SRAM views; the bench runs at 889 ps in
both sign-offs and again at 800 ps in the 1.25 GHz grade's own check; the
DRC deck ran on 87 of 435 windows; the abutment with the neighbors' pins is
not checked; two equivalent mutants survive. No ECO has used the spares.

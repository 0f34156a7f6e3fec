clean-1: make signoff from a clean checkout
===========================================

``make signoff`` was run in a fresh clone of commit 99b847e with an empty
build folder. It synthesized, placed, routed and streamed the design, wrote
the hand-off views, ran the whole sign-off, and then the project's own
checks. The layout and every figure equal those of route-2, which the record
check confirmed against runs/signoff.csv (18 of 18 figures within 2%).

Excerpt of the sign-off report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 32 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 57 s
    PASS  crossings    14 of 14 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  placement    4 of 4 items passed, 170 s
    PASS  lvs          7 of 7 items passed, 240 s
    PASS  grid         7 of 7 items passed, 275 s
    PASS  coverage     5 of 5 items passed, 298 s
    PASS  bench        12 of 12 items passed, 302 s
    PASS  parasitics   3 of 3 items passed, 324 s
    PASS  electrical   19 of 19 items passed, 324 s
    PASS  slack        54 of 54 items passed, 325 s
    PASS  corners      14 of 14 items passed, 325 s
    PASS  constrained  26 of 26 items passed, 625 s
    PASS  exceptions   3 of 3 items passed, 625 s
    PASS  clocks       24 of 24 items passed, 625 s
    PASS  sdc          30 of 30 items passed, 625 s
    PASS  routing      6 of 6 items passed, 637 s
    PASS  macros       15 of 15 items passed, 669 s
    PASS  gatesim      16 of 16 items passed, 687 s
    PASS  rtl          7 of 7 items passed, 746 s
    PASS  power        4 of 4 items passed, 799 s
    PASS  mutants      2 of 2 items passed, 887 s
    PASS  drc          3 of 3 items passed, 895 s
    PASS  ir           2 of 2 items passed, 928 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS demosaic: 29 passed; not applicable: frozen, antenna, rebuilt, leve
    PASS: build/flow/final.def
    PASS

The own checks that followed::

    PASS: build/flow/final.def          (floorplan and scan)
    PASS                                (MBIST paths, 16 macros)
    scan_shift_sim: PASS, 12 chains hold all 9790 flops
    reset_x_sim: PASS, 6859 samples known after reset
    own checks passed: check-floorplan-final check-mbist scan-sim-final reset-sim

Not applicable in this run: ``frozen`` (no ECO start), ``antenna`` (the kit
has no antenna rules), ``rebuilt`` and ``levels`` (no committed views or
hardened blocks) and ``faults`` (no project faults listed). The SRAM paths
and the IR drop rest on typical-only, abstract SRAM views and are estimates.

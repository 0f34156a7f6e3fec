grade1250-2: first sign-off of the 1.25 GHz grade
=================================================

``make signoff GRADE=demosaic_1250`` was run in the working build at
commit d7c6bf5, on the first 800 ps build of run grade1250-1 carried to
GDS. The flow's own report on that layout read +24.9 ps setup at SS and
+8.9 ps hold at FF. The sign-off failed on the configuration, not on the
layout::

    FAIL  design       13 of 14 items passed, 80 s
            fail files: 1 named files do not exist: constraints/func.sdc
    FAIL  power        3 of 4 items passed, 903 s
            fail period/clk: the workload test=workload runs clk at 0.889 ns, and the mode func signs it off at 0.8 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 903 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for demosaic_1250: run once with --record, and commit it
    figures: ... synth_cells=44417 ... period_ns=0.8 setup_slack_ns=0.033218 hold_slack_ns=0.008966 ...
    SIGNOFF FAIL demosaic_1250 (not signed off): 26 passed; failed: design, power, ir, record; not applicable: frozen, antenna, rebuilt, levels

Causes and fixes, all in commit a778b9b:

- design: the design description names ``constraints/func.sdc`` as the
  flow's constraints, and that commit had moved the 1.125 GHz grade's mode
  files into a folder of their own. They went back to ``constraints/``, and
  each grade names its folder (``SDC_DIR``, and ``sdc_dir`` in the sign-off
  configuration).
- power and ir: the bench's workload runs ``clk`` at 889 ps unless it gets
  ``+period_ns``. The 1.25 GHz configuration now names the workload with
  ``+period_ns=0.800``. A run of only power and IR then passed (114.6 mW,
  1.62% drop).
- record: a new configuration has no recorded figures until a run with
  ``--record`` (run closure-3).

Slack, timing, DRC, LVS, the bench, coverage, mutants and the gate-level
runs passed: setup +33.2 ps at SS and hold +9.0 ps at FF. The floorplan
check on that layout found 20 scan pins off the pin table, because the placement
had put each chain's pins under the median of its own flops, which differ
between grades. From a778b9b the placement takes the chain pins from the
committed table, so both grades have one pin plan; the rebuilt layout moved
setup to +27.1 ps (closure-3).

=========================== ===================== =====================
figure                      grade1250-2           closure-3
=========================== ===================== =====================
setup SS / hold FF          +33.2 / +9.0 ps       +27.1 / +8.8 ps
chain pins off the table    20                    0
sign-off                    FAIL (configuration)  PASS
=========================== ===================== =====================

Not run in this record: the own checks after the sign-off. The constraint
and pin table changes landed while they ran, make rebuilt the layout under
them, and the run was stopped.

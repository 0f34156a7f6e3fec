closure-1: make signoff from a clean checkout after the closure changes
=======================================================================

``make signoff SIGNOFF_ARGS=--record`` was run in a fresh clone of commit
1260acb with an empty build folder. It synthesized, placed, routed and
streamed the design, wrote the hand-off views, ran the whole sign-off and
then the project's own checks, which now include the hand-off read-back.
The sign-off wrote its figures to runs/signoff.csv, which is committed with
this record.

.. image:: closure-1.png

Changes since clean-1
---------------------

- Each macro input bit selects through one kept AND-OR cell (``test_mux``),
  placed beside the pin it drives, and each capture register is enabled by a
  clock gate instead of a hold mux at D. The MBIST path check is structural
  on the routed netlist, and the sign-off plants a second select-driven cell
  in a copy (fault ``second_select``) to see it fail.
- The capture gates spread ``test_mode`` over the die, and its slew at their
  test enables reached 0.358 ns against 0.32 in a first run. ``test_mode`` now
  gets a buffer tree like ``scan_en``.
- The refusal rule for a narrow frame keeps the later end and the wider
  width over a chain of abandons (review row S5), which adds 12 registers.
- Hold repair aims at 10 ps instead of 5. The first layout of these changes
  kept 3.6 ps at FF, below the margin that chip-level timing takes.
- The bench gained the runs ``overlap``, ``meetings`` and ``status_reset``,
  the abandon chains in ``errors``, and a write-recovery fault run of
  ``bist_stuck``.

Results
-------

Slacks in ps, from the sign-off reports. Macro paths come from
``make macro-paths`` on each layout, at SS with the sign-off extraction.

================================= ================= =================
figure                            clean-1           closure-1
================================= ================= =================
setup, func and mbist, SS         +34.5             +32.5
setup, func and mbist, FF         +390.6            +396.6
hold, every mode, SS              +21.8             +19.6
hold, every mode, FF              +7.5              +8.1
setup, shift, SS                  +1,982.2          +1,984.3
into the macros, func, SS         +108.7            +95.1
into the macros, mbist, SS        +223.8            +338.4
from the macros, SS               +451.4            +543.2
IR drop VDD / VSS                 1.41% / 1.50%     1.39% / 1.48%
power, workload at TT             107.2 mW          105.3 mW
DRC, router violations            0, 0              0, 0
synthesized cells                 46,145            43,346
placed cells                      52,832            50,403
utilization at floorplan / final  51.94% / 53.50%   51.74% / 53.37%
registers                         9,790             9,802
mutants caught (all, control)     28 of 30, 20/20   29 of 30, 19/20
================================= ================= =================

The selection cell costs the functional paths into the macros 13.6 ps. They
keep 95 ps, and the worst path of the block lies elsewhere (the
color-difference decode). The mbist paths into the macros gain because the
command flops now drive one cell at the pin. The macro outputs gain 92 ps
because the capture flops are clocked behind their gates. The farthest test
mux lies 4.1 um from its pin.

Excerpt of the sign-off report::

    PASS  bench        16 of 16 items passed, 631 s
    PASS  coverage     5 of 5 items passed, 654 s
    PASS  slack        54 of 54 items passed, 601 s
    PASS  electrical   19 of 19 items passed, 598 s
    PASS  ir           2 of 2 items passed, 1115 s
    PASS  gatesim      24 of 24 items passed, 1144 s
    PASS  drc          3 of 3 items passed, 1267 s
    PASS  mutants      2 of 2 items passed, 1312 s
    PASS  rtl          7 of 7 items passed, 1370 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 20 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS demosaic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks that followed::

    PASS: build/flow/final.def
    farthest test mux from its pin: 4.1 um (bound 8.0)
    PASS
    scan_shift_sim: PASS, 12 chains hold all 9802 flops
    reset_x_sim: PASS, 6859 samples known after reset
    readback layout: 163 LEF pins on their GDS shapes, outline 282.42 x 141.21 um
    readback view func slow: 262 port arcs, no faults
    readback view shift slow: 302 port arcs, no faults
    readback netlist shift slow: 161 ports, no faults
    own checks passed: check-floorplan-final check-mbist scan-sim-final reset-sim handoff-readback

The whole run took 32 minutes on eight threads.

What failed or went unchecked
-----------------------------

- Not applicable: ``frozen`` (no ECO start), ``antenna`` (the kit has no
  antenna rules), ``rebuilt`` and ``levels`` (no committed views or hardened
  blocks), and ``record``, which this run wrote instead of comparing.
- Two mutants survive: bank 3's read compare in the raw store and the reset
  of one collar's command enable. Both were shown equivalent in function by
  co-simulation (Verification note, section Mutants). The BIST controller's
  clock-gate enable stuck at 1, a survivor of the clean-1 draw, was not
  drawn again. It is equivalent at the ports, and the design check forbids a
  bench probe inside the block, so the ungated clock is not exposed.
- The SRAM paths, the power and the IR drop rest on typical-only, abstract
  SRAM views and are estimates. The DRC deck ran on 87 of the 435 windows.
- In shift the open timer of the read-back leaves the 1,306 flops behind the
  17 clock gates untimed. The sign-off times them.

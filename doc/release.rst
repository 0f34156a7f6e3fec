Release 1.0
===========

Release 1.0 is the ``demosaic`` hard block as chip integration receives it:
the RTL, the testbench and model, the constraints of every mode, the layout
scripts, and the views that ``make handoff`` writes from the signed-off
layout. Every result is rebuilt from the committed files by ``make``. The
release commit and the run that signed it off are named in the README.

Contents
--------

- RTL of the block (``rtl/``), with ``DIRECTIONS`` = 8 in the layout and 4
  to 8 accepted by the RTL.
- Reference model and its unit tests (``model/``), testbench and cases
  (``tb/``, ``tests/``), with 11 runs at eight directions and two at four.
- Constraints for func, mbist and shift (``constraints/``).
- Layout scripts and settings (``flow/``), the synthesis script and tool
  notes (``tools/``), the project's own checks (``scripts/``) and the
  sign-off configuration (``signoff/``).
- Hand-off views, built by ``make handoff`` into ``build/handoff/``: GDS,
  LEF, netlists with and without supplies, SPEF at SS and FF, a stand-alone
  SDC per mode, Liberty for func, mbist and shift at SS and FF, the scan
  chain map and order, and the MBIST status map. ``make handoff-readback``
  reads them back as the chip team will.
- Documents: the Demosaic engine specification, the Interface
  specification, the Floorplan note, the Integration notes, the unit notes,
  the Verification note and the design review table. ``runs/`` holds a
  record of every run that decided something.

Not in this release
-------------------

- No built file is committed. The views, the GDS and the reports come from
  ``make handoff`` and ``make signoff`` at the release commit.
- The SRAM views are the kit's typical-only abstracts, so SRAM path timing
  and the power and IR figures are estimates. The chip's IR share for this
  block is not agreed.
- ``DIRECTIONS`` of 5, 6 and 7 are not run at the top level.
- Pin positions along each edge follow the pin placer. The LEF of the
  release is the reference for abutment.
- The open timer leaves the flops behind clock gates held open in shift
  untimed (see the Integration notes, Shift timing behind the clock gates).
- The known weaknesses listed in the README.

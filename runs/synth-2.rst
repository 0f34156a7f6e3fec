synth-2: synthesis of the closure RTL at 4, 6 and 8 directions
==============================================================

The RTL of commit 1260acb (one kept AND-OR test mux at each macro input bit,
a clock gate in place of the hold mux at each capture register, and the
refusal rule for a chain of abandons) was
synthesized at the SS corner against the functional constraints (889 ps),
once for each ``DIRECTIONS`` setting, with ``make synth DIRECTIONS=N`` in a
build folder of its own. The figures come from each run's ``counts.txt`` and
``results.txt``.

========== ======== ========= ============ ============ ==================
directions cells    registers area (um2)   SLVT cells   unrepaired slack
========== ======== ========= ============ ============ ==================
4          39,252   9,146     18,395       544 (1.4%)   -207 ps
6          41,447   9,474     18,705       693 (1.7%)   -254 ps
8          43,362   9,802     18,994       675 (1.6%)   -217 ps
========== ======== ========= ============ ============ ==================

The cell counts include the 16 macros; the sign-off command counts 43,346
cells at 8 directions without them. The slack is the synthesis tool's own estimate with ideal clocks and wires
by fan-out, before any repair, and is not a layout figure. Each direction
unit costs about 1,000 cells and 160 registers, so 8 remains the setting
nearest the planned 50,000 cells. Placement and repair bring the count at 8
to the figure in the layout record.

Against the signed-off RTL (synth-d8 and run clean-1: 46,161 cells at 8
directions) the count fell by 2,799. The selection logic that synthesis had
merged into the functional cones now stands as 1,312 AO22 cells, and the
1,152 capture hold muxes are gone, replaced by 16 clock gates. The refusal
rule added 12 registers (the widest abandoned width).

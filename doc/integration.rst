Integration notes
=================

``demosaic`` is delivered as a flat hard block. The application processor
carries three instances, one per camera pipe, each between defect correction
on the west and color correction on the east. Raw pixels enter on the west
edge and RGB leaves on the east edge, the register port is on the north edge
and the test pins are on the south edge. The block holds 16 single-port SRAM
macros, March C- memory BIST and 12 scan chains.

The function, the registers and the outcome of every access are in the
Demosaic engine specification and the Interface specification. The outline,
the pins, the power grid and what the chip must keep around each instance
are in the Floorplan note. These notes give what the chip team needs to
connect, time and test the three instances.

The released layout is run clean-1 (commit 99b847e), which passed sign-off.
Figures marked clean-1 come from placement and timing and will be replaced by
those of the next layout, which keeps the outline, the macros, the grid and
the pin edges.

Views
-----

``make handoff`` writes the views from the final routed database into
``build/handoff/``, and rebuilds the layout first if any of its inputs has
changed. The timing views are written in one session for each corner,
because with both corners loaded the fast view would take the slow
clock-to-output delays.

=============================== ==========================================================
file                            content
=============================== ==========================================================
``demosaic.gds``                layout with the standard cells merged, SRAMs as empty cells
``demosaic.lef``                abstract with pins, supply pins and every layer blocked
``demosaic.v``                  netlist for timing and simulation, without taps and fillers
``demosaic_pg.v``               netlist for LVS, every cell, with supply connections
``demosaic_slow.spef``          parasitics for the SS corner
``demosaic_fast.spef``          parasitics for the FF corner
``demosaic_func_slow.lib``      timing view, functional mode, SS (0.63 V, 100 C)
``demosaic_func_fast.lib``      timing view, functional mode, FF
``demosaic_mbist_slow.lib``     timing view, MBIST mode, SS
``demosaic_mbist_fast.lib``     timing view, MBIST mode, FF
``demosaic_shift_slow.lib``     timing view, scan shift, SS
``demosaic_shift_fast.lib``     timing view, scan shift, FF
``demosaic_func.sdc``           block constraints, functional mode
``demosaic_mbist.sdc``          block constraints, MBIST mode
``demosaic_shift.sdc``          block constraints, scan shift
``scan_chains.txt``             each chain's pins, clock, length and end flops
``scan_order.txt``              every flop of every chain in order from ``scan_in``, and
                                whether the shifted bit reaches it complemented
``mbist_status.txt``            BIST_STATUS bit of each macro, traced in the final netlist
=============================== ==========================================================

The scan and MBIST maps are traced from the database on every run, so they
follow any change of the layout and take precedence over the tables below.

Neighbors and budgets
---------------------

Every port budget counts from the mean clock arrival at the block's own port
registers (a reference pin in the SDC), so the chip must time the block with
propagated clocks. The timing views contain the block's insertion delay. The
minimum delays are 0 on every port, so hold across each boundary depends on
the clock skew between the block and its neighbor, which the chip must
control.

=============== ========================================== =========== ============== ===========
neighbor        ports                                      clock       outside the    inside the
                                                                       block (max)    block
=============== ========================================== =========== ============== ===========
defect          ``pix_data[11:0]``, ``pix_valid``,         ``clk``     355 ps input   507 ps
correction      ``pix_sof``, ``pix_eol``
color           ``rgb_data[35:0]``, ``rgb_valid``,         ``clk``     355 ps output  507 ps
correction      ``rgb_sof``, ``rgb_eol``
register fabric ``reg_req``, ``reg_we``, ``reg_rst_n``,    ``reg_clk`` 2.0 ns input   1.97 ns
                ``reg_addr[7:0]``, ``reg_wdata[31:0]``
register fabric ``reg_ack``, ``reg_rdata[31:0]``           ``reg_clk`` 2.0 ns output  1.97 ns
test controller ``test_mode``, ``scan_en``                 both        2.5 ns input   2.47 ns
test controller ``scan_in``, ``scan_out`` (12 each)        chain clock 2.5 ns         2.47 ns
test controller ``mbist_done``, ``mbist_fail``             ``reg_clk`` 2.5 ns output  1.47 ns
=============== ========================================== =========== ============== ===========

The time inside the block is the period (889 ps, 4.0 ns, or 5.0 ns in
shift) less the outside budget and the 27 ps setup uncertainty. ``test_mode``,
``scan_en`` and the scan pins are timed for setup in shift only, and the
BIST pins at the 4.0 ns of ``reg_clk``.

The pixel and RGB budgets assume that both neighbors abut the block, with
short wires between the port registers of adjacent blocks. In clean-1 the
worst RGB output path leaves 280 ps of slack at SS inside the block.
Each instance has its own register port with a four-phase handshake
(Interface specification, section Register port), so the chip's register
fabric needs one request and acknowledge pair per instance.

The mean arrival of the block's clocks at its port registers in clean-1 was:

=========== ============= ============= =============
clock       SS (ps)       TT (ps)       FF (ps)
=========== ============= ============= =============
``clk``     192.5         141.7         113.6
``reg_clk`` 80.7          59.3          47.1
=========== ============= ============= =============

The port registers of ``clk`` lie within 4.1 ps of the mean at every corner,
against the 44.45 ps allowed. The neighbors' port registers must be clocked
near the same arrival, or the difference comes out of the 355 ps budgets.

Clocks and resets
-----------------

================= ========== ========== ==================================================
pin               func/mbist shift      note
================= ========== ========== ==================================================
``clk``           889 ps     5.0 ns     pixel pipeline, stores, BIST controller
``reg_clk``       4.0 ns     5.0 ns     register port, asynchronous to ``clk``
================= ========== ========== ==================================================

In shift both clocks are driven from the same tester clock. Nothing crosses
between instances, so the three instances can share one ``clk`` or take one
each. Both resets are active low, may change at any time, and are
synchronized inside, so both clocks must run during either reset. The
minimum lengths are given in the Interface specification (section Resets):
24 ``clk`` cycles for ``rst_n`` and 4 ``reg_clk`` cycles for ``reg_rst_n``.
``rst_n`` enters on the south edge, ``reg_rst_n`` on the north edge.

Modes and constraints
---------------------

====== ======================== ========================== ==================================================
mode   view                     source                     pins held
====== ======================== ========================== ==================================================
func   ``demosaic_func.sdc``    ``constraints/func.sdc``   ``test_mode`` = 0, ``scan_en`` = 0
mbist  ``demosaic_mbist.sdc``   ``constraints/mbist.sdc``  ``test_mode`` = 0, ``scan_en`` = 0, collars in BIST
shift  ``demosaic_shift.sdc``   ``constraints/shift.sdc``  ``test_mode`` = 1
====== ======================== ========================== ==================================================

The SDC views are the block's own sign-off constraints, written out flat
after they were read on the final netlist. They contain the bounds on the
crossings between the block's two clocks, which a flat chip run needs and a
run on the timing views does not. The timing views are written from the same
constraints without their ``set_driving_cell`` lines, because otherwise
every arc would carry the driver's delay at the clock port (about 25 ps in
ASAP7). The hand-off of clean-1 holds timing views of func and shift only.
Its mbist constraints differ from func only inside the block.

=================== ============ ============ ===================================
slack in clean-1    setup        hold         source
=================== ============ ============ ===================================
func and mbist, SS  +34.5 ps     +21.8 ps     sign-off
func and mbist, FF  +390.6 ps    +7.5 ps      sign-off
shift, SS           +1,982.2 ps  +21.8 ps     sign-off
shift, FF           +2,154.4 ps  +7.5 ps      sign-off
func view, SS       +28.7 ps     +18.1 ps     session that wrote the views
func view, FF       +387.5 ps    +5.5 ps      session that wrote the views
=================== ============ ============ ===================================

Test pins
---------

- ``test_mode`` is held at 1 for the whole scan test and at 0 in functional
  and BIST use. It opens the clock gates, and while it is 0 every
  ``scan_out`` is held low.
- ``scan_en`` is high to shift and low to capture. It reaches both clock
  domains and has its own buffer tree inside the block.
- Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains do not mix
  clocks, so there are no lockup latches. Every ASAP7 scan flop has only a QN
  output and inverts the chain, so a chain of odd length delivers its bits
  complemented. In clean-1 every chain has an even length, and
  ``scan_order.txt`` gives the complement at every flop.
- Each instance brings 12 chains, 36 in all. Chains of different instances
  should only be joined where they share a clock, or a lockup latch is
  needed.
- The macros are not in the chains. They are tested by the BIST.

===== =========== ================= ==========================================
chain clock       flops (clean-1)   where the flops lie (Floorplan note)
===== =========== ================= ==========================================
0-9   ``clk``     868 each          raw store to color-difference store
10    ``clk``     858               second-pass region
11    ``reg_clk`` 252               register block
===== =========== ================= ==========================================

A write of START to BIST_CONTROL runs March C- on all 16 macros at once.
``mbist_done`` and ``mbist_fail`` are the DONE and FAIL bits of BIST_STATUS,
timed on ``reg_clk``, and are low while the core is in reset. FAIL is the OR
of the 16 macro bits, so the three instances' fail pins should be kept apart
if the chip must know which instance failed. The register read of
BIST_STATUS then names the macro. Bit 16+i belongs to macro i in the order
that the Interface specification (section Register map) gives, and the
instance names follow it:

========= ===============================================================
macro i   instance (bank b = 0 to 3)
========= ===============================================================
2b        ``u_raw_store.g_bank[b].u_bank.u_ram_wide.u_macro`` (256x64)
2b+1      ``u_raw_store.g_bank[b].u_bank.u_ram_narrow.u_macro`` (256x32)
8+2b      ``u_cd_store.g_bank[b].u_bank.u_ram_wide.u_macro`` (256x128)
9+2b      ``u_cd_store.g_bank[b].u_bank.u_ram_narrow.u_macro`` (256x64)
========= ===============================================================

Power and IR drop
-----------------

The block has one supply domain and no power switch. ``VDD`` and ``VSS`` are
its M9 straps (Floorplan note, section Power grid). In clean-1 one instance
drew 107.2 mW at TT in the sustained workload (321.7 mW for three), of which
76.8 mW is the macros' figure from their abstract views.

The 2% static drop per rail covers the block and the chip together, because
their drops add. The block's share is not agreed yet. In clean-1 the block
alone uses 1.50% (10.5 mV of the 0.70 V of that analysis) with ideal supplies
at its M9 pins. If the block keeps that share, the chip grid may drop 0.50%
(3.5 mV) up to the M9 pins of each instance. A smaller block share would need
a denser block grid and a new layout.

Estimates
---------

The SRAM macros are the open platform's abstract models, with one typical
timing view and no layout. They stand in the GDS as empty cells
(``fakeram7_256x32``, ``fakeram_256x64``, ``fakeram_256x128``), which the chip
team must fill with the memories that it builds. Their timing is derated by
10% at both corners in place of slow and fast views, and their power is the
workload power of their typical view (4.2 to 5.7 mW each in clean-1). Every
timing figure through a macro, the power and every drop figure are therefore
estimates.

What is not verified
--------------------

- The read-back of the views into the open tools (``make
  handoff-readback``) was not run on the views of clean-1, and the timing
  views were not compared with a flat run of the block inside a chip.
  They leave out exceptions given with ``-to`` or ``-through``, which the
  constraints use only between the block's own registers.
- The platform's extraction rules hold a single process model, so the SS and
  FF parasitics differ in name only.
- The LEF abstract reads cleanly with the technology LEF (163 pins), but its
  pins were not compared with the GDS.
- ASAP7 has no LVS deck. Sign-off traced the GDS metal and vias to the cells'
  pins and extracted no device, and the LVS netlist was not run against the
  GDS outside it.
- The DRC deck judged 87 of the die's 435 windows.
- No neighbor LEF was available, so the abutment of the pixel and RGB pins
  with defect correction and color correction was not checked.

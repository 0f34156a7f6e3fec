Integration notes
=================

``demosaic`` is delivered as a flat hard block for the application
processor, which carries three instances, one per camera pipe, between
defect correction on the west and color correction on the east. Raw pixels
enter on the west edge and RGB leaves on the east edge, the register port is
on the north edge and the test pins are on the south edge. The block holds
16 single-port SRAM macros, March C- memory BIST and 12 scan chains. These
notes give what the chip team needs to place, connect, time and test it.
The function, the registers and the outcome of every access are in the
Demosaic engine specification and the Interface specification.

Views
-----

``make handoff`` writes every view from the final routed database into
``build/handoff/``. It rebuilds the layout first if any of its inputs has
changed. The timing views are written in one session for each corner,
because with both corners loaded the fast view would take the slow
clock-to-output delays.

=============================== ==========================================================
file                            content
=============================== ==========================================================
``demosaic.gds``                layout with the standard cells merged, SRAMs as empty cells
``demosaic.lef``                abstract with pins, supply pins and every routed layer blocked
``demosaic.v``                  netlist for timing and simulation, without taps and fillers
``demosaic_pg.v``               netlist for LVS, every cell, with supply connections
``demosaic_slow.spef``          parasitics extracted for the SS corner
``demosaic_fast.spef``          parasitics extracted for the FF corner
``demosaic_func_slow.lib``      timing view, functional mode, SS (0.63 V, 100 C)
``demosaic_func_fast.lib``      timing view, functional mode, FF
``demosaic_shift_slow.lib``     timing view, scan shift, SS
``demosaic_shift_fast.lib``     timing view, scan shift, FF
``demosaic_func.sdc``           constraints of the block, functional mode
``demosaic_mbist.sdc``          constraints of the block, MBIST mode
``demosaic_shift.sdc``          constraints of the block, scan shift
``scan_chains.txt``             scan chain map, traced in the final database
``mbist_status.txt``            BIST_STATUS bit of each macro, found in the final database
=============================== ==========================================================

The scan and MBIST maps are written from the database on every run, so they
follow any change of the floorplan. The tables below show them, and the
other figures in these notes, for the layout that was current when the notes
were written.

Floorplan
---------

The outline is a rectangle twice as wide as tall, 282.42 x 141.21 um, and
it stays fixed once the RTL is frozen. The LEF gives the current outline and
pin positions.

- From west to east the block contains the pixel input strip, the raw store
  (eight macros in two rows), the first pass, the color-difference store
  (eight macros in four columns) and the second pass with the output
  registers. The Demosaic engine specification (section Floorplan) derives
  the regions and channel widths.
- Signals and clocks are routed on M1 to M7 inside the block. M8 and M9
  carry the power mesh, so the chip must not route signals over the block.
  The abstract blocks every layer from M1 to M9 over the whole outline.
- The macros are placed R0 or MY only, with their M4 pins facing the
  channels.

Pins
----

Pins stand on the edge of their interface. Pixel and RGB pins use M4 and
M6, and every other pin uses M5. Port delays count from the mean clock
arrival at the block's registers (a reference pin in the SDC), so the chip
must time the block with propagated clocks. The timing views contain the
block's clock insertion delay.

================================================= ======= ====== =========== ====================
ports                                             edge    layer  clock       budget
================================================= ======= ====== =========== ====================
``pix_data[11:0]``, ``pix_valid``, ``pix_sof``,   west    M4/M6  ``clk``     355 ps input delay
``pix_eol``
``rgb_data[35:0]``, ``rgb_valid``, ``rgb_sof``,   east    M4/M6  ``clk``     355 ps output delay
``rgb_eol``
``reg_clk``                                       north   M5     clock
``reg_rst_n``                                     north   M5     ``reg_clk`` 2.0 ns input delay
``reg_req``, ``reg_we``, ``reg_addr[7:0]``,       north   M5     ``reg_clk`` 2.0 ns input delay
``reg_wdata[31:0]``
``reg_ack``, ``reg_rdata[31:0]``                  north   M5     ``reg_clk`` 2.0 ns output delay
``clk`` (center)                                  south   M5     clock
``rst_n``                                         south   M5     none        asynchronous
``test_mode``, ``scan_en``                        south   M5     both        2.5 ns input delay
``scan_in[10:0]``, ``scan_out[10:0]``             south   M5     ``clk``     2.5 ns, shift only
``scan_in[11]``, ``scan_out[11]``                 south   M5     ``reg_clk`` 2.5 ns, shift only
``mbist_done``, ``mbist_fail``                    south   M5     ``reg_clk`` 2.5 ns output delay
================================================= ======= ====== =========== ====================

Both neighbors abut the block, so the pixel and RGB budgets assume short
wires between the port registers of adjacent blocks.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide,
with a strap of each net every 21.6 um. They run the full height of the
core, so the chip mesh can join them from any stripe that crosses them. The block has one supply domain and no power switch.

The 2% static drop target per rail covers the block and the chip together,
because their drops add. The block's share has not been agreed yet.

Clocks and resets
-----------------

================= ========== ========== ====================================================
pin               func/mbist shift      note
================= ========== ========== ====================================================
``clk``           889 ps     5.0 ns     pixel pipeline, stores, BIST controller
``reg_clk``       4.0 ns     5.0 ns     register port, asynchronous to ``clk``
================= ========== ========== ====================================================

In shift both clocks are driven from the same tester clock. Both clocks must
run during either reset, because both resets are synchronized inside and act
synchronously. The reset pins are active low and may change at any time.
From the Interface specification (section Resets):

- ``rst_n`` must stay low for at least 24 ``clk`` cycles.
- ``reg_rst_n`` must stay low for at least 4 ``reg_clk`` cycles.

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
after they were read on the final netlist. They contain the clock-crossing
bounds between the block's registers, which a flat chip run needs and a run
on the timing views does not. The mbist mode differs from func only inside
the block, so it has no timing view of its own.

The timing views are written from the same constraints without their
``set_driving_cell`` lines. Otherwise every arc of the view would carry the
driver's delay at the clock port (about 25 ps in ASAP7). They describe the
ports only. The slack of the block's own paths when the views were written
was:

============ ============ ===========
view         setup (ps)   hold (ps)
============ ============ ===========
func, SS     +46.2        +24.8
func, FF     +384.4       +5.6
shift, SS    +1,934.2     +24.8
shift, FF    +2,136.5     +5.6
============ ============ ===========

Scan chains
-----------

Every flop is an ASAP7 SDFH scan flop, which has only a QN output, so every
flop inverts the chain. A bit shifted into ``scan_in[i]`` leaves
``scan_out[i]`` one chain length later, complemented when the length is odd.
The flop at position p (1 next to ``scan_in``) loads the shifted bit
complemented p-1 times, and its captured state leaves ``scan_out``
complemented L-p+1 times for a chain of length L.

- ``test_mode`` is held at 1 for the whole test. ``scan_en`` is high to
  shift and low to capture.
- ``scan_out`` is gated by ``test_mode`` and stays low in func and mbist.
- Chains do not mix clocks, so there are no lockup latches. Chain 11 holds
  the ``reg_clk`` flops.
- The macros are not in the chains. They are tested by the BIST.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - clock
     - flops
     - complemented at ``scan_out``
     - first flop (after ``scan_in``)
     - last flop (before ``scan_out``)
   * - 0
     - ``clk``
     - 868
     - no
     - ``u_raw_store.g_bank[2].u_bank.capture_wide[25]$_DFFE_PP_``
     - ``u_raw_store.g_bank[2].u_bank.capture_narrow[25]$_DFFE_PP_``
   * - 1
     - ``clk``
     - 868
     - no
     - ``u_first_pass.g_direction[1].u_green_direction.green_2[1]$_DFF_P_``
     - ``u_raw_store.g_bank[3].u_bank.capture_narrow[26]$_DFFE_PP_``
   * - 2
     - ``clk``
     - 868
     - no
     - ``u_rst_sync.meta_q$_DFF_P_``
     - ``u_raw_store.g_bank[3].u_bank.capture_wide[0]$_DFFE_PP_``
   * - 3
     - ``clk``
     - 868
     - no
     - ``u_first_pass.weight_sum_4[5]$_DFF_P_``
     - ``u_first_pass.u_norm_recip.base_1[4]$_DFF_P_``
   * - 4
     - ``clk``
     - 868
     - no
     - ``u_first_pass.u_norm_recip.base_1[6]$_DFF_P_``
     - ``u_first_pass.u_norm_recip.seed_2[4]$_DFF_P_``
   * - 5
     - ``clk``
     - 868
     - no
     - ``u_first_pass.lead_8[0]$_DFF_P_``
     - ``u_cd_window.w_eol$_DFF_P_``
   * - 6
     - ``clk``
     - 868
     - no
     - ``u_refine.eol_q[8]$_DFF_P_``
     - ``u_refine.center_green_2[9]$_DFF_P_``
   * - 7
     - ``clk``
     - 868
     - no
     - ``u_cd_store.g_bank[0].u_bank.capture_wide[12]$_DFFE_PP_``
     - ``u_cd_store.g_bank[0].u_bank.capture_wide[8]$_DFFE_PP_``
   * - 8
     - ``clk``
     - 868
     - no
     - ``u_cd_store.g_bank[0].u_bank.capture_wide[30]$_DFFE_PP_``
     - ``u_cd_store.g_bank[1].u_bank.capture_wide[5]$_DFFE_PP_``
   * - 9
     - ``clk``
     - 868
     - no
     - ``u_cd_store.g_bank[2].u_bank.capture_wide[1]$_DFFE_PP_``
     - ``u_cd_store.g_bank[3].u_bank.capture_wide[4]$_DFFE_PP_``
   * - 10
     - ``clk``
     - 858
     - no
     - ``u_refine.center_green_2[1]$_DFF_P_``
     - ``transport_valid[0]$_DFF_P_``
   * - 11
     - ``reg_clk``
     - 252
     - no
     - ``u_reg_block.u_cfg_ack_sync.meta_q$_DFF_P_``
     - ``u_reg_block.hold_width_q[0]$_DFFE_PP_``

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The names are those of
the flat netlist, where each is one escaped identifier.

Memory BIST status
------------------

A write of START to BIST_CONTROL runs March C- on all 16 macros at once.
BIST_STATUS bit 16+i is set when macro i fails, and ``mbist_fail`` is the
OR of these bits. The bit order is set in the RTL, and the instance names
below are those of the netlist.

==== === ================ =======================================================
bit  i   macro            instance
==== === ================ =======================================================
16   0   256x64           ``u_raw_store.g_bank[0].u_bank.u_ram_wide.u_macro``
17   1   256x32           ``u_raw_store.g_bank[0].u_bank.u_ram_narrow.u_macro``
18   2   256x64           ``u_raw_store.g_bank[1].u_bank.u_ram_wide.u_macro``
19   3   256x32           ``u_raw_store.g_bank[1].u_bank.u_ram_narrow.u_macro``
20   4   256x64           ``u_raw_store.g_bank[2].u_bank.u_ram_wide.u_macro``
21   5   256x32           ``u_raw_store.g_bank[2].u_bank.u_ram_narrow.u_macro``
22   6   256x64           ``u_raw_store.g_bank[3].u_bank.u_ram_wide.u_macro``
23   7   256x32           ``u_raw_store.g_bank[3].u_bank.u_ram_narrow.u_macro``
24   8   256x128          ``u_cd_store.g_bank[0].u_bank.u_ram_wide.u_macro``
25   9   256x64           ``u_cd_store.g_bank[0].u_bank.u_ram_narrow.u_macro``
26   10  256x128          ``u_cd_store.g_bank[1].u_bank.u_ram_wide.u_macro``
27   11  256x64           ``u_cd_store.g_bank[1].u_bank.u_ram_narrow.u_macro``
28   12  256x128          ``u_cd_store.g_bank[2].u_bank.u_ram_wide.u_macro``
29   13  256x64           ``u_cd_store.g_bank[2].u_bank.u_ram_narrow.u_macro``
30   14  256x128          ``u_cd_store.g_bank[3].u_bank.u_ram_wide.u_macro``
31   15  256x64           ``u_cd_store.g_bank[3].u_bank.u_ram_narrow.u_macro``
==== === ================ =======================================================

Macros 0 to 7 form the raw store and 8 to 15 the color-difference store.
Bits 0 to 2 of BIST_STATUS are BUSY, DONE and FAIL.

Estimates
---------

The SRAM macros are the open platform's abstract models, with a single
typical timing view and no layout. They stand in the GDS as empty cells
(``fakeram7_256x32``, ``fakeram_256x64``, ``fakeram_256x128``), which the
chip team must fill with the memories that it builds. Their timing is
derated by 10% at both corners in place of slow and fast views. The static
drop is judged with 1.0, 1.5 and 2.5 mW for each 32-, 64- and 128-bit macro.
Every timing figure through a macro and every drop figure is therefore an
estimate.

What is not verified
--------------------

- The block is not signed off. The README (section Targets and results)
  gives the open items.
- We read the netlist, the SS parasitics and the func constraints back into
  the open timer on their own. Its worst slack was within 1.5 ps of the
  layout tool's (+47.2 ps setup and +26.2 ps hold at SS, against +46.2 and
  +26.3). The FF views and the shift and mbist constraints were not read
  back.
- The timing views were not compared with a flat run of the block inside a
  chip. They leave out exceptions given with ``-to`` or ``-through``, which
  the constraints use only between the block's own registers.
- The platform's extraction rules hold a single process model, so the SS and
  FF parasitics differ in name only.
- The LEF abstract reads cleanly with the technology LEF (163 pins), but its
  pins were not compared with the GDS.
- The LVS netlist has not been run against the delivered GDS outside the
  block's own sign-off.

Pipeline units and their timing
===============================

This note fixes the signals between the units of the pixel pipeline and the
edge at which each is valid, so that units can be built and tested apart.
Edge ``t`` is the rising edge of ``clk`` at which ``frame_ctrl``'s input
register samples a slot's pixel (for an internal slot, the edge given in the
specification's latency section). A signal "at t+k" is the output of a
register loaded at edge t+k. Internal resets are active high (``rst``) and
synchronous.

Slot bus (frame_ctrl, at t+1)
-----------------------------

=================== ===== =====================================================
signal              bits  meaning
=================== ===== =====================================================
``s_valid``         1     a slot: an accepted pixel, a flush slot or one of the
                          four internal slots after an end of line
``s_write``         1     the slot carries a pixel for the raw store (columns
                          0..W-1, pixel data or flush data 0)
``s_data``          12    the pixel
``s_col``           12    column of the slot, 0..W+3
``s_line_idle``     1     the next column expected is 0 (blanking, between
                          frames, idle): the raw store may read pair 0
``s_width``         12    W of the frames in flight (one width at a time)
``f_valid``         1     the slot forms a first-pass window: site column
                          ``s_col - 2`` is in 0..W-1 and its row exists
``f_row``           13    site row y
``f_rowsel``        15    five 3-bit fields, field dy+2 for window row dy:
                          which line holds row m(y+dy); 0..3 are the store's
                          rows i-4..i-1 (0 the oldest), 4 the current row i
``f_phase``         2     Bayer phase of the frame that owns row y
``f_t1``            12    first-pass threshold of that frame
``f_abandon``       1     abandon marker, on a cycle with no slot
=================== ===== =====================================================

Second-pass context (frame_ctrl, at t+18)
-----------------------------------------

The same slot, delayed inside ``frame_ctrl`` to line up with the first-pass
result of site column ``s_col - 2``.

=================== ===== =====================================================
signal              bits  meaning
=================== ===== =====================================================
``p_valid``         1     the slot carries a first-pass site (copy of f_valid)
``p_out``           1     the slot forms a second-pass window: output column
                          ``c = col - 4`` is in 0..W-1 and its row exists
``p_col``           12    column of the slot
``p_row``           13    output row r
``p_rowsel``        15    as f_rowsel, for the color-difference store: 0..3
                          are rows r-2..r+1, 4 the current first-pass row r+2
``p_phase``         2     phase of the frame that owns row r
``p_t2``            12    second-pass threshold of that frame
``p_sof``            1     r = 0 and c = 0
``p_eol``           1     c = W-1
``p_width``         12    W
``p_abandon``       1     abandon marker
=================== ===== =====================================================

Raw store and window
--------------------

``raw_store`` takes the slot bus and returns, for each slot, the four stored
rows of the slot's column. ``raw_window`` keeps five columns of five rows,
picks rows by ``f_rowsel`` and columns by mirroring of ``s_col - 2`` against
``s_width``, and presents ``win_valid``, the 25 pixels ``win_p[dy][dx]``, the
site class and ``f_*`` context at t+3.

First pass
----------

``green_direction`` (one per direction, parameter ``DIR`` 0..7 in the order N,
S, E, W, NE, SW, NW, SE) takes the window and ``t1`` at t+3 and gives
``g_u`` (12 bits) and ``w_u`` (13 bits). ``green_normalize`` sums them, divides
by ``nrecip``, takes the green-site difference from the window, and presents
``fp_valid``, ``fp_green`` (12) and ``fp_code`` (12) at t+18. Reciprocal
tables are in ``weight_recip`` and ``norm_recip``, which the second pass uses
too.

Color-difference store and window
---------------------------------

``cd_store`` takes the first-pass result with the ``p_*`` context at t+18 and
the refined difference from ``refine`` at t+31, and returns the four stored
rows of each column. ``cd_window`` presents the 5x5 window of green and
decoded difference with ``p_*`` at t+20.

Second pass and output
----------------------

``refine`` presents the refined own and other differences, the center green,
the write-back code of the center and the context at t+31. ``rgb_rebuild``
rebuilds and clips RGB at t+33 and completes an abandoned row with filler.
Three transport registers in the top carry ``rgb_*`` to the east edge output
registers, loaded at t+36.

Memory wrappers
---------------

``sram_256x32``, ``sram_256x64`` and ``sram_256x128`` wrap the kit's
``fakeram7_256x32``, ``fakeram_256x64`` and ``fakeram_256x128``. Ports:
``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata``, ``rdata``. A read
(``ce`` and not ``we``) at edge e gives ``rdata`` after e; ``rdata`` is unknown
in every other cycle. Each bank loads its capture register for a macro at
edge e+1 only when that macro was read at edge e, judged at the macro's own
pins (after the test mux), so BIST reads are captured the same way. The load
enable is a clock gate (``clock_gate``, test enable ``test_mode``) on the
capture register's clock, one per macro, so nothing but wire and buffers lies
between a macro output and its capture flop.

BIST collar
-----------

``mbist_collar`` serves one bank (parameters ``WIDTH_A`` and ``WIDTH_B`` for
its wide and narrow macro). It re-registers the controller's command in local
flops every cycle, and the only test logic at each macro input is a 2:1 mux
whose BIST leg starts at one of those flops. Each mux is a ``test_mux``
instance, one kit AND-OR cell (``AO22x1``, since the kit has no 2:1
multiplexer cell) with the functional input and ``~mode_q`` on one pair and
the command flop and ``mode_q`` on the other. Synthesis keeps the cell,
repair may only resize it, and placement puts it beside the macro pin that
it drives.

=========================================== =========================================
port                                        meaning
=========================================== =========================================
``clk``, ``rst``                            core clock and reset
``bist_mode``                               BIST owns the stores (registered locally)
``cmd_en``, ``cmd_we``, ``cmd_addr[7:0]``   one macro access of the March sequence
``cmd_data``                                data bit, written to every bit
``cmd_check``, ``cmd_expect``               compare this read against the bit
``cmd_clear``                               clear both fail flags
``f_ce_a``, ``f_we_a``, ``f_addr_a``,       functional macro inputs, macro A and B
``f_wd_a`` (and ``_b``)
``m_ce_a``, ``m_we_a``, ``m_addr_a``,       muxed macro inputs
``m_wd_a`` (and ``_b``)
``cap_a``, ``cap_b``                        the bank's capture registers
``fail_a``, ``fail_b``                      sticky fail flags
=========================================== =========================================

A command registered in the controller at edge e-1 is loaded into the
collar's flops at edge e, the macro samples it at e+1, the capture register
loads at e+2, and the comparison sets the fail flag at e+3.

Register block toward the core
------------------------------

``reg_block`` holds both sides of every crossing. Its core-side signals, all
in the ``clk`` domain:

================================= ====== ==========================================
signal                            dir    meaning
================================= ====== ==========================================
``cfg_valid``                     out    a committed set has been captured since
                                         the core reset
``cfg_width[11:0]``               out    the latest captured set, stable between
                                         captures
``cfg_height[12:0]``              out    the same set
``cfg_phase[1:0]``                out    the same set
``cfg_t1[11:0]``                  out    the same set
``cfg_t2[11:0]``                  out    the same set
``cfg_seq``                       out    sequence bit of that commit
``flush_pulse``                   out    one cycle: a FLUSH command arrived
``bist_start_pulse``              out    one cycle: a BIST start arrived
``st_err[5:0]``                   in     one-cycle framing error events: eol,
                                         long, sof, blank, width, flush
``st_frame_seq``                  in     commit sequence bit of the running frame
``st_pending``                    in     rows pending
``st_flushing``                   in     flush running
``st_bist_busy``                  in     BIST running
``st_bist_done``                  in     BIST finished
``st_bist_fail[15:0]``            in     per-macro fail flags
================================= ====== ==========================================

Fail bit order: raw store bank b macro 64 is bit 2b, macro 32 is bit 2b+1;
color-difference store bank b macro 128 is bit 8+2b, macro 64 is bit 9+2b.

First pass ports
----------------

``green_normalize`` instantiates its own ``DIRECTIONS`` direction units, so
the top connects only this module. It is a fixed-latency datapath with no
valid and no reset. The slot's validity travels in ``frame_ctrl`` instead
(``p_valid`` at t+18), so ``fp_valid`` is not produced.

=================== ===== ====== ==============================================
port                bits  dir    meaning
=================== ===== ====== ==============================================
``clk``             1     in     core clock
``win``             300   in     raw window at t+3, element (dy,dx) at
                                 ``12*((dy+2)*5+dx+2)``
``win_green``       1     in     the center site is green, at t+3
``t1``              12    in     first-pass threshold, at t+3
``fp_green``        12    out    first-pass green G, at t+18
``fp_code``         12    out    color-difference code of D, at t+18
=================== ===== ====== ==============================================

``green_direction`` (parameter ``DIR``) takes ``win`` at t+3 and
``energy_bias`` (14 bits, signed, 8 - t1) at t+4 from a register shared in
``green_normalize``, and gives ``green`` (g_u) and ``weight`` (w_u) at t+6.
Each direction then forms ``max(e_u + energy_bias, 8)``, which equals
``max(e_u - t1, 0) + 8``.

``weight_recip`` is combinational (``x[13:0]`` to ``w[12:0]``). For x in 8..15
only three bits follow the leading one, and they are shifted up into the index
(``i = 2x - 16``). ``norm_recip`` takes ``s[15:0]`` and loads ``r1[16:0]`` and
``n[3:0]`` three edges after the edge that loads ``s``. Bit 16 of ``r1`` is
always zero, because r1 never exceeds 65,532.

The registers of the first pass are loaded as follows.

====== =====================================================================
edge   loaded
====== =====================================================================
t+4    gradient and curvature magnitudes, unclipped candidates, 8 - t1,
       green-site pair sums
t+5    x = max(e_u - t1, 0) + 8, clipped g_u, green-site neighbor greens
t+6    w_u, green-site difference
t+7    w_u x g_u in two halves (low and high six bits of g_u), SW
t+8    w_u x g_u, nrecip stage 1
t+9    SG of directions 0..3 and 4..7, nrecip stage 2
t+10   SG, r1 and n
t+11   SG x r1 in two halves (r1 bits 8:0 and 16:9)
t+12   SG x r1 + 2^(15+n)
t+13   G before the site select, clipped to 4095
t+14   D and G after the site select
t+15   code magnitude (D or its complement)
t+16   companded magnitude
t+17   code
t+18   ``fp_green``, ``fp_code``
====== =====================================================================

Raw store and window ports
--------------------------

``raw_store`` takes the slot bus at t+1 and drives the macro inputs in the
same cycle, so each macro samples at edge t+2. Pair k is read at the slot of
column 2k-1 and written back at the slot of column 2k+1. Pair 0 is read in
every cycle with ``s_line_idle`` that carries no pixel. The read at column W-1
fetches the pair past the line end, which is harmless, because that bank holds
no pair still to be written back. It is left ungated to keep the width compare
off the macro inputs. Only bank 0 ever reads one address above the slot's
pair address, so the other banks take ``s_col[10:3]`` directly.

The capture registers load at t+3. ``column_rows`` is combinational from them
and from a column select loaded at t+2, so it is valid in the cycle ending at
edge t+3 of the slot that asks for the column. The 96-bit words and the
write-back data stay inside each bank. Only the 48 bits of the selected column
leave a bank, and they are zero when the bank is not selected.

=================================================== ==== === ========================================================================
port                                                bits dir meaning
=================================================== ==== === ========================================================================
``clk``, ``rst``                                    1    in  core clock and synchronous reset
``s_valid``, ``s_write``, ``s_line_idle``           1    in  slot bus at t+1
``s_data``                                          12   in  slot bus at t+1
``s_col``                                           12   in  slot bus at t+1 (bit 11 unused)
``column_rows``                                     48   out stored rows of column ``s_col``, row r (0 the oldest) at bits ``12r`` up
``bist_mode``, ``cmd_en``, ``cmd_we``, ``cmd_data`` 1    in  to every collar
``cmd_check``, ``cmd_expect``, ``cmd_clear``        1    in  to every collar
``cmd_addr``                                        8    in  to every collar
``fail``                                            8    out bit 2b bank b 256x64, bit 2b+1 bank b 256x32
=================================================== ==== === ========================================================================

``raw_bank`` holds one 256x64 and one 256x32 macro, its ``mbist_collar``
(``WIDTH_A`` = 64, ``WIDTH_B`` = 32) and the two capture registers. Each
capture register loads one edge after its macro was read, as seen at the macro
pins. Its ports are ``clk``, ``rst``, ``read``, ``write``, ``addr[7:0]``,
``pixel_even[11:0]`` (column 2k of the newest row, held in ``raw_store``),
``pixel_odd[11:0]`` (``s_data``), ``column_select``, ``column_odd``,
``column_rows[47:0]``, the BIST command inputs as above, ``fail_wide`` and
``fail_narrow``.

``raw_window`` registers the slot at t+2 and loads the window at t+3. It keeps
the last four columns of the row (all five lines each), shifted on every slot
with ``s_write``, and selects rows by the ``f_rowsel`` of the forming slot. The
value of ``f_rowsel`` on slots without ``f_valid`` is therefore never used.
Columns are mirrored from these registers at site columns 0, 1, W-2 and W-1.

============================================ ==== === ====================================================
port                                         bits dir meaning
============================================ ==== === ====================================================
``clk``, ``rst``                             1    in  core clock and synchronous reset
``s_valid``, ``s_write``, ``f_valid``        1    in  slot bus at t+1
``s_data``, ``s_col``, ``s_width``, ``f_t1`` 12   in  slot bus at t+1
``f_row``                                    13   in  slot bus at t+1 (only bit 0 is used)
``f_rowsel``                                 15   in  slot bus at t+1
``f_phase``                                  2    in  slot bus at t+1
``column_rows``                              48   in  from ``raw_store``
``win_valid``                                1    out a window, at t+3 (reset)
``win``                                      300  out element (dy,dx) at ``12*((dy+2)*5+dx+2)``, at t+3
``win_green``                                1    out the site (``f_row``, ``s_col`` - 2) is green, at t+3
``win_t1``                                   12   out ``f_t1`` at t+3, for the first pass ``t1``
============================================ ==== === ====================================================

The SRAM models in tb/models hold one bit of every word stuck when run with
``+stuck_inst=TEXT +stuck_bit=N +stuck_val=V``, in each macro whose instance
path contains TEXT (for example ``g_bank[2].u_bank.u_ram_wide``).

Register block, BIST controller and wrappers
--------------------------------------------

This section gives the exact ports of ``reg_block``, ``mbist_ctrl``,
``mbist_collar``, ``clock_gate`` and ``sync_bit``. The top instantiates the
two pin-reset synchronizers (``rst = ~q`` of a ``sync_bit`` on ``rst_n`` in
``clk``, ``reg_rst = ~q`` of one on ``reg_rst_n`` in ``reg_clk``).

``reg_block``, register side, all in the ``reg_clk`` domain:

=============================================== ====== ==================================
signal                                          dir    meaning
=============================================== ====== ==================================
``reg_clk``, ``reg_rst``                        in     clock, synchronized reset (high)
``reg_req``, ``reg_we``, ``reg_addr[7:0]``,     in     port pins
``reg_wdata[31:0]``
``reg_ack``, ``reg_rdata[31:0]``                out    port pins, from flops
``mbist_done``, ``mbist_fail``                  out    pins, the DONE and FAIL flops
=============================================== ====== ==================================

Its core side is ``clk``, ``rst`` and the signals of "Register block toward
the core" above, with ``cfg_*``, ``flush_pulse`` and ``bist_start_pulse``
driven from flops. The block synchronizes ``rst`` into ``reg_clk`` itself.
``st_bist_busy``, ``st_bist_done`` and ``st_bist_fail`` come straight from
``mbist_ctrl``, and ``st_bist_fail`` must read 0 unless ``st_bist_done`` is
high. The echo of the BIST sequence bit is kept inside ``reg_block`` and
changes on the edge at which ``mbist_ctrl`` sees ``bist_start_pulse``.

``mbist_ctrl``, all in the ``clk`` domain:

=============================================== ====== ==================================
signal                                          dir    meaning
=============================================== ====== ==================================
``clk``, ``rst``                                in     core clock and reset
``test_mode``                                   in     test enable of its clock gate
``start``                                       in     ``bist_start_pulse``
``macro_fail[15:0]``                            in     the collars' ``fail_a``/``fail_b``,
                                                       in the fail bit order above
``bist_mode``                                   out    high from the start until DONE;
                                                       the stores belong to BIST
``cmd_en``, ``cmd_we``, ``cmd_addr[7:0]``,      out    command bus to every collar, from
``cmd_data``, ``cmd_check``, ``cmd_expect``,           flops
``cmd_clear``
``bist_busy``, ``bist_done``,                   out    to ``st_bist_busy``,
``bist_fail[15:0]``                                    ``st_bist_done``, ``st_bist_fail``
=============================================== ====== ==================================

``bist_busy`` and ``bist_mode`` rise on the edge that samples ``start``. The
first command leaves the controller on the next edge and the last one 2,560
edges after the start. ``bist_done`` rises five edges after the last command,
once the last comparison has reached ``macro_fail`` and been registered. A
``start`` while busy restarts the March and clears the flags. Frame timing
must treat ``bist_busy`` as the BIST run of the specification (abandon,
drop pending rows, ignore pixels). The controller's registers run on a
``clock_gate`` enabled by ``bist_busy``, ``start`` or ``rst``.

``mbist_collar`` has the ports listed under "BIST collar" above. Its local
mode flop is ``mode_q`` (one per collar, reset low, high in BIST), the only
select of its test muxes. The constraints set it by case analysis. A
``cmd_clear`` also drops the comparisons in flight, so a restart never
takes a flag from the run before it.

``clock_gate`` has ``clk``, ``enable``, ``test_enable`` and ``gclk`` and holds
one ``ICGx1_ASAP7_75t_R``. ``sync_bit`` has ``clk``, ``d`` and ``q``. Its two
flops are ``meta_q`` and ``sync_q``, carry no reset, and nothing lies between
them.

Color-difference side ports
---------------------------

``cd_store``, ``cd_window``, ``refine`` and ``rgb_rebuild`` work on every
slot, not only on slots with a site or an output. Rows whose first-pass site
does not exist (flush rows 2 and 3) still shift the store and the window, and
pair 0 is read at the slot of column 1, which has neither ``p_valid`` nor
``p_out``. Both units therefore take ``p_slot``, ``s_valid`` delayed with the
other ``p_*`` signals to t+18. ``p_rowsel`` must hold the row's value on every
slot of the row, because columns 0 and 1 enter the window at the slots of
columns 2 and 3. ``p_valid`` is not used.

The store keeps, per bank, the capture register and two hold entries. Each
event of pair k finds its entry without an address match:

- Pair k is read at the slot of column 2k+1. The macro samples at t+19, the
  capture loads at t+20, and the window takes column 2k at t+20 of slot 2k+2.
- The first-pass entries of columns 2k and 2k+1 are registered once and reach
  the bank at t+20. The even column takes the next entry in turn, the odd one
  goes to the same entry.
- The capture is copied into the entry of its pair at the edge after the next
  read of the bank, the edge at which the capture reloads.
- Refined codes of columns 2k and 2k+1 arrive at t+31 of slots 2k+4 and 2k+5
  and go to the oldest entry. The odd one also starts the write-back, so the
  macro samples the word at t+32, or at t+33 when a read holds the bank.
- ``p_abandon`` or ``bist_mode`` drops every pair in flight and every refined
  event still in the 13-cycle delay line.

The scheme has two limits.

- No read overtakes a write. The write of pair k is sampled by t+33 of slot
  2k+5. The next read of the same address is at slot 2k+1 of the next row,
  at least W+4 cycles later (the slots to the end of the row, four idle
  cycles, and slots 0 to 2k+1), and is sampled at its own t+19. The write
  therefore leads by at least W-10 cycles, 118 at W = 128.
- Two entries per bank are enough. A bank is read at most every eight
  cycles, so a write waits at most one cycle. An entry is taken at t+20 of
  slot 2k+2 and freed by t+33 of slot 2k+5. Its next user is pair k+8, which
  takes it at t+20 of slot 2k+18, at least 13 cycles after slot 2k+5, so at
  full rate the entry is freed and retaken on the same edge at the latest.
  Pair k+4 sits in the other entry and the newest read in the capture.

We asserted both in a unit simulation of the four units against the
reference model, along with a one-cycle bound on every write wait and the
owner of every entry update, at W = 128, 130, 136 and 2,048, with and without
gaps in the slots.

``cd_store`` ports:

=========================================== ==== === ================================================
port                                        bits dir meaning
=========================================== ==== === ================================================
``clk``, ``rst``                            1    in  core clock and synchronous reset
``p_slot``, ``p_out``, ``p_abandon``        1    in  context at t+18
``p_col``, ``p_width``                      12   in  context at t+18
``fp_green``, ``fp_code``                   12   in  first-pass row of column ``p_col`` - 2, at t+18
``wb_code``                                 12   in  ``rf_code`` from ``refine``, at t+31
``column_rows``                             96   out stored rows r-2..r+1 of column ``p_col`` - 2
                                                     (24 bits each, green above code), valid in the
                                                     cycle ending at t+20
``bist_mode``, ``cmd_en``, ``cmd_we``,      1    in  to every collar
``cmd_data``, ``cmd_check``,
``cmd_expect``, ``cmd_clear``
``cmd_addr``                                8    in  to every collar
``bist_fail``                               8    out bit 2b bank b 256x128, bit 2b+1 bank b 256x64
=========================================== ==== === ================================================

``cd_bank`` holds one 256x128 and one 256x64 macro, its ``mbist_collar``
(``WIDTH_A`` = 128, ``WIDTH_B`` = 64), the capture registers and the two hold
entries. Its ports are ``clk``, ``rst``, ``clear``, ``read``,
``read_addr[7:0]``, ``fresh``, ``fresh_odd``, ``fresh_addr[7:0]``,
``fresh_entry[23:0]``, ``refined``, ``refined_odd``, ``refined_use`` (the
site had an output, so its code replaces the stored one),
``refined_code[11:0]``, ``column_select``, ``column_odd``,
``column_rows[95:0]``, the BIST command inputs, ``fail_wide`` and
``fail_narrow``. Reads are combinational from ``p_col`` at t+18 and have
priority over writes at the macro pins.

``cd_window`` ports (``p_*``, ``fp_*`` and ``column_rows`` as for
``cd_store``):

=========================================== ==== === ================================================
port                                        bits dir meaning
=========================================== ==== === ================================================
``p_slot``, ``p_out``, ``p_sof``,           1    in  context at t+18
``p_eol``, ``p_abandon``
``p_col``, ``p_t2``, ``p_width``            12   in  context at t+18
``p_row``, ``p_rowsel``, ``p_phase``        13,  in  context at t+18
                                            15,
                                            2
``w_green``                                 300  out green, element (dy,dx) at ``12*((dy+2)*5+dx+2)``,
                                                     at t+20
``w_diff``                                  325  out decoded difference, signed, element (dy,dx) at
                                                     ``13*((dy+2)*5+dx+2)``, at t+20
``w_out``, ``w_abandon``                    1    out ``p_out``, ``p_abandon`` at t+20 (reset)
``w_sof``, ``w_eol``, ``w_row``,            1,   out context at t+20
``w_phase``, ``w_t2``, ``w_width``          13,
                                            2,
                                            12
=========================================== ==== === ================================================

The window shifts on every slot from column 2 on. At output column 0 it loads
columns 2, 1, 0, 1, 2, and at W-2 and W-1 it mirrors from its own registers.

``refine`` takes the ``w_*`` outputs at t+20 and gives, at t+31:

=========================================== ==== === ================================================
port                                        bits dir meaning
=========================================== ==== === ================================================
``rf_green``                                12   out Q(0,0)
``rf_own``, ``rf_other``                    13   out own and other difference, signed, -4095..4095
``rf_code``                                 12   out ``own`` encoded, for the write-back
``rf_out``, ``rf_abandon``                  1    out context (reset)
``rf_red_row``                              1    out row r is a red row of its frame
``rf_sof``, ``rf_eol``                      1    out context
``rf_width``                                12   out W of the output row
=========================================== ==== === ================================================

The registers of the second pass are loaded as follows.

====== =====================================================================
edge   loaded
====== =====================================================================
t+21   green distances to the four neighbors at 1 and 2, own and other
       neighbor differences (E and W other averages)
t+22   ``max(eq_u - t2, 0) + 8``
t+23   v_u
t+24   SV, v_u x own_u and v_u x oth_u in two halves (bits 6:0 and 12:7 of
       the difference)
t+25   products, nrecip stage 1
t+26   pair sums, nrecip stage 2
t+27   sums, r1 and n
t+28   sums x r1 in two halves (r1 bits 8:0 and 16:9)
t+29   sums x r1 + 2^(15+n)
t+30   quotients clipped, C(0,0) + own quotient
t+31   ``rf_*``
====== =====================================================================

``rgb_rebuild`` takes the ``rf_*`` outputs at t+31 and loads ``rgb_data``,
``rgb_valid``, ``rgb_sof`` and ``rgb_eol`` at t+33 (R, G and B clipped at
t+32). When ``rf_abandon`` arrives while an output row has begun, filler
pixels (data 0, valid 1) follow at one per cycle from t+33 of the marker, the
last with ``rgb_eol``, up to the width of that row. ``cd_decode`` turns a
12-bit code into its 13-bit value and is used in ``cd_window``.

Frame control
-------------

``frame_ctrl`` samples ``pix_*``, ``cfg_*``, ``flush_pulse`` and
``bist_busy`` on the same edge t, so a start of frame uses the set that
``reg_block`` presented in the cycle of the pixel itself. A start of frame
sampled at edge t is therefore ignored unless ``cfg_valid`` was high in the
cycle before t.

=========================== ===== === ==========================================
port                        bits  dir meaning
=========================== ===== === ==========================================
``clk``, ``rst``            1     in  core clock, synchronous reset
``pix_data``                12    in  pixel pins, sampled at t
``pix_valid``, ``pix_sof``, 1     in
``pix_eol``
``cfg_*``, ``flush_pulse``        in  from ``reg_block``, sampled at t
``bist_busy``               1     in  from ``mbist_ctrl``, sampled at t
slot bus                          out at t+1, as in "Slot bus"
second-pass context               out at t+18, as in "Second-pass context"
``st_err``                  6     out one-cycle events at t+1: bit 0 eol,
                                      1 long, 2 sof, 3 blank, 4 width, 5 flush
``st_frame_seq``            1     out ``cfg_seq`` of the last accepted frame
``st_pending``              1     out rows of a complete frame wait for a
                                      carrier
``st_flushing``             1     out from the FLUSH command to the last idle
                                      cycle of the fourth flush row
=========================== ===== === ==========================================

The frame state has four cases.

- Idle: nothing received and nothing pending. An accepted start of frame
  begins receiving.
- Receiving: the end of line of row H-1 makes the frame complete and its
  rows pending. An error or the rise of ``bist_busy`` abandons it.
- Pending: the next accepted start of frame carries the rows in its first
  four rows. FLUSH starts a flush and BIST drops them.
- Flushing: four rows of W+8 cycles from the block's own timing. A start of
  frame is accepted from the edge after the last idle cycle of the fourth row,
  which is 4(W+8) edges after the first flush slot.

The row context is loaded when a row's first slot is sent. Rows 0 and 1
(first pass) and rows 0 to 3 (second pass) of a frame or flush belong to the
frame before, and have no sites or outputs when nothing was carried. The
second-pass row fields are copied to ``p_*`` when the row's first slot reaches
t+18. ``p_row``, ``p_rowsel``, ``p_phase`` and ``p_t2`` are defined only
where ``p_out`` is high, and ``p_width`` where ``p_valid`` or ``p_out`` is
high. On ``p_abandon``, ``p_width`` is that of the last row with sites or
outputs, which is the abandoned row whenever an output row has begun.

Rules of detail
~~~~~~~~~~~~~~~

A valid pixel is judged in this order.

1. While ``bist_busy`` is high it is ignored.
2. At edges t_eol+1 to t_eol+8 after an accepted end of line it is a
   ``blank`` error and is dropped, also while a taken flush waits for its
   first slot. After the last row of a frame the error abandons nothing, and
   the internal slots of that line are still sent.
3. During a flush, a start of frame is a ``flush`` error, even one that rule
   2 has dropped, and any other pixel is ignored.
4. A start of frame is checked for width. With rows pending, a different
   width is refused. Otherwise it is refused when it is sampled inside a
   refusal window whose width exceeds 4 W_new + 36. An abandon sampled at
   t_a opens a window over edges t_a to t_a + W_old + 40 with width W_old
   (edge t_a holds the new frame of a ``sof`` error). An abandon inside an
   open window moves its end to the later of the two and keeps the larger
   width. The rise of ``bist_busy`` during a frame or flush opens a window in
   the same way.
5. A start of frame that also has ``pix_eol`` is an ``eol`` error. The frame
   does not start and the rows it would carry are dropped.
6. The column checks (``eol``, ``long``) apply to the other pixels of a frame.

An abandon at edge t_a cuts the internal slots with edges t_a and later, and
puts the marker on the slot bus at t_a+1, so the filler starts at t_a+36. The
marker comes on a cycle without a slot, except after a ``sof`` error, where it
shares the cycle with the new frame's first slot (column 0, ``s_write`` high,
``f_valid``, ``p_valid`` and ``p_out`` low). The rise of ``bist_busy`` gives
a marker only when a frame, a flush or internal slots were cut.

FLUSH is taken while rows are pending and ``bist_busy`` is low, unless a
start of frame in the same cycle passes rules 1 to 4, which then carries or
drops the rows. A FLUSH that comes while a frame is being received, or with a
start of frame that begins one, is held and taken at edge t_eol+1 of that
frame's last line. An abandon drops a held FLUSH, also one that comes in the
cycle of the abandon, and any other FLUSH is ignored. The first flush slot
follows at the next edge, or at t_eol+9 when the FLUSH is taken within the
blanking of the last line.

``s_line_idle`` is low on every slot that writes the raw store, the end of
line included, and high during the internal slots, blanking and idle time.
After a ``sof`` error the first slot of the new frame can follow a pixel slot
directly, with no idle cycle to read pair 0.

Sizes outside the specification's range (odd or small widths, fewer than 8
rows) are not checked here.

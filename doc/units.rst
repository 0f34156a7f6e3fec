Pipeline units and their timing
==============================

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
``p_sof``, ``p_eol`` 1    r = 0 and c = 0, c = W-1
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
pins (after the test mux), so BIST reads are captured the same way.

BIST collar
-----------

``mbist_collar`` serves one bank (parameters ``WIDTH_A`` and ``WIDTH_B`` for
its wide and narrow macro). It re-registers the controller's command in local
flops every cycle, and the only test logic at each macro input is a 2:1 mux
whose BIST leg starts at one of those flops.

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
``cfg_width[11:0]``,              out    the latest captured set, stable between
``cfg_height[12:0]``,                    captures
``cfg_phase[1:0]``,
``cfg_t1[11:0]``, ``cfg_t2[11:0]``
``cfg_seq``                       out    sequence bit of that commit
``flush_pulse``                   out    one cycle: a FLUSH command arrived
``bist_start_pulse``              out    one cycle: a BIST start arrived
``st_err[5:0]``                   in     one-cycle framing error events: eol,
                                         long, sof, blank, width, flush
``st_frame_seq``                  in     commit sequence bit of the running frame
``st_pending``, ``st_flushing``   in     rows pending, flush running
``st_bist_busy``,                 in     BIST state and per-macro fail flags
``st_bist_done``,
``st_bist_fail[15:0]``
================================= ====== ==========================================

Fail bit order: raw store bank b macro 64 is bit 2b, macro 32 is bit 2b+1;
color-difference store bank b macro 128 is bit 8+2b, macro 64 is bit 9+2b.

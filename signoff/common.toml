# What every level of the block shares: its modes, macros, crossings and own
# checks. A level's configuration includes this file beside its locked limits
# and the file of its revision (rev3.toml), which gives the design
# description, the files and what the revision changes. It names, in [vars],
# the level (its build folder, build/LEVEL) and the folder of its mode
# constraints.
patience = 3

[[mode]]
name = "func"
sdc = ["$sdc_dir/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["$sdc_dir/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["$sdc_dir/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and scan_out is gated by test_mode"

# CLOCK CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
to = ["u_rst_sync.meta_q", "u_reg_rst_sync.meta_q"]
modes = ["func"]
reason = "both reset pins are asynchronous and each enters only the two-flop synchronizer of its own clock, after which every register resets synchronously"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
to = ["u_rst_sync.meta_q", "u_reg_rst_sync.meta_q"]
modes = ["mbist", "shift"]
reason = "the reset synchronizers have no test bypass, so the pins reach only their first stages in the test modes as well"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.cfg_req_q", "u_reg_block.flush_req_q", "u_reg_block.bist_req_q", "u_reg_block.status_ack_q"]
reason = "requests and the status acknowledge of the four-phase handshakes from reg_clk, each a single level held until the core answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.cfg_ack_q", "u_reg_block.flush_ack_q", "u_reg_block.bist_ack_q", "u_reg_block.status_req_q"]
reason = "acknowledges and the status request of the four-phase handshakes from clk, each a single level held until the register side answers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.hold_phase_q", "u_reg_block.hold_width_q", "u_reg_block.hold_height_q", "u_reg_block.hold_t1_q", "u_reg_block.hold_t2_q", "u_reg_block.hold_seq_q"]
to = ["u_reg_block.cfg_phase", "u_reg_block.cfg_width", "u_reg_block.cfg_height", "u_reg_block.cfg_t1", "u_reg_block.cfg_t2", "u_reg_block.cfg_seq"]
reason = "committed configuration held while the configuration request is up and captured by the core once on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.bist_seq_q"]
to = ["u_reg_block.start_seq_q"]
reason = "BIST start sequence bit held while the start request is up and captured by the core on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.status_hold_q"]
to = ["u_reg_block.status_word_q"]
reason = "status word loaded by the core only while its request is low and captured by the register side on the rising edge of the synchronized request"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reserved bits in every register of the map, which ignore writes"

# COVERAGE
[[coverage.exclude]]
module = "mbist_ctrl"
text = ["end else if (drain_q != 3'd0) begin"]
reason = "the controller's clock gate is closed whenever it is neither busy nor started nor in reset, so the idle arm below the drain count is never clocked"

[[coverage.exclude]]
module = "green_normalize"
text = ["if (quotient[29:12] != '0) begin"]
reason = "every candidate is clipped to 4095, and the reciprocal divide of 4095 times any weight sum from 1 to 65,535 by that sum gives at most 4095 (the largest sum is 8 x 7,943), so the clip never acts"

# OWN CHECKS
[[fault]]
name = "second_select"
build = "python3 scripts/faults/second_select.py build/$grade/flow/final.v build/$grade/flow/final.v"
command = "make check-mbist MBIST_DEF="
says = "functional leg of"
needs = ["build/$grade/flow/final.v"]

[[fault]]
name = "scan_out_gate_renamed"
build = "python3 scripts/faults/rename_scan_gate.py build/$grade/flow/final.v build/$grade/flow/final.v"
command = "make check-shift-constraints"
says = "scan output gates (scan_out_gate_*/B) found for"
needs = ["build/$grade/flow/final.v"]

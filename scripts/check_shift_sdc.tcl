# Reads a stitched netlist (NETLIST) with the grade's shift constraints
# (SDC_DIR/shift.sdc) in the open timer. The constraints stop with
# an error when the netlist has its chains but not one scan output gate for
# each scan output; this prints that error and exits 1.
set netlist $::env(NETLIST)
set sdc $::env(SDC_DIR)/shift.sdc
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_verilog $netlist
link_design demosaic
if {[catch {read_sdc $sdc} message]} {
  puts "check-shift-constraints: FAIL: $message"
  exit 1
}
set gates [llength [get_pins -quiet scan_out_gate_*/B]]
set outputs [llength [get_ports scan_out*]]
if {$gates != $outputs || $gates == 0} {
  puts "check-shift-constraints: FAIL: $gates scan output gates for $outputs scan outputs after reading $sdc"
  exit 1
}
puts "check-shift-constraints: pass: $sdc holds test_mode at $gates scan output gates of $netlist"

# Times in ps and loads in fF, the units of the ASAP7 libraries.
# The mode file of a speed grade, constraints/GRADE/MODE.sdc, sets sdc_grade
# and sdc_mode (func, mbist or shift) before sourcing this one.

# CLOCKS
# The grades differ only in the core clock of the functional and memory test
# modes. reg_clk and scan shift keep their periods in every grade.
set grade_clk_periods {demosaic 889 demosaic_1250 800}
if {![dict exists $grade_clk_periods $sdc_grade]} {
  error "speed grade '$sdc_grade' is not one of [dict keys $grade_clk_periods]"
}
if {$sdc_mode eq "shift"} {
  set clk_period 5000
  set reg_clk_period 5000
} else {
  set clk_period [dict get $grade_clk_periods $sdc_grade]
  set reg_clk_period 4000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have only a typical view, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE
if {$sdc_mode eq "shift"} {
  # Scan shift: test_mode is high, which opens the clock gates and passes
  # each chain's end through its scan output gate. The value is set only at
  # those gates. Held at the port, it would also reach the clock gates' SE
  # pins, where the timer then disables the gate's rising clock arc and
  # leaves every register behind the gate unclocked. Left free there, the
  # gates pass the clock on both edges, as an open gate does.
  # Before the chains are stitched (the netlist from synthesis), no scan
  # input has a load and no gate exists yet. Once they are, every scan output
  # must have its gate, or a chain end would go untimed in shift.
  set scan_out_gates [get_pins -quiet scan_out_gate_*/B]
  set scan_outputs [get_ports -quiet scan_out*]
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]] > 0} {
    if {[llength $scan_out_gates] != [llength $scan_outputs]} {
      error "shift constraints: [llength $scan_out_gates] scan output gates (scan_out_gate_*/B) found for [llength $scan_outputs] scan outputs on a netlist with its chains"
    }
  }
  if {[llength $scan_out_gates]} {
    set_case_analysis 1 $scan_out_gates
  }
} else {
  # Functional and BIST capture: no scan path is ever selected.
  set_case_analysis 0 [get_ports test_mode]
  # Scan enable is held low outside shift.
  set_case_analysis 0 [get_ports scan_en]

  # Each collar holds its select in a local flop (mode_q, high in BIST), and
  # that flop alone feeds the 2:1 muxes at the macro inputs. A flop that maps to
  # an inverting cell gets the complement on its QN pin.
  set bist_select [expr {$sdc_mode eq "mbist"}]
  foreach pin [get_pins -of_objects [get_cells -hierarchical *mode_q*] -filter "direction == output"] {
    set_case_analysis [expr {[string match *QN [get_full_name $pin]] ? !$bist_select : $bist_select}] $pin
  }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [get_ports rgb_*]
set_load 10 [get_ports {reg_ack reg_rdata*}]
set_load 10 [get_ports {scan_out* mbist_done mbist_fail}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# Pixel input (west) and RGB output (east)
set_input_delay {*}$core_outside -max 355 [get_ports pix_*]
set_input_delay {*}$core_outside -min 0 [get_ports pix_*]
set_output_delay {*}$core_outside -max 355 [get_ports rgb_*]
set_output_delay {*}$core_outside -min 0 [get_ports rgb_*]

# Register port (north)
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 2000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 2000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Test pins (south). The last scan chain holds the reg_clk flops, so its pins
# are timed on reg_clk. Scan enable and test mode reach both clock domains.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 2500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$reg_outside -max 2500 [get_ports {scan_in[11]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[11]}]
set_input_delay {*}$core_outside -max 2500 $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls
set_input_delay {*}$reg_outside -max 2500 -add_delay $test_controls
set_input_delay {*}$reg_outside -min 0 -add_delay $test_controls
set_output_delay {*}$core_outside -max 2500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$reg_outside -max 2500 [get_ports {scan_out[11]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[11]}]
set_output_delay {*}$reg_outside -max 2500 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$reg_outside -min 0 [get_ports {mbist_done mbist_fail}]

# Scan inputs reach only the SI pins of the first flop of each chain, which
# scan_en deselects outside shift. The 2.5 ns budget is judged in shift, and
# hold stays timed here. The netlist from synthesis has no chains yet, and
# there the exception would match nothing.
if {$sdc_mode ne "shift" && [llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]] > 0} {
  set_false_path -setup -from [get_ports scan_in*]
}

# CLOCK CROSSINGS
# Every path between clk and reg_clk registers ends on a two-flop synchronizer
# or on a held word that such a synchronizer qualifies. The word is read two
# destination cycles after its request at the earliest, so one core period on
# the data path leaves the rest for skew between the two trees and for
# settling. Ports are left out because their budgets are set above.
set core_registers [all_registers -clock clk]
set reg_registers [all_registers -clock reg_clk]
set_max_delay $clk_period -ignore_clock_latency -from $core_registers -to $reg_registers
set_max_delay $clk_period -ignore_clock_latency -from $reg_registers -to $core_registers
# Hold across the crossings is meaningless between asynchronous clocks.
set_false_path -hold -from $core_registers -to $reg_registers
set_false_path -hold -from $reg_registers -to $core_registers

# ASYNCHRONOUS RESETS
# Each reset pin is referred to the clock of its synchronizer so that the
# first stage is not left unconstrained. reg_rst_n is a register port pin and
# keeps that port's window (0 to 2.0 ns).
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$reg_outside -max 2000 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]
# Both pins go straight into two-flop synchronizers and are asynchronous to
# every clock, so the path to the first stage only needs a bound that keeps
# the wire short, and no hold check applies.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

set view_dir $::env(READBACK_FROM)
set mode $::env(MODE)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set sdc_file $view_dir/demosaic_$mode.sdc
set faults {}

# CELL LIBRARIES
# The kit's own libraries warn about their tables, so only what follows them
# is judged.
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}

# STAND-ALONE CONSTRAINTS
# The hand-off SDC must not reach back into the project or a tool's folder.
set in [open $sdc_file]
set sdc_text [read $in]
close $in
set outside {}
foreach pattern {{^\s*source\M} {at_mean_arrival} {mean_clock_arrival} {/opt/}} {
  lappend outside {*}[regexp -all -inline -line ".*$pattern.*" $sdc_text]
}
foreach line [lsort -unique $outside] {
  lappend faults "stand-alone SDC: $line"
}

# NETLIST, PARASITICS AND CONSTRAINTS
# The timer only warns about a name that matches nothing, so every message
# printed while these are read counts as a fault.
set read_log [file rootname $report_file]_read.log
log_begin $read_log
read_verilog $view_dir/demosaic.v
link_design demosaic
read_spef $view_dir/demosaic_$corner.spef
read_sdc $sdc_file
log_end
set in [open $read_log]
foreach line [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} [read $in]] {
  lappend faults "read: $line"
}
close $in

if {![check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]} {
  lappend faults "check_setup: clocks or loops left unchecked"
}

# UNCONSTRAINED ENDPOINTS
# A large group is one fault line with its count and the first names.
proc add_faults {what names} {
  global faults
  if {![llength $names]} {
    return
  }
  set listed [lrange $names 0 19]
  set text "[llength $names] $what: [join $listed]"
  if {[llength $names] > [llength $listed]} {
    append text " and [expr {[llength $names] - [llength $listed]}] more"
  }
  lappend faults $text
}

with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained [dict create]
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict set unconstrained $name 1
  }
}
add_faults "endpoints are not constrained" [dict keys $unconstrained]

# REGISTERS
# A register is clocked when the edge it acts on arrives at its clock pin
# and each of its data pins is a constrained endpoint. Behind a clock gate
# whose test enable is held at 1 only the falling edge arrives, yet the
# clocks property of the pins, check_setup -no_clock and all_registers
# -rise_clock still see the clock there. So the arrival is read per edge.
set active_edges [dict create]
set registers [all_registers -edge_triggered]
set unclocked {}
set no_edge 0
set open_inputs 0
foreach register $registers {
  # launching edges of the cell
  set cell [get_property $register ref_name]
  if {![dict exists $active_edges $cell]} {
    set edges {}
    foreach arc_set [[get_lib_cells -of_objects $register] timing_arc_sets] {
      if {[$arc_set role] eq "Reg Clk to Q"} {
        foreach arc [$arc_set timing_arcs] {
          lappend edges [$arc from_edge_name]
        }
      }
    }
    dict set active_edges $cell [lsort -unique $edges]
  }

  set edge_arrives 0
  foreach pin [get_pins -of_objects $register -filter "is_register_clock"] {
    if {![llength [get_property $pin clocks]]} {
      continue
    }
    foreach vertex [$pin vertices] {
      foreach edge [dict get $active_edges $cell] {
        if {[sta::vertex_worst_arrival_path_rf $vertex $edge max] ne "NULL"} {
          set edge_arrives 1
        }
      }
    }
  }
  set constrained 1
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {![get_property $pin is_register_clock] && [dict exists $unconstrained [get_full_name $pin]]} {
      set constrained 0
    }
  }

  incr no_edge [expr {!$edge_arrives}]
  incr open_inputs [expr {!$constrained}]
  if {!($edge_arrives && $constrained)} {
    lappend unclocked [get_full_name $register]
  }
}
add_faults "registers are not clocked ($no_edge without their clock edge, $open_inputs with an unconstrained data pin)" $unclocked

# PORTS
# A port is a clock source, unconnected inside the block, held constant in
# this mode, or on a timed path.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc slack_text {value} {
  if {$value eq "INF" || abs($value) > 1e9} {
    return -
  }
  return [format %.1f $value]
}

# The slack property of a port is not reliable where no path passes (it
# gave -2050 ps at an unloaded input), so the worst path is searched for.
proc port_slack {port side} {
  set from_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $from_to $port -path_delay $side]
  if {![llength $ends]} {
    return -
  }
  return [slack_text [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

set rows {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  set pin [sta::get_port_pin $port]
  set value [sta::pin_sim_logic_value $pin]
  if {$direction eq "in"} {
    set loads [get_fanout -from $port -pin_levels 1 -trace_arcs all]
  } else {
    set loads [get_fanin -to $port -pin_levels 1 -trace_arcs all]
  }
  if {$name in $clock_ports} {
    lappend rows [list $name $direction clock - -]
  } elseif {[llength $loads] < 2} {
    lappend rows [list $name $direction unconnected - -]
  } elseif {$value in {0 1}} {
    lappend rows [list $name $direction constant_$value - -]
  } else {
    set setup [port_slack $port max]
    set hold [port_slack $port min]
    if {$setup eq "-" && $hold eq "-"} {
      lappend faults "port $name is not constrained"
      lappend rows [list $name $direction unconstrained - -]
    } else {
      lappend rows [list $name $direction timed $setup $hold]
    }
  }
}

# REPORT
set out [open $report_file w]
puts $out "view $mode $corner"
puts $out "worst setup [slack_text [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $out "worst hold [slack_text [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
foreach row $rows {
  puts $out "port [join $row]"
}
puts $out "registers [llength $registers] clocked [expr {[llength $registers] - [llength $unclocked]}]"
foreach fault $faults {
  puts $out "fault $fault"
}
close $out

if {[llength $faults]} {
  puts [join $faults \n]
  puts "readback netlist $mode $corner: [llength $faults] faults"
  exit 1
}
puts "readback netlist $mode $corner: [llength $rows] ports, no faults"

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
# The open timer passes no edge through a clock gate whose test enable is
# held at 1, so in shift the registers behind such a gate launch nothing
# here, although sign-off times them. An endpoint fed only by such registers
# is listed. Any other unconstrained endpoint is a fault.
proc held_open_gate {clock_pin} {
  set pin $clock_pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set enable [get_pins -quiet [get_full_name $cell]/SE]
      if {$enable ne "" && [sta::pin_sim_logic_value $enable] eq "1"} {
        return [get_full_name $cell]
      }
      return ""
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin $inputs
  }
  return ""
}

with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set untimed [dict create]
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set gates {}
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {$endpoint eq ""} {
    lappend faults "endpoint $name is not in the netlist"
    continue
  }
  foreach start [get_fanin -to $endpoint -startpoints_only] {
    if {![get_property $start is_register_clock]} {
      set gates {}
      break
    }
    set gate [held_open_gate $start]
    if {$gate eq ""} {
      set gates {}
      break
    }
    lappend gates $gate
  }
  if {[llength $gates]} {
    foreach gate [lsort -unique $gates] {
      dict incr untimed $gate
    }
  } else {
    lappend faults "endpoint $name is not constrained"
  }
}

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

# A scan port whose flops all lie behind a clock gate held open by its test
# enable has no path here either. Its gates are returned, or nothing.
proc port_behind_open_gates {port} {
  if {[get_property $port direction] eq "input"} {
    set clock_pins {}
    foreach end [get_fanout -from $port -endpoints_only] {
      set cell [get_cells -quiet -of_objects $end]
      if {$cell eq ""} {
        return {}
      }
      lappend clock_pins {*}[get_pins -of_objects $cell -filter "is_register_clock"]
    }
  } else {
    set clock_pins [get_fanin -to $port -startpoints_only]
  }
  set gates {}
  foreach pin $clock_pins {
    if {![get_property $pin is_register_clock]} {
      return {}
    }
    set gate [held_open_gate $pin]
    if {$gate eq ""} {
      return {}
    }
    lappend gates $gate
  }
  return [lsort -unique $gates]
}

set untimed_ports [dict create]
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
      set gates [port_behind_open_gates $port]
      if {[llength $gates]} {
        lappend rows [list $name $direction behind_held_gate - -]
        foreach gate $gates {
          dict incr untimed_ports $gate
        }
      } else {
        lappend faults "port $name is not constrained"
        lappend rows [list $name $direction unconstrained - -]
      }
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
dict for {gate count} $untimed {
  puts $out "untimed $count endpoints behind $gate, held open by its test enable"
}
dict for {gate count} $untimed_ports {
  puts $out "untimed $count ports behind $gate, held open by its test enable"
}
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

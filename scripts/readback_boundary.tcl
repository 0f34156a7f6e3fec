set view_dir $::env(READBACK_FROM)
set side $::env(SIDE)
set mode $::env(MODE)
set corner $::env(CORNER)
set work_dir $::env(WORK)
set report_file $::env(REPORT)
set faults {}

# CELL LIBRARIES
# The kit's own libraries warn about their tables, so only what follows them
# is judged.
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}

proc checked {log_file script} {
  global faults
  log_begin $log_file
  uplevel 1 $script
  log_end
  set in [open $log_file]
  foreach line [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} [read $in]] {
    lappend faults "[file tail $log_file]: $line"
  }
  close $in
}

# DESIGN
# The netlist side also takes the block's own internal constraints (case
# values on pins, exceptions), which the view holds inside its arcs.
set prefix [file rootname $report_file]
if {$side eq "netlist"} {
  checked ${prefix}_read.log {
    read_verilog $view_dir/demosaic.v
    link_design demosaic
    read_spef $view_dir/demosaic_$corner.spef
  }
} elseif {$side eq "view"} {
  checked ${prefix}_read.log {
    read_liberty $view_dir/demosaic_${mode}_$corner.lib
    read_verilog $work_dir/shell.v
    link_design demosaic_shell
  }
} else {
  error "SIDE is '$side', not netlist or view"
}

checked ${prefix}_boundary.log {
  source $work_dir/boundary_own.sdc
  if {$side eq "netlist"} {
    source $work_dir/internal.sdc
  }
}

set ports {}
set in [open $work_dir/ports.txt]
foreach line [split [read $in] \n] {
  if {[llength $line] >= 3} {
    lappend ports [lrange $line 0 1]
  }
}
close $in

# FIGURES
# Every figure counts from the edge at the clock port and from the port
# delay, before the driving cell, so both sides carry the same driver. For
# an input, setup is the data delay less the capture clock delay plus the
# check, and hold the clock delay less the data delay plus the check, as a
# Liberty check arc holds them. For an output the figure is the arrival
# less the launching edge.
proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc port_arrival {port rf min_max} {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  return [$path arrival]
}

proc input_figures {port point} {
  global faults
  set rows {}
  foreach rf {rise fall} {
    set start [port_arrival $port $rf max]
    set early [port_arrival $port $rf min]
    foreach min_max {max min} {
      set figure [expr {$min_max eq "max" ? "setup" : "hold"}]
      set worst [dict create]
      foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $min_max -group_path_count 16 -endpoint_path_count 1] {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} {
          continue
        }
        set arrival [expr {[$end data_arrival_time] - ($min_max eq "max" ? $start : $early)}]
        set clock_delay [$end target_clk_delay]
        set margin [$end margin]
        set value [expr {$min_max eq "max" ? $arrival - $clock_delay + $margin : $clock_delay - $arrival + $margin}]
        set key "[get_full_name [$edge clock]] [expr {[$edge transition] eq "^" ? "rise" : "fall"}]"
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
      dict for {key value} $worst {
        lappend rows "figure $point $port $figure $key $rf [ps $value]"
      }
    }
  }
  return $rows
}

proc output_figures {port point} {
  global faults
  set rows {}
  foreach rf {rise fall} {
    foreach min_max {max min} {
      set figure [expr {$min_max eq "max" ? "out_max" : "out_min"}]
      set worst [dict create]
      foreach end [find_timing_paths -${rf}_to [get_ports $port] -path_delay $min_max -group_path_count 4 -endpoint_path_count 1] {
        set tag [[$end path] tag]
        if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } $tag -> clock edge]} {
          lappend faults "$point $port: launching clock not found in path tag '$tag'"
          continue
        }
        set edge [expr {$edge eq "^" ? "rise" : "fall"}]
        set source [lindex [get_property [get_clocks $clock] sources] 0]
        set launch [port_arrival [get_full_name $source] $edge $min_max]
        if {$launch eq ""} {
          lappend faults "$point $port: no arrival of clock $clock at its port"
          continue
        }
        set value [expr {[$end data_arrival_time] - $launch}]
        set key "$clock $edge"
        if {![dict exists $worst $key] || ($min_max eq "max" ? $value > [dict get $worst $key] : $value < [dict get $worst $key])} {
          dict set worst $key $value
        }
      }
      dict for {key value} $worst {
        lappend rows "figure $point $port $figure $key $rf [ps $value]"
      }
    }
  }
  return $rows
}

# The slew that the driving cell gives at each input, so that both sides
# are seen to take their arcs at the same slew.
proc input_slews {point} {
  set rows {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set name [get_full_name $port]
    lappend rows "slew $point $name [format %.2f [get_property $port slew_max_rise]] [format %.2f [get_property $port slew_max_fall]]"
  }
  return $rows
}

proc point_rows {point} {
  global ports
  set rows [input_slews $point]
  foreach entry $ports {
    lassign $entry port direction
    if {$direction eq "in"} {
      lappend rows {*}[input_figures $port $point]
    } else {
      lappend rows {*}[output_figures $port $point]
    }
  }
  return $rows
}

set rows [point_rows own]

# The timer keeps the reduced port nets of the SPEF when set_load changes,
# until the SPEF is read again after a timing update. So the netlist side
# reads it again, and the first output must then arrive later, or the weak
# loads did not reach the netlist.
proc first_output_arrival {} {
  global ports
  foreach entry $ports {
    lassign $entry port direction
    if {$direction eq "out"} {
      set end [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
      return [list $port [expr {$end eq "" ? 0 : [$end data_arrival_time]}]]
    }
  }
  return {}
}

checked ${prefix}_weak.log {
  source $work_dir/boundary_weak.sdc
  if {$side eq "netlist"} {
    lassign [first_output_arrival] port stale
    read_spef $view_dir/demosaic_$corner.spef
    lassign [first_output_arrival] port fresh
    if {$port eq "" || $fresh <= $stale} {
      lappend faults "weak loads not seen at '$port' after the SPEF was read again"
    }
  }
}
lappend rows {*}[point_rows weak]

# REPORT
set out [open $report_file w]
puts $out "side $side $mode $corner"
puts $out [join $rows \n]
foreach fault $faults {
  puts $out "fault $fault"
}
close $out

if {[llength $faults]} {
  puts [join $faults \n]
  puts "readback boundary $side $mode $corner: [llength $faults] faults"
  exit 1
}
puts "readback boundary $side $mode $corner: [llength $rows] lines"

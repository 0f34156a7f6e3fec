package require json

set view_dir $::env(READBACK_FROM)
set mode $::env(MODE)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set work_dir [file rootname $report_file]
file mkdir $work_dir
set faults {}

# CELL LIBRARIES
# Only the drivers named by the SDC are taken from them. The first one sets
# the corner's conditions, which the view must carry too.
set cell_libs $::env(LIBERTY_FILES)
foreach lib $cell_libs {
  read_liberty $lib
}

proc library_conditions {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set conditions {}
  foreach key {nom_temperature nom_voltage} {
    if {![regexp "\\m$key\\s*:\\s*(\[-0-9.\]+)" $text -> value]} {
      error "$file gives no $key"
    }
    lappend conditions [expr {double($value)}]
  }
  return $conditions
}

set view $view_dir/demosaic_${mode}_$corner.lib
set expected [library_conditions [lindex $cell_libs 0]]
set written [library_conditions $view]
if {$written ne $expected} {
  lappend faults "view conditions (temperature, voltage) $written, the corner's libraries $expected"
}

# PORTS OF THE NETLIST
set in [open $view_dir/demosaic.v]
set netlist [read $in]
close $in
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $netlist]
unset netlist
set ports {}
set shell_ports {}
set shell_lines {}
set connections {}
foreach {line direction msb lsb name} $declarations {
  lappend shell_ports $name
  lappend connections ".$name\($name\)"
  if {$msb eq ""} {
    lappend shell_lines "  $direction $name;"
    dict set ports $name $direction
  } else {
    lappend shell_lines "  $direction \[$msb:$lsb\] $name;"
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}

# SHELL
# One instance of the view, with every port of the netlist wired to a port
# of the same name.
set shell_file $work_dir/shell.v
set out [open $shell_file w]
puts $out "module demosaic_shell ([join $shell_ports {, }]);"
puts $out [join $shell_lines \n]
puts $out "  demosaic u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out

set read_log $work_dir/read.log
log_begin $read_log
read_liberty $view
read_verilog $shell_file
link_design demosaic_shell
log_end
set in [open $read_log]
foreach line [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} [read $in]] {
  lappend faults "read: $line"
}
close $in

set view_pins [dict create]
foreach pin [get_pins u_block/*] {
  set name [get_property $pin lib_pin_name]
  dict set view_pins $name [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
}
dict for {name direction} $ports {
  if {![dict exists $view_pins $name]} {
    lappend faults "port $name of the netlist has no pin in the view"
  } elseif {[dict get $view_pins $name] ne $direction} {
    lappend faults "port $name is an $direction in the netlist, an [dict get $view_pins $name] in the view"
  }
}
dict for {name direction} $view_pins {
  if {![dict exists $ports $name]} {
    lappend faults "pin $name of the view is no port of the netlist"
  }
}

# CLOCKS, DRIVERS AND LOADS OF THE MODE
# Clocks, drivers, loads and constant ports are taken from the block's own
# SDC. Every port delay is set to 0 on the clocks that the SDC names for it,
# so that the paths give the view's own checks and delays. The clocks are
# asynchronous, so no path between them is timed.
# The clocks are propagated, as at the chip. With ideal clocks the timer
# takes the view's clock tree out of its arcs, which moves every figure by
# the block's insertion delay. The clock ports get no driver, so that the
# figures count from an ideal edge at the pin.
set in [open $view_dir/demosaic_$mode.sdc]
set sdc_text [read $in]
close $in
set port_clocks [dict create]
set clock_ports {}
log_begin $work_dir/constraints.log
foreach line [split $sdc_text \n] {
  if {[regexp {^create_clock\s.*\[get_ports \{([^\}]+)\}\]\s*$} $line -> port]} {
    lappend clock_ports $port
    eval $line
  } elseif {[regexp {^set_driving_cell\s.*\[get_ports \{([^\}]+)\}\]\s*$} $line -> port]} {
    if {$port ni $clock_ports} {
      eval $line
    }
  } elseif {[regexp {^set_load\s} $line]} {
    eval $line
  } elseif {[regexp {^set_case_analysis\s.*\[get_ports } $line]} {
    eval $line
  } elseif {[regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} $line -> side clock port]} {
    dict set port_clocks $port $clock $side
  }
}
set clock_names [lmap clock [all_clocks] {get_full_name $clock}]
set_propagated_clock [all_clocks]
if {[llength $clock_names] > 1} {
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clock_names {list -group $clock}]]
}
dict for {port clocks} $port_clocks {
  dict for {clock side} $clocks {
    set_${side}_delay 0 -clock $clock -add_delay [get_ports $port]
  }
}
log_end
set in [open $work_dir/constraints.log]
foreach line [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} [read $in]] {
  lappend faults "constraints: $line"
}
close $in

# PORT TIMING
# The JSON report is in seconds. For an input the check's margin is the
# setup or hold time at the pin; for an output the arrival is the clock to
# output delay.
proc port_paths {side port} {
  set from_to [expr {$side eq "in" ? "-from" : "-to"}]
  with_output_to_variable text [list report_checks $from_to [get_ports $port] -path_delay min_max -group_path_count 4 -format json]
  if {[string first "\{" $text] < 0} {
    return {}
  }
  return [dict get [json::json2dict $text] checks]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set rows {}
dict for {port clocks} $port_clocks {
  set direction [dict get $ports $port]
  foreach path [port_paths [expr {$direction eq "input" ? "in" : "out"}] $port] {
    set type [dict get $path path_type]
    if {$direction eq "input"} {
      set clock [dict get $path target_clock]
      set figure [expr {$type eq "max" ? "setup" : "hold"}]
      lappend rows [list $port in $clock $figure [ps [dict get $path margin]]]
    } else {
      set clock [dict get $path source_clock]
      set figure [expr {$type eq "max" ? "out_max" : "out_min"}]
      lappend rows [list $port out $clock $figure [ps [dict get $path data_arrival_time]]]
    }
  }
}

# REPORT
set out [open $report_file w]
puts $out "view $mode $corner"
puts $out "conditions [join $written]"
foreach row $rows {
  puts $out "arc [join $row]"
}
foreach fault $faults {
  puts $out "fault $fault"
}
close $out

if {[llength $faults]} {
  puts [join $faults \n]
  puts "readback view $mode $corner: [llength $faults] faults"
  exit 1
}
puts "readback view $mode $corner: [llength $rows] port arcs, no faults"

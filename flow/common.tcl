# The level's settings (FLOW_SETTINGS), the base's by default.
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]

# SPEED GRADE
# The grade (GRADE, a name of signoff/GRADE.toml) selects the mode
# constraints in SDC_DIR, which alone tell the grades apart.
foreach name {GRADE SDC_DIR} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set grade $::env(GRADE)
set sdc_dir $::env(SDC_DIR)
if {![file isdirectory $sdc_dir]} {
  error "speed grade $grade has no constraints folder $sdc_dir"
}
set flow_dir $build_dir/flow
file mkdir $flow_dir

# LIBRARIES
# The LVT sequential view is read first because it sets the time unit (ps).
# The macros' views are in ns and come last.
set lib_dir $PLATFORM_DIR/lib/NLDM
set lib_files {}
foreach vt {LVT SLVT} {
  lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    lappend lib_files $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
foreach macro $MACRO_MASTERS {
  lappend lib_files $lib_dir/$macro.lib
}

set lef_files [list $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef]
foreach vt $VT_FLAVORS {
  lappend lef_files $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $MACRO_MASTERS {
  lappend lef_files $PLATFORM_DIR/lef/$macro.lef
}

proc read_libraries {} {
  global lef_files lib_files
  foreach lef $lef_files {
    read_lef $lef
  }
  foreach lib $lib_files {
    read_liberty $lib
  }
}

proc set_wire_values {} {
  global PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER
  source $PLATFORM_DIR/setRC.tcl
  # The platform leaves the mesh layers without resistance, which stops
  # grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
}

# CONSTRAINTS
# Every message printed while the SDC is read counts as a fault, because the
# timer only warns about a name that matches nothing.
proc read_mode_sdc {mode} {
  global flow_dir sdc_dir
  set log_file $flow_dir/sdc_$mode.log
  log_begin $log_file
  read_sdc $sdc_dir/$mode.sdc
  log_end
  set log [open $log_file]
  set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} [read $log]]
  close $log
  if {[llength $faults]} {
    puts [join $faults \n]
    error "$sdc_dir/$mode.sdc: [llength $faults] messages while reading"
  }
}

proc check_constraints {mode} {
  global sdc_dir
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "$sdc_dir/$mode.sdc leaves endpoints, clocks or loops unchecked"
  }
}

# MACROS
proc design_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [design_macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name is placed [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
}

# SUPPLIES
proc check_supplies {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "supply $net: $message"
    }
  }
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are not connected"
  }
}

# PIN SLOTS
# A slot is a multiple of the M4 and M6 track pitches, so that the west and
# east pins alternate between M4 and M6 in a fixed pattern, and at least one
# row high, so that each port register can take its own row. In database
# units, as are the positions below.
proc pin_slot {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m4_step [[$tech findLayer M4] getPitch]
  set m6_step [[$tech findLayer M6] getPitch]
  set common_step $m4_step
  while {$common_step % $m6_step} {
    incr common_step $m4_step
  }
  set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
  return [expr {int(ceil(double($row_step) / $common_step)) * $common_step}]
}

proc track_near {layer axis position} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  return [expr {$first + round(double($position - $first) / $step) * $step}]
}

# STAGES
proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
}

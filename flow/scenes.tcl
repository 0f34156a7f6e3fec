source flow/common.tcl

set MODES {func mbist shift}
set CORNERS {slow fast}
set CORNER_TAG(slow) SS
set CORNER_TAG(fast) FF

# LIBRARIES BY CORNER
# Both corners are read into one session and bound to scenes below. The
# macros have a single typical view, which serves both corners.
proc read_scene_libraries {} {
  global lef_files lib_dir MACRO_MASTERS CORNERS CORNER_TAG scene_libs
  foreach lef $lef_files {
    read_lef $lef
  }
  foreach corner $CORNERS {
    set tag $CORNER_TAG($corner)
    set scene_libs($corner) {}
    foreach vt {LVT SLVT} {
      lappend scene_libs($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
      foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
        lappend scene_libs($corner) $lib_dir/asap7sc7p5t_[format $group $vt $tag].lib.gz
      }
    }
    foreach lib $scene_libs($corner) {
      read_liberty $lib
    }
  }
  foreach macro $MACRO_MASTERS {
    read_liberty $lib_dir/$macro.lib
    foreach corner $CORNERS {
      lappend scene_libs($corner) $lib_dir/$macro.lib
    }
  }
}

# CONSTRAINTS BY MODE
# One scene for each mode and corner, named MODE_CORNER. Reading again after
# the tree replaces the ideal clocks and refers the port delays to the tree.
proc read_scene_constraints {} {
  global MODES CORNERS scene_libs flow_dir sdc_dir
  set first_read [expr {[llength [sta::scenes]] <= 1}]
  foreach mode $MODES {
    set log_file $flow_dir/sdc_scene_$mode.log
    log_begin $log_file
    read_sdc -mode $mode $sdc_dir/$mode.sdc
    log_end
    set log [open $log_file]
    set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} [read $log]]
    close $log
    # A mode read before its scene exists is reported as untimed, and a mode
    # with two scenes is noted on every command. Read again after the tree,
    # the scan_en and test_mode delays on clk first oust the reg_clk ones,
    # which the -add_delay lines that follow restore.
    foreach known {STA-3373 STA-1556 STA-9738} {
      set faults [lsearch -all -inline -not $faults *$known*]
    }
    if {[llength $faults]} {
      puts [join $faults \n]
      error "$sdc_dir/$mode.sdc: [llength $faults] messages while reading"
    }
  }
  if {$first_read} {
    foreach mode $MODES {
      foreach corner $CORNERS {
        define_scene ${mode}_$corner -mode $mode -liberty $scene_libs($corner)
      }
    }
  }
  set_mode func
}

# REPORTS
proc scene_names {} {
  global MODES CORNERS
  set names {}
  foreach mode $MODES {
    foreach corner $CORNERS {
      lappend names ${mode}_$corner
    }
  }
  return $names
}

# Worst slack over the path groups of one scene, in ps.
proc scene_slack {scene side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format slack_only]
  set slacks [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)$} $text]
  set values [lmap {line slack} $slacks {set slack}]
  if {![llength $values]} {
    return -
  }
  return [tcl::mathfunc::min {*}$values]
}

proc report_scene_slack {file stage} {
  set out [open $file a]
  puts $out [format "%-8s %-12s %10s %10s" stage scene setup hold]
  foreach scene [scene_names] {
    puts $out [format "%-8s %-12s %10s %10s" $stage $scene [scene_slack $scene max] [scene_slack $scene min]]
  }
  with_output_to_variable setup_tns {report_tns -max -digits 1}
  with_output_to_variable hold_tns {report_tns -min -digits 1}
  puts $out "$stage [string trim $setup_tns]"
  puts $out "$stage [string trim $hold_tns]"
  close $out
}

source flow/scenes.tcl

# One corner a session, named by HANDOFF_CORNER (slow or fast). With both
# corners loaded, the fast timing view would get the slow clock-to-output.
# The views that do not depend on the corner are written in the slow session.
set corner $::env(HANDOFF_CORNER)
if {$corner ni $CORNERS} {
  error "HANDOFF_CORNER is '$corner', not one of $CORNERS"
}
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
set common_views [expr {$corner eq [lindex $CORNERS 0]}]

# LIBRARIES OF THE CORNER
# The sequential LVT view comes first because it sets the time unit (ps).
# The macros have only a typical view, which serves both corners.
foreach lef $lef_files {
  read_lef $lef
}
set tag $CORNER_TAG($corner)
set corner_libs {}
foreach vt {LVT SLVT} {
  lappend corner_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
    lappend corner_libs $lib_dir/asap7sc7p5t_[format $group $vt $tag].lib.gz
  }
}
foreach macro $MACRO_MASTERS {
  lappend corner_libs $lib_dir/$macro.lib
}
foreach lib $corner_libs {
  read_liberty $lib
}

read_db $flow_dir/final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set_wire_values

# CONSTRAINTS
# Each mode is read under its own name. The timing views come from further
# modes (func_model, shift_model) read from copies without set_driving_cell,
# because the timing model would otherwise add that cell's delay at the clock
# port into every arc. The mbist mode differs from func only inside the block.
set work_dir $handoff_dir/work/$corner
file mkdir $work_dir

proc read_checked_sdc {mode file} {
  global work_dir
  set log_file $work_dir/sdc_$mode.log
  log_begin $log_file
  read_sdc -mode $mode $file
  log_end
  set log [open $log_file]
  set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} [read $log]]
  close $log
  # A mode read before its scene exists is reported as untimed.
  set faults [lsearch -all -inline -not $faults *STA-3373*]
  if {[llength $faults]} {
    puts [join $faults \n]
    error "$file: [llength $faults] messages while reading"
  }
}

proc copy_without_driving_cells {source target {replace {}}} {
  set in [open $source]
  set text [read $in]
  close $in
  regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
  set text [string map $replace $text]
  set out [open $target w]
  puts -nonewline $out $text
  close $out
}

if {$common_views} {
  foreach mode $MODES {
    read_checked_sdc $mode constraints/$mode.sdc
  }
}
set model_modes {func shift}
copy_without_driving_cells constraints/demosaic.sdc $work_dir/demosaic.sdc
foreach mode $model_modes {
  copy_without_driving_cells constraints/$mode.sdc $work_dir/$mode.sdc [list constraints/demosaic.sdc $work_dir/demosaic.sdc]
  read_checked_sdc ${mode}_model $work_dir/$mode.sdc
}

# PARASITICS
# The platform's rules hold a single process model, so both corners carry
# the same wires and differ in their cells only.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $handoff_dir/demosaic_$corner.spef
read_spef -name $corner $handoff_dir/demosaic_$corner.spef

# TIMING VIEWS
set slack [open $work_dir/timing.txt w]
foreach mode $model_modes {
  set scene ${mode}_$corner
  define_scene $scene -mode ${mode}_model -liberty $corner_libs -spef $corner
  write_timing_model -scene $scene -library_name demosaic_$scene $handoff_dir/demosaic_$scene.lib
  puts $slack "$scene setup [scene_slack $scene max] hold [scene_slack $scene min]"
}
close $slack

if {!$common_views} {
  exit
}

# CONSTRAINTS BY MODE
foreach mode $MODES {
  write_sdc -mode $mode -digits 3 $handoff_dir/demosaic_$mode.sdc
}

# ABSTRACT
# Every routed layer is blocked over the die, so the chip router reaches the
# block at its pins alone.
write_abstract_lef -bloat_occupied_layers $handoff_dir/demosaic.lef

# NETLISTS
# Cells with supply pins alone (taps and fillers) have no timing view, so the
# netlist for timing and simulation leaves them out. The netlist for LVS keeps
# them, with the supply connections.
set physical_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals && [$master getName] ni $physical_cells} {
    lappend physical_cells [$master getName]
  }
}
write_verilog -remove_cells $physical_cells $handoff_dir/demosaic.v
write_verilog -include_pwr_gnd $handoff_dir/demosaic_pg.v

# SCAN CHAIN MAP
# Each chain is followed from its scan_in port through the SI pins, across
# any buffers and inverters that hold repair put on the scan nets, to the gate
# that drives its scan_out port. Every scan flop passes QN on, so a chain
# inverts once for each flop.
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  error "no clock port found for [$inst getName]"
}

set kind_of_master {}
proc cell_kind {master} {
  global kind_of_master
  if {![dict exists $kind_of_master $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set kind other
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set kind inverter
    }
    dict set kind_of_master $master $kind
  }
  return [dict get $kind_of_master $master]
}

# Returns {next_flop inversions scan_out_port} for the scan path that leaves
# a net. Each entry of the front is a net and the inversions on the way to it.
proc next_on_chain {net} {
  set front [list [list $net 0]]
  while {[llength $front]} {
    set ahead {}
    foreach entry $front {
      lassign $entry net inversions
      foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          return [list NULL $inversions [$port getName]]
        }
      }
      foreach iterm [net_sinks $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list $inst $inversions ""]
        }
        set out [output_of $inst]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          continue
        }
        set kind [cell_kind $master]
        if {$kind eq "buffer" || [string match scan_out_gate_* [$inst getName]]} {
          lappend ahead [list [$out getNet] $inversions]
        } elseif {$kind eq "inverter"} {
          lappend ahead [list [$out getNet] [expr {$inversions + 1}]]
        }
      }
    }
    set front $ahead
  }
  error "scan path from [$net getName] ends nowhere"
}

# Names are written as the netlist spells them, without the database's
# escapes before brackets.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set map [open $handoff_dir/scan_chains.txt w]
puts $map [format "%-5s %-12s %-13s %-8s %5s %-7s %s" chain in out clock flops inverts "first flop, last flop"]
for {set index 0} {$index < $SCAN_CHAINS} {incr index} {
  set in_port "scan_in\[$index\]"
  lassign [next_on_chain [[$block findBTerm $in_port] getNet]] flop inversions out_port
  set first $flop
  set flops 0
  while {$flop ne "NULL"} {
    set last $flop
    incr flops
    incr inversions
    lassign [next_on_chain [[$flop findITerm QN] getNet]] flop extra out_port
    incr inversions $extra
  }
  if {!$flops || $out_port ne "scan_out\[$index\]"} {
    error "chain $index from $in_port reaches '$out_port' after $flops flops"
  }
  set inverts [expr {$inversions % 2 ? "yes" : "no"}]
  puts $map [format "%-5d %-12s %-13s %-8s %5d %-7s %s %s" $index $in_port $out_port [clock_port $first] $flops $inverts [plain_name $first] [plain_name $last]]
}
close $map

# MBIST STATUS MAP
# Macro i reports in bit 16+i of BIST_STATUS. It is found by its store, bank
# and side.
set map [open $handoff_dir/mbist_status.txt w]
puts $map [format "%-4s %-4s %-16s %s" bit i master instance]
set rows {}
set found 0
foreach inst [design_macros] {
  set name [plain_name $inst]
  if {![regexp {^u_(raw|cd)_store\.g_bank\[([0-3])\]\.u_bank\.u_ram_(wide|narrow)\.} $name -> store bank side]} {
    error "macro $name is in no store bank"
  }
  set macro [expr {($store eq "cd" ? 8 : 0) + 2 * $bank + ($side eq "narrow")}]
  lappend rows [list $macro [format "%-4d %-4d %-16s %s" [expr {16 + $macro}] $macro [[$inst getMaster] getName] $name]]
  incr found
}
foreach row [lsort -integer -index 0 $rows] {
  puts $map [lindex $row 1]
}
close $map
if {$found != 16} {
  error "found $found macros, not 16"
}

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
# modes (func_model and so on) read from copies without set_driving_cell,
# because the timing model would otherwise add that cell's delay at the clock
# port into every arc. The copies also leave out set_timing_derate. The
# timing model derates its setup and hold arcs but never its clock to output
# arcs, so a derated view mixes the two, and the chip applies its own OCV to
# the block's arcs.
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

proc copy_for_model {source target {replace {}}} {
  set in [open $source]
  set text [read $in]
  close $in
  regsub -all -line {^\s*(set_driving_cell|set_timing_derate)\s.*$} $text {} text
  set text [string map $replace $text]
  set out [open $target w]
  puts -nonewline $out $text
  close $out
}

if {$common_views} {
  foreach mode $MODES {
    read_checked_sdc $mode $sdc_dir/$mode.sdc
  }
}
set model_modes $MODES
copy_for_model constraints/demosaic.sdc $work_dir/demosaic.sdc
foreach mode $model_modes {
  copy_for_model $sdc_dir/$mode.sdc $work_dir/$mode.sdc [list constraints/demosaic.sdc $work_dir/demosaic.sdc]
  read_checked_sdc ${mode}_model $work_dir/$mode.sdc
}

# PARASITICS
# The platform's rules hold a single process model, so both corners carry
# the same wires and differ in their cells only.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $handoff_dir/demosaic_$corner.spef
read_spef -name $corner $handoff_dir/demosaic_$corner.spef

# TIMING VIEWS
# The views come out with the typical conditions of the macro views (0.70 V,
# 25 C), so the corner's own are written over them. A chip tool that scales
# delays between conditions would otherwise rescale the SS and FF figures.
proc library_conditions {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set conditions {}
  foreach key {nom_process nom_temperature nom_voltage} {
    if {![regexp "\\m$key\\s*:\\s*(\[-0-9.\]+)" $text -> value]} {
      error "$file gives no $key"
    }
    dict set conditions $key $value
  }
  return $conditions
}

proc set_library_conditions {file conditions} {
  set in [open $file]
  set text [read $in]
  close $in
  dict for {key value} $conditions {
    if {![regsub -line "^(\\s*$key\\s*:\\s*)\[-0-9.\]+" $text "\\1$value" text]} {
      error "$file has no $key line"
    }
  }
  set voltage [dict get $conditions nom_voltage]
  if {![regsub -line {^(\s*voltage_map\s*\(\s*"VDD"\s*,\s*)[-0-9.]+} $text "\\1$voltage" text]} {
    error "$file has no voltage_map for VDD"
  }
  set out [open $file w]
  puts -nonewline $out $text
  close $out
}

set conditions [library_conditions [lindex $corner_libs 0]]
set slack [open $work_dir/timing.txt w]
foreach mode $model_modes {
  set scene ${mode}_$corner
  set view $handoff_dir/demosaic_$scene.lib
  define_scene $scene -mode ${mode}_model -liberty $corner_libs -spef $corner
  write_timing_model -scene $scene -library_name demosaic_$scene $view
  set_library_conditions $view $conditions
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

# The summary gives each chain's ends and length. The order file lists every
# flop from scan_in on, and whether the bit shifted in reaches its SI
# complemented.
set chain_place [dict create]
set map [open $handoff_dir/scan_chains.txt w]
set order [open $handoff_dir/scan_order.txt w]
puts $map [format "%-5s %-12s %-13s %-8s %5s %-7s %s" chain in out clock flops inverts "first flop, last flop"]
puts $order [format "%-5s %8s %-11s %s" chain position complement flop]
for {set index 0} {$index < $SCAN_CHAINS} {incr index} {
  set in_port "scan_in\[$index\]"
  lassign [next_on_chain [[$block findBTerm $in_port] getNet]] flop inversions out_port
  set first $flop
  set flops 0
  while {$flop ne "NULL"} {
    set last $flop
    incr flops
    puts $order [format "%-5d %8d %-11s %s" $index $flops [expr {$inversions % 2 ? "yes" : "no"}] [plain_name $flop]]
    dict set chain_place [plain_name $flop] [list $index $flops]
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
close $order

# SPARE CELL MAP
# Spares are found by name (spare_cNN_KIND_I, and spare_cNN_tie_lo for the
# tie cell of cluster NN). Each kind must have the cell that the settings give
# it, every tied input must be on its cluster's tie net, and every spare flop
# must be on a chain of the walk above, because an ECO team works from this
# map.
set spare_cell_of [dict create tie_lo $SPARE_TIE_CELL]
foreach {kind master count} $SPARE_CLUSTER {
  dict set spare_cell_of $kind $master
}
dict set spare_cell_of reg_flop $SPARE_FLOP_CELL
set spare_kinds [dict keys $spare_cell_of]
set spare_clock_of [dict create flop clk reg_flop reg_clk]
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Spares in use
# SPARE_USE can name the ECO stage's log of the spares that it took (name,
# cluster, kind, cell, use). Those spares are held to the log instead of the
# tie net, and the map gets their use as a last column.
set spare_use [dict create]
set spare_use_file [expr {[info exists ::env(SPARE_USE)] ? $::env(SPARE_USE) : ""}]
if {$spare_use_file ne ""} {
  set log [open $spare_use_file]
  set lines [split [read $log] \n]
  close $log
  set header {}
  set line_number 0
  foreach line $lines {
    incr line_number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string match #* [lindex $words 0]]} continue
    if {![llength $header]} {
      set header $words
      if {$header ne {name cluster kind cell use}} {
        error "$spare_use_file line $line_number: header '$header', not 'name cluster kind cell use'"
      }
      continue
    }
    if {[llength $words] != 5} {
      error "$spare_use_file line $line_number: [llength $words] columns, not 5"
    }
    set name [lindex $words 0]
    if {[dict exists $spare_use $name]} {
      error "$spare_use_file line $line_number: $name listed twice"
    }
    dict set spare_use $name [lrange $words 1 end]
  }
  if {![llength $header]} {
    error "$spare_use_file has no header line"
  }
}

set spare_rows {}
set spare_found {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match spare_* $name]} continue
  if {[regexp {^spare_c([0-9]+)_tie_lo$} $name -> cluster]} {
    set kind tie_lo
    set number 0
  } elseif {![regexp {^spare_c([0-9]+)_(.+)_([0-9]+)$} $name -> cluster kind number]} {
    error "spare $name: name is not spare_cNN_KIND_I"
  }
  if {![dict exists $spare_cell_of $kind]} {
    error "spare $name: kind '$kind' is not one of $spare_kinds"
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $spare_cell_of $kind]} {
    error "spare $name: cell $master, but kind $kind is [dict get $spare_cell_of $kind]"
  }
  lappend spare_found $name
  set use -
  if {[dict exists $spare_use $name]} {
    lassign [dict get $spare_use $name] listed_cluster listed_kind listed_cell use
    if {$kind eq "tie_lo"} {
      error "spare $name: listed in $spare_use_file, but a tie cell is not a spare to use"
    }
    if {[list $listed_cluster $listed_kind $listed_cell] ne [list c$cluster $kind $master]} {
      error "spare $name: listed in $spare_use_file as $listed_cluster $listed_kind $listed_cell, but is c$cluster $kind $master"
    }
  }

  # The tie cell's output and every other free spare's inputs, less a flop's
  # clock and scan pins, must be on the net that the tie cell drives. The
  # read-back holds a spare in use to its new connections.
  set tie [$block findInst spare_c${cluster}_tie_lo]
  set tie_output [expr {$tie eq "NULL" ? "NULL" : [output_of $tie]}]
  if {$tie_output eq "NULL" || [$tie_output getNet] eq "NULL"} {
    error "spare $name: cluster c$cluster has no tie cell driving a net"
  }
  set tie_net [[$tie_output getNet] getName]
  set tied {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "tie_lo"} {
      set on_tie [$iterm isOutputSignal]
    } else {
      set on_tie [expr {[$iterm isInputSignal] && $pin ni {CLK SE SI}}]
    }
    if {$on_tie} {
      set net [$iterm getNet]
      lappend tied $pin=[expr {$net eq "NULL" ? "open" : [$net getName]}]
    }
  }
  set others [lsearch -all -inline -not $tied *=$tie_net]
  if {$use eq "-" && (![llength $tied] || [llength $others])} {
    error "spare $name: [join $others {, }] not on the tie net $tie_net"
  }

  set clock -
  set chain -
  set position -
  if {[dict exists $spare_clock_of $kind]} {
    set clock [clock_port $inst]
    if {$clock ne [dict get $spare_clock_of $kind]} {
      error "spare $name: clocked from $clock, but kind $kind takes [dict get $spare_clock_of $kind]"
    }
    if {![dict exists $chain_place $name]} {
      error "spare flop $name is on no scan chain"
    }
    lassign [dict get $chain_place $name] chain position
  }

  lassign [$inst getLocation] x y
  set x [expr {double($x - [$die xMin]) / $dbu}]
  set y [expr {double($y - [$die yMin]) / $dbu}]
  set orient [dict get $def_orient [$inst getOrient]]
  set line [format "%-20s %-7s %-8s %-19s %-7s %-5s %8s %9.3f %9.3f %-6s %s" \
    $name c$cluster $kind $master $clock $chain $position $x $y $orient $tie_net]
  lappend spare_rows [list [scan $cluster %d] [lsearch $spare_kinds $kind] [scan $number %d] $kind $line $use]
}
if {![llength $spare_rows]} {
  error "no spare cells in the layout"
}
foreach name [dict keys $spare_use] {
  if {$name ni $spare_found} {
    error "$name is listed in $spare_use_file but is no spare of the layout"
  }
}

# Cluster by cluster, each in the order of the settings.
set spare_rows [lsort -integer -index 2 $spare_rows]
set spare_rows [lsort -integer -index 1 $spare_rows]
set spare_rows [lsort -integer -index 0 $spare_rows]
set map [open $handoff_dir/spare_cells.txt w]
set header [format "%-20s %-7s %-8s %-19s %-7s %-5s %8s %9s %9s %-6s %s" \
  name cluster kind cell clock chain position x y orient tie_net]
set spare_count [dict create]
set use_count [dict create]
if {$spare_use_file eq ""} {
  puts $map $header
  foreach row $spare_rows {
    puts $map [lindex $row 4]
    dict incr spare_count [lindex $row 3]
  }
} else {
  set width [string length $header]
  foreach row $spare_rows {
    set width [expr {max($width, [string length [lindex $row 4]])}]
  }
  puts $map [format "%-*s %s" $width $header use]
  foreach row $spare_rows {
    puts $map [format "%-*s %s" $width [lindex $row 4] [lindex $row 5]]
    dict incr spare_count [lindex $row 3]
    if {[lindex $row 5] ne "-"} {
      dict incr use_count [lindex $row 3]
    }
  }
}
close $map
puts "spare cell map: [llength $spare_rows] cells, by kind $spare_count"
if {$spare_use_file ne ""} {
  puts "spare cell map: [dict size $spare_use] in use from $spare_use_file, by kind $use_count"
}

# MBIST STATUS MAP
# Each bit of reg_rdata is followed back, one register stage at a time, until
# a stage reaches a macro's clock pin (its read data). A BIST_STATUS macro bit
# reaches exactly one macro there, through the capture and fail registers of
# its collar. Scan inputs are not followed, because every chain would reach
# every macro.
set macro_instances [dict create]
foreach inst [design_macros] {
  dict set macro_instances [plain_name $inst] $inst
}

proc data_inputs {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {CLK SI SE}} {
      lappend pins $pin
    }
  }
  return $pins
}

# Returns the register stages crossed and the macros first reached.
proc macros_behind {start} {
  global macro_instances
  set seen [dict create]
  set front [list $start]
  for {set stage 1} {$stage <= 16 && [llength $front]} {incr stage} {
    set found {}
    set ahead {}
    foreach pin [get_fanin -to $front -startpoints_only -trace_arcs all] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[dict exists $macro_instances $name]} {
        lappend found $name
      } else {
        lappend ahead {*}[data_inputs $cell]
      }
    }
    if {[llength $found]} {
      return [list $stage [lsort $found]]
    }
    set front $ahead
  }
  return {0 {}}
}

# The register address is taken from the RTL, which the netlist does not keep.
set rtl [open rtl/reg_block.sv]
set found_address [regexp {ADDR_BIST_STATUS\s*=\s*8'h([0-9A-Fa-f]+)} [read $rtl] -> status_address]
close $rtl
if {!$found_address} {
  error "rtl/reg_block.sv gives no ADDR_BIST_STATUS"
}

lassign [macros_behind [get_ports mbist_fail]] fail_stages fail_macros
if {[llength $fail_macros] != [dict size $macro_instances]} {
  error "mbist_fail reaches [llength $fail_macros] of [dict size $macro_instances] macros"
}

set rows {}
set bits [llength [get_ports reg_rdata*]]
for {set bit 0} {$bit < $bits} {incr bit} {
  lassign [macros_behind [get_ports "reg_rdata\[$bit\]"]] stages macros
  if {[llength $macros] != 1} {
    continue
  }
  set name [lindex $macros 0]
  if {![regexp {^u_(raw|cd)_store\.g_bank\[([0-9]+)\]\.} $name -> store bank]} {
    error "macro $name is in no store bank"
  }
  set master [[dict get $macro_instances $name] getMaster]
  set width 0
  foreach mterm [$master getMTerms] {
    if {[string match {rd_out*} [$mterm getName]]} {
      incr width
    }
  }
  lappend rows [list $bit $name $store $bank $width [$master getName] $stages]
}

set covered [lsort -unique [lmap row $rows {lindex $row 1}]]
if {[llength $rows] != [dict size $macro_instances] || [llength $covered] != [dict size $macro_instances]} {
  error "[llength $rows] register bits name [llength $covered] of [dict size $macro_instances] macros"
}

set map [open $handoff_dir/mbist_status.txt w]
puts $map "register BIST_STATUS at 0x$status_address, read on reg_rdata"
puts $map "fail pin mbist_fail, OR of every macro ($fail_stages register stages)"
puts $map [format "%-4s %-5s %-4s %-5s %-16s %-10s %s" bit store bank width master fail_pin instance]
foreach row $rows {
  lassign $row bit name store bank width master stages
  puts $map [format "%-4d %-5s %-4d %-5d %-16s %-10s %s" $bit $store $bank $width $master mbist_fail $name]
}
close $map

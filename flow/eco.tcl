source flow/scenes.tcl

# The base's routed database, with the connections of the change made in
# metal: no cell is added, moved or resized, so the base layers stay.
foreach name {ECO_BASE_DB ECO_EDITS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_scene_libraries
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_scene_constraints
set_wire_values
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
set block [ord::get_db_block]
set report $flow_dir/final.txt
file delete $report
set cells_before [llength [$block getInsts]]

# EDITS
set ::eco_touched {}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  odb::dbNet_create $::block $name
  lappend ::eco_touched $name
}

# Spares and their tie nets are dont_touch, which also refuses a new
# connection: the mark is lifted for the edit and set again after it.
set ::eco_locked {}

proc eco_unlock {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::eco_locked $object
  }
}

proc eco_iterm {instance pin} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance"
  }
  eco_unlock $inst
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $instance has no pin $pin"
  }
  return $iterm
}

proc eco_disconnect {instance pin} {
  set iterm [eco_iterm $instance $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $instance/$pin is not connected"
  }
  lappend ::eco_touched [$net getName]
  eco_unlock $net
  $iterm disconnect
}

proc eco_connect {instance pin name} {
  set iterm [eco_iterm $instance $pin]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {[$iterm getNet] ne "NULL"} {
    error "eco: $instance/$pin is still on [[$iterm getNet] getName]"
  }
  eco_unlock $net
  $iterm connect $net
  lappend ::eco_touched $name
}

# INCREMENTAL ROUTE
# Only the touched nets lose their wires. A net that the edits left with no
# pin at all is removed.
global_route -start_incremental
source $::env(ECO_EDITS)
foreach object $::eco_locked {
  $object setDoNotTouch 1
}
set touched [lsort -unique $::eco_touched]
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
puts "eco: $rerouted nets rerouted"

detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_time_limit 3600 -verbose 1

# FILLER
# No cell moved, so the base's fillers still cover every gap; the step runs
# to show that it finds none.
set filler_cells {}
foreach vt $VT_FLAVORS {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  error "eco: $cells_before cells before the change, $cells_after after"
}
check_placement -verbose
check_supplies

# FINAL CHECKS
detailed_route -check_only -output_drc $flow_dir/final_drc.rpt
set drc [open $flow_dir/final_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
set opens [check_wiring]
set antennas [check_antennas]
set figures [open $report w]
puts $figures "router_violations $violations"
puts $figures "wiring_faults $opens"
puts $figures "antenna_violations $antennas"
puts $figures "nets_rerouted $rerouted"
close $figures

# OUTPUTS
save_stage final
set physical_cells [list $TAP_CELL_NAME {*}$filler_cells]
write_verilog -remove_cells $physical_cells $flow_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules -for_timing
report_scene_slack $report final
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_check_types -max_transition -max_capacitance -max_fanout -violators >> $report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set slot [pin_slot]

proc pin_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SOUTH SLOTS
# The slots continue the floorplan's grid from clk. Those of the pins placed
# there are taken, and so are those facing a macro that reaches the south
# edge, with its halo.
set clk_x [lindex [pin_center [$block findBTerm clk]] 0]
set used {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} continue
  lassign [pin_center $term] x y
  if {$y < [$core yMin]} {
    lappend used [expr {round(double($x - $clk_x) / $slot)}]
  }
}
set halo [expr {round($MACRO_HALO * $dbu)}]
set south_blocked {}
foreach inst [design_macros] {
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] <= $halo} {
    lappend south_blocked [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  }
}

proc slot_free {position} {
  set x [expr {$::clk_x + $position * $::slot}]
  if {$x < [$::core xMin] || $x > [$::core xMax]} {
    return 0
  }
  set half [expr {$::slot / 2}]
  foreach span $::south_blocked {
    if {$x + $half > [lindex $span 0] && $x - $half < [lindex $span 1]} {
      return 0
    }
  }
  foreach neighbour {-1 0 1} {
    if {$position + $neighbour in $::used} {
      return 0
    }
  }
  return 1
}

# CHAIN PINS
# Each chain's pins lie under the median of its flops from the first
# placement, scan_in to the west, where the chain starts north. The register
# chain's pins lie under the register block, below the register port. A pair
# that would face a macro or another pin takes the nearest free slots.
set register_x 0
set register_count 0
foreach term [$block getBTerms] {
  if {[string match reg_* [$term getName]]} {
    incr register_x [lindex [pin_center $term] 0]
    incr register_count
  }
}
set register_x [expr {$register_x / $register_count}]

set pairs {}
dict for {index chain} $chains {
  if {$index == $SCAN_REG_CHAIN} {
    set center $register_x
  } else {
    set xs [lsort -integer [lmap inst $chain {lindex [$inst getLocation] 0}]]
    set center [lindex $xs [expr {[llength $xs] / 2}]]
  }
  lappend pairs [list $index $center]
}
# The pin plan is one for every speed grade. Once the pin table is committed
# (PIN_TABLE), each chain's pair takes its slots from the table, which the
# median rule gave on the layout that the table was made from; a grade whose
# placement puts a chain's median elsewhere keeps the committed pins, and
# only that chain's end wires grow. With no table given, the median rule
# decides, as for a new table.
set table_slots {}
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
  set table_file [open $::env(PIN_TABLE)]
  foreach line [split [read $table_file] \n] {
    if {[regexp {^chain([0-9]+)\s+scan_in\[[0-9]+\]\s+south\s+M5\s+([0-9.]+)\s} $line -> index x]} {
      dict set table_slots $index [expr {round((round($x * $dbu) - $clk_x) / double($slot))}]
    }
  }
  close $table_file
  if {[dict size $table_slots] != $SCAN_CHAINS} {
    error "$::env(PIN_TABLE) gives [dict size $table_slots] chain pin pairs for $SCAN_CHAINS chains"
  }
}
# ORDER ALONG THE SOUTH EDGE
# A level that must keep another level's pin order (PIN_ORDER, that level's
# pin table) keeps each chain's pair on the side of the control and BIST
# groups that it has there. Where the median lies on the other side, the
# pair takes the nearest free slots beyond the group.
set order_sides {}
if {[info exists ::env(PIN_ORDER)] && $::env(PIN_ORDER) ne ""} {
  set order_x {}
  set order_file [open $::env(PIN_ORDER)]
  foreach line [split [read $order_file] \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+south\s+\S+\s+([0-9.]+)\s} $line -> group port x]} {
      dict lappend order_x $group $x
      if {[regexp {^scan_in\[([0-9]+)\]$} $port -> index]} {
        dict set order_x chain_in $index $x
      }
    }
  }
  close $order_file
  foreach group {control bist} {
    if {![dict exists $order_x $group]} {
      error "$::env(PIN_ORDER) gives no $group group on the south edge"
    }
    set low [tcl::mathfunc::min {*}[dict get $order_x $group]]
    dict for {index x} [dict get $order_x chain_in] {
      dict set order_sides $index $group [expr {$x < $low ? -1 : 1}]
    }
  }
}
set group_span {}
foreach {group ports} {control {rst_n clk test_mode scan_en} bist {mbist_done mbist_fail}} {
  set xs [lmap port $ports {lindex [pin_center [$block findBTerm $port]] 0}]
  dict set group_span $group [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

proc side_kept {index position} {
  if {![dict exists $::order_sides $index]} {
    return 1
  }
  set west [expr {$::clk_x + $position * $::slot}]
  set east [expr {$west + $::slot}]
  dict for {group side} [dict get $::order_sides $index] {
    lassign [dict get $::group_span $group] low high
    if {($side < 0 && $east >= $low) || ($side > 0 && $west <= $high)} {
      return 0
    }
  }
  return 1
}

foreach pair [lsort -integer -index 1 $pairs] {
  lassign $pair index center
  if {[dict size $table_slots]} {
    set found [dict get $table_slots $index]
    if {![slot_free $found] || ![slot_free [expr {$found + 1}]]} {
      error "the pin table's slots for chain $index are taken or face a macro"
    }
    lappend used $found [expr {$found + 1}]
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] position [list $found [expr {$found + 1}]] {
      place_pin -pin_name $port -layer M5 -location [list [expr {double($clk_x + $position * $slot) / $dbu}] [expr {double([$die yMin]) / $dbu}]] -force_to_die_boundary
    }
    continue
  }
  set wanted [expr {round(double($center - $clk_x) / $slot - 0.5)}]
  set found ""
  for {set distance 0} {$distance < 1000 && $found eq ""} {incr distance} {
    foreach position [list [expr {$wanted - $distance}] [expr {$wanted + $distance}]] {
      if {[slot_free $position] && [slot_free [expr {$position + 1}]] && [side_kept $index $position]} {
        set found $position
        break
      }
    }
  }
  if {$found eq ""} {
    error "no free slots on the south edge for chain $index"
  }
  lappend used $found [expr {$found + 1}]
  foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] position [list $found [expr {$found + 1}]] {
    place_pin -pin_name $port -layer M5 -location [list [expr {double($clk_x + $position * $slot) / $dbu}] [expr {double([$die yMin]) / $dbu}]] -force_to_die_boundary
  }
}

# PIN TABLE
# Every signal port must be placed. The table lists the centres of the
# placed pin shapes by group, each group from the lower-left end of its edge.
set rows {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set port [$term getName]
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "$port has no place in the pin plan"
  }
  lassign [pin_center $term] x y
  set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$x <= [$core xMin]} {
    set edge west
  } elseif {$x >= [$core xMax]} {
    set edge east
  } elseif {$y >= [$core yMax]} {
    set edge north
  } else {
    set edge south
  }
  switch -glob -- $port {
    pix_* { set group pixel; set order 0 }
    rgb_* { set group rgb; set order 1 }
    reg_* { set group register; set order 2 }
    mbist_* { set group bist; set order 4 }
    scan_in* - scan_out* {
      regexp {\[([0-9]+)\]} $port -> index
      set group chain$index
      set order [expr {10 + $index}]
    }
    default { set group control; set order 3 }
  }
  set along [expr {$edge in {west east} ? $y : $x}]
  lappend rows [list $order $along $group $port $edge $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]

set table [open $flow_dir/pin_table.rst w]
puts $table ".. Generated by make pin-table from the pin plan of flow/pins.tcl and flow/scan_pins.tcl. Do not edit.\n"
set rule "========== ============== ====== ====== ========== =========="
puts $table $rule
puts $table [format "%-10s %-14s %-6s %-6s %-10s %s" group port edge layer "x (um)" "y (um)"]
puts $table $rule
foreach row $rows {
  puts $table [format "%-10s %-14s %-6s %-6s %-10.3f %.3f" {*}[lrange $row 2 end]]
}
puts $table $rule
close $table
puts "pin table: [llength $rows] signal ports, slot [expr {double($slot) / $dbu}] um"

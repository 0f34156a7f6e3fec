set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set slot [pin_slot]

# REGIONS
# The raw window works on the band between the raw store's south and north
# macro rows.
set raw_south_top [$core yMin]
set raw_north_bottom [$core yMax]
foreach inst [design_macros] {
  if {![string match *raw_store* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
    set raw_south_top [expr {max($raw_south_top, [$box yMax])}]
  } else {
    set raw_north_bottom [expr {min($raw_north_bottom, [$box yMin])}]
  }
}

# GROUPS
# Markers stand beside their data and buses are in bit order, from the
# lower-left end of the edge. An empty name leaves a slot free.
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set pixel_ports [concat pix_valid pix_sof pix_eol [bus pix_data 12]]
set rgb_ports [concat rgb_valid rgb_sof rgb_eol [bus rgb_data 36]]
set register_ports [concat reg_rst_n reg_req reg_we [bus reg_addr 8] [bus reg_wdata 32] {{}} reg_clk {{}} reg_ack [bus reg_rdata 32]]
set control_ports {rst_n {} clk {} test_mode scan_en}
set bist_ports {mbist_done mbist_fail}

set pixel_center [expr {($raw_south_top + $raw_north_bottom) / 2}]
set rgb_center [expr {([$core yMin] + [$core yMax]) / 2}]
set register_center [expr {round(($raw_right + $cd_left) / 2 * $dbu)}]

# OBJECTS THAT A PIN MUST NOT FACE
# A pin faces a macro with its halo, or a placement blockage, when the
# object spans the pin's slot along the edge and leaves less than a tapped
# row between itself and that edge, so that the port's register and wires
# would have to go around it. Boxes in database units.
set facing_objects {}
set halo_dbu [expr {round($MACRO_HALO * $dbu)}]
foreach inst [design_macros] {
  set box [$inst getBBox]
  lappend facing_objects [list "macro [$inst getName]" [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend facing_objects [list "placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc faced_object {edge position} {
  global facing_objects core slot dbu MIN_ROW_WIDTH
  set depth [expr {round($MIN_ROW_WIDTH * $dbu)}]
  set low [expr {$position - $slot / 2}]
  set high [expr {$position + $slot / 2}]
  foreach object $facing_objects {
    lassign $object name x0 y0 x1 y1
    switch $edge {
      west { set near [expr {$x0 - [$core xMin] < $depth}]; set from $y0; set to $y1 }
      east { set near [expr {[$core xMax] - $x1 < $depth}]; set from $y0; set to $y1 }
      south { set near [expr {$y0 - [$core yMin] < $depth}]; set from $x0; set to $x1 }
      north { set near [expr {[$core yMax] - $y1 < $depth}]; set from $x0; set to $x1 }
    }
    if {$near && $from < $high && $to > $low} {
      return $name
    }
  }
  return ""
}

# place_pin puts the pin's centre on the given track at the die edge and
# marks it fixed.
proc plan_pin {port layer x y} {
  if {$port ne ""} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    place_pin -pin_name $port -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -force_to_die_boundary
  }
}

# WEST AND EAST
# Even slots take M4 on their track, odd slots the M6 track nearest to them.
foreach {ports x center} [list $pixel_ports [$die xMin] $pixel_center $rgb_ports [$die xMax] $rgb_center] {
  set first [track_near M4 y [expr {$center - ([llength $ports] - 1) * $slot / 2}]]
  set index 0
  foreach port $ports {
    set y [expr {$first + $index * $slot}]
    if {$index % 2} {
      plan_pin $port M6 $x [track_near M6 y $y]
    } else {
      plan_pin $port M4 $x $y
    }
    incr index
  }
}

# NORTH
set first [track_near M5 x [expr {$register_center - ([llength $register_ports] - 1) * $slot / 2}]]
set index 0
foreach port $register_ports {
  plan_pin $port M5 [expr {$first + $index * $slot}] [$die yMax]
  incr index
}

# SOUTH
# The clock, reset and test controls serve the whole block and enter at the
# die's centre, with the clock in the middle. The BIST pins come from the
# register block and lie under it, beside the BIST controller. The chains'
# pins follow at placement, once the chains are cut.
# Where a macro lies under the centre, the group goes west, slot by slot,
# to the nearest place that faces none.
set clk_x [track_near M5 x [expr {([$die xMin] + [$die xMax]) / 2}]]
set clk_index [lsearch $control_ports clk]
for {set shift 0} {$shift < 200} {incr shift} {
  set clear 1
  for {set index 0} {$index < [llength $control_ports]} {incr index} {
    if {[faced_object south [expr {$clk_x + ($index - $clk_index) * $slot}]] ne ""} {
      set clear 0
    }
  }
  if {$clear} break
  incr clk_x -$slot
}
set index [expr {-$clk_index}]
foreach port $control_ports {
  plan_pin $port M5 [expr {$clk_x + $index * $slot}] [$die yMin]
  incr index
}
set first [expr {$clk_x + round(double($register_center - $clk_x) / $slot - 0.5) * $slot}]
set index 0
foreach port $bist_ports {
  plan_pin $port M5 [expr {$first + $index * $slot}] [$die yMin]
  incr index
}

# PINS THAT FACE A MACRO OR A BLOCKED AREA
# The groups are placed by rule, so an outline or split that puts a pin in
# front of a macro, its halo or the blocked corridor stops the floorplan.
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} continue
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$core xMin]} {
    set edge west
  } elseif {$x >= [$core xMax]} {
    set edge east
  } elseif {$y >= [$core yMax]} {
    set edge north
  } else {
    set edge south
  }
  set faced [faced_object $edge [expr {$edge in {west east} ? $y : $x}]]
  if {$faced ne ""} {
    error "pin [$term getName] on the $edge edge faces $faced"
  }
}

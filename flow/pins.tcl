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
set clk_x [track_near M5 x [expr {([$die xMin] + [$die xMax]) / 2}]]
set index [expr {-[lsearch $control_ports clk]}]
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

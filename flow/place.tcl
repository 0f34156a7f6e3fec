source flow/common.tcl

read_libraries
read_db $flow_dir/floorplan.odb
read_mode_sdc func
set_wire_values
set_dont_use $DONT_USE_CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIRST PLACEMENT
# A quick spread without timing, only to give the flops places for stitching.
global_placement -skip_io -density $PLACE_DENSITY

# SCAN CHAINS AND PINS
source flow/scan_stitch.tcl
place_design_pins

# The functional constraints cut the setup paths from the scan inputs only
# when those inputs have loads, which the chains give them just now. The same
# cut is applied here, so that repair does not chase a shift-only path.
set_false_path -setup -from [get_ports scan_in*]

# TEST PIN TREES
# scan_en and test_mode are held constant in the functional modes, where
# repair does not see their loads and would take their buffers out. Their
# pins are split by location into groups of a leaf fanout, each driven by a
# buffer at the group's centre, and the buffers again the same way, until one
# level fits on the port. A tree is built on the first placement, moves with
# its loads in the second, and is kept out of repair. test_mode reaches few
# pins, but they are spread over the die (the clock gates of every bank).
proc split_by_location {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set pins [lsort -integer -index $index $pins]
  set half [expr {[llength $pins] / 2}]
  return [concat [split_by_location [lrange $pins 0 [expr {$half - 1}]] $size] [split_by_location [lrange $pins $half end] $size]]
}

proc buffer_level {port pins master level size} {
  global block
  set drivers {}
  set group_index 0
  foreach group [split_by_location $pins $size] {
    set name "${port}_buffer_${level}_$group_index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach pin $group {
      lassign $pin iterm pin_x pin_y
      $iterm disconnect
      $iterm connect $net
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::test_pin_tree $buffer $net
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr group_index
  }
  return $drivers
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set test_pin_tree {}
foreach {port size} [list scan_en $SCAN_ENABLE_LEAF_FANOUT test_mode $TEST_MODE_LEAF_FANOUT] {
  set port_net [[$block findBTerm $port] getNet]
  set pins {}
  foreach iterm [$port_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $iterm $x $y]
  }
  set level 0
  while {[llength $pins] > $size} {
    set pins [buffer_level $port $pins $buffer_master $level $size]
    incr level
  }
  foreach pin $pins {
    [lindex $pin 0] connect $port_net
  }
}
foreach object $test_pin_tree {
  $object setDoNotTouch 1
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# TEST MUXES AT THE MACRO PINS
# Each macro input bit has one kept selection cell in its collar. It is moved
# beside the pin that it drives, just outside the halo, so that the test path
# and the functional path share only the last short wire. Legalization and
# repair may shift it by a few sites.
set mux_count 0
foreach inst [$block getInsts] {
  if {![string match *u_collar.*u_mux* [$inst getName]]} continue
  set macro_pin ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin eq ""} {
    error "[$inst getName] drives no macro pin"
  }
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set macro_box [[$macro_pin getInst] getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set gap [expr {round(($MACRO_HALO + 0.2) * $dbu)}]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - $gap - $width}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  $inst setLocation $x [expr {$pin_y - $height / 2}]
  $inst setPlacementStatus PLACED
  incr mux_count
}
puts "test muxes moved to their macro pins: $mux_count"
detailed_placement

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

# CONSTRAINTS
# The chains are stitched, so every flop input now has a driver.
check_constraints func

save_stage place

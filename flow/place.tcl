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

# PORT REGISTERS AT THEIR PINS
# Each pixel or RGB port and each reset pin has a single flop behind it, an
# input through single-load cells (in_valid has its reset gate) and an output
# through buffers and inverters alone. That flop is placed at the core edge
# beside its pin and held there through the timing-driven placement, so that
# the abutting blocks see a register at the boundary, and the chains are cut
# with it in place.
proc port_register {term} {
  set input [expr {[$term getIoType] eq "INPUT"}]
  set net [$term getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set ends {}
    foreach iterm [$net getITerms] {
      if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        lappend ends $iterm
      }
    }
    if {[llength $ends] != 1} {
      return ""
    }
    set inst [[lindex $ends 0] getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
      return [expr {!$input || [[lindex $ends 0] getMTerm] eq [$master findMTerm D] ? $inst : ""}]
    }
    if {$input} {
      set net [[$inst findITerm Y] getNet]
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set core [$block getCoreArea]
set port_registers {}
foreach term [$block getBTerms] {
  if {![string match pix_* [$term getName]] && ![string match rgb_* [$term getName]] && [$term getName] ni {rst_n reg_rst_n}} continue
  set inst [port_register $term]
  if {$inst eq ""} {
    error "port [$term getName] does not reach a single flop through buffers"
  }
  set pin [$term getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$pin_x <= [$core xMin]} {
    $inst setLocation [$core xMin] [expr {$pin_y - $height / 2}]
  } elseif {$pin_x >= [$core xMax]} {
    $inst setLocation [expr {[$core xMax] - $width}] [expr {$pin_y - $height / 2}]
  } elseif {$pin_y >= [$core yMax]} {
    $inst setLocation [expr {$pin_x - $width / 2}] [expr {[$core yMax] - $height}]
  } else {
    $inst setLocation [expr {$pin_x - $width / 2}] [$core yMin]
  }
  lappend port_registers $inst

  # A reset pin's synchronizer keeps its second stage beside the first.
  if {[$term getName] in {rst_n reg_rst_n}} {
    set net [[$inst findITerm QN] getNet]
    set second ""
    for {set depth 0} {$depth < 4 && $second eq ""} {incr depth} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1} break
      set load [lindex $loads 0]
      if {[string match SDF* [[$load getMaster] getName]]} {
        set second $load
      } else {
        set net [[$load findITerm Y] getNet]
      }
    }
    if {$second eq ""} {
      error "the synchronizer behind [$term getName] has no single second stage"
    }
    lassign [$inst getLocation] x y
    $second setLocation [expr {$x + $width}] $y
    lappend port_registers $second
  }
}
puts "port registers at their pins: [llength $port_registers]"

# SPARE CELLS
# Placed by rule on this first placement, held through the timing-driven
# one, and stitched with the other flops.
source flow/spares.tcl

detailed_placement
foreach inst [concat $port_registers $spares] {
  $inst setPlacementStatus FIRM
}

# SCAN CHAINS AND PINS
source flow/scan_stitch.tcl
source flow/scan_pins.tcl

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
# The repair inside timing-driven placement can buffer a collar's selection
# net, which then no longer reaches its macro pin from the selection cell.
# Those nets are kept as synthesized until the cells are moved to their pins.
set collar_nets {}
foreach inst [$block getInsts] {
  if {[string match *u_collar.*u_mux* [$inst getName]]} {
    lappend collar_nets [[$inst findITerm Y] getNet]
  }
}
foreach net $collar_nets {
  $net setDoNotTouch 1
}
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
foreach net $collar_nets {
  $net setDoNotTouch 0
}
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

# Later legalization may nudge the port registers and spares again.
foreach inst [concat $port_registers $spares] {
  $inst setPlacementStatus PLACED
}

# CONSTRAINTS
# The chains are stitched, so every flop input now has a driver.
check_constraints func

save_stage place

source flow/scenes.tcl

read_scene_libraries
read_db $flow_dir/place.odb
read_scene_constraints
set_wire_values
set_dont_use $DONT_USE_CELLS
set block [ord::get_db_block]
set report $flow_dir/cts.txt
file delete $report

# PORT BUFFERS
# Sign-off wants a buffer between every port that switches and the logic
# behind it. Ports whose net meets anything but a buffer get one, kept out of
# repair so that it stays at the port.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk reg_clk} || $net eq "NULL"} continue
  set direction [$bterm getIoType]
  set logic 0
  foreach iterm [$net getITerms] {
    set toward_port [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$toward_port && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} continue
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location $location -buffer_name port_buffer]
  set_dont_touch $buffer
}

# CLOCK WIRES
# The platform prices clock wire at 51 ohm/um, an average over all layers.
# The trunks will run on M5 and above (19 ohm/um on M5), so the estimate
# follows M5 and the clock nets are kept off the lower layers.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-$MAX_ROUTING_LAYER

# MACRO CLOCK PINS
# Left on the root net, the 16 SRAM clock pins would get a macro tree of
# their own, with an arrival unrelated to that of the registers that feed
# and capture them. They are taken off before the tree and hung on the
# register tree after it.
set macro_clock_pins {}
foreach inst [design_macros] {
  set iterm [$inst findITerm clk]
  lappend macro_clock_pins $iterm
  $iterm disconnect
}

# TREES
# One tree for clk from the south centre and one for reg_clk from the north
# edge. The skew bound is what the port registers may take from the mean.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $cts_buffers \
  -max_skew 30 -max_slew 50 -no_inverters

# MACROS ON THE REGISTER TREE
# The leaves of clk are the nets that reach registers through tree buffers
# alone, so the gated branch of the BIST controller is never chosen.
proc tree_leaves {net} {
  set leaves {}
  set has_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      lappend leaves {*}[tree_leaves [$output getNet]]
    } elseif {[string match *DF* [$master getName]]} {
      set has_register 1
    }
  }
  if {$has_register} {
    lappend leaves $net
  }
  return $leaves
}

set leaves {}
foreach net [tree_leaves [[$block findBTerm clk] getNet]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend leaves [list $iterm $x $y]
    }
  }
}
puts "clk: [llength $leaves] leaf nets"

# A macro clock pin (25 fF) is as heavy as a whole register cluster, and the
# raw store's north macros lie over 30 um from any leaf. Each macro therefore
# gets a leaf buffer of its own beside its clock pin, driven from the same net
# as the nearest register leaf, so that it sits at the registers' level.
set macro_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(($MACRO_HALO + 1.0) * $dbu)}]
set macro_index 0
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance Inf
  foreach leaf $leaves {
    lassign $leaf driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[[$best getInst] findITerm A] getNet]

  set macro [$iterm getInst]
  set box [$macro getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $offset - [$macro_buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }
  set name clkbuf_macro_$macro_index
  incr macro_index
  set buffer [odb::dbInst_create $block $macro_buffer_master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "[$macro getName] on [$parent getName] by [$buffer getName]"
}

# CONSTRAINTS AFTER THE TREE
# Port delays now refer to the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_scene_constraints
estimate_parasitics -placement
repair_clock_tree -max_skew 30
report_scene_slack $report tree
report_checks -path_delay min -scenes func_slow -group_path_count 20 -format end >> $report

# REPAIR
# Setup and hold in every mode at SS and FF. Hold keeps a little in hand for
# the difference between placement estimates and routed wires.
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
check_macros

estimate_parasitics -placement
report_scene_slack $report repair
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_check_types -max_transition -max_capacitance -max_fanout -violators >> $report

save_stage cts

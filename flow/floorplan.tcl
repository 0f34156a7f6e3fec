source flow/common.tcl

read_libraries
read_verilog $build_dir/synth/demosaic.v
link_design demosaic

# CONSTRAINTS
# Judged on the netlist as synthesized. The scan inputs of the swapped flops
# stay open until the chains are stitched, so the placement stage judges the
# constraints again after that.
read_mode_sdc func
check_constraints func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# OUTLINE
# Each flop is counted at the area of its scan twin, which it becomes below.
# Taps alternate between rows, and the macros cut each row into about five
# pieces with an end cap on either side.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regsub {^DFFHQN(x[0-9])} $master_name {SDFH\1} twin_name]} {
    set master [[ord::get_db] findMaster $twin_name]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} break
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set tap_master [[ord::get_db] findMaster $TAP_CELL_NAME]
set tap_area [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]

# Die height H with width 2H: (2H - 2m)(H - 2m) = core area, and the taps
# depend on the core through the number of rows.
set margin $CORE_MARGIN
set target [expr {$CORE_UTILIZATION / 100.0}]
set die_height 100.0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_width [expr {$CORE_ASPECT_RATIO * $die_height - 2 * $margin}]
  set rows [expr {($die_height - 2 * $margin) / $row_height}]
  set taps [expr {$rows * ($core_width / (4 * $TAPCELL_DISTANCE) + 10)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target}]
  set a $CORE_ASPECT_RATIO
  set b [expr {-2.0 * $margin * ($a + 1)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
}

# The frozen outline stands as long as the derived one lies within a point
# of utilization of it.
set derived_height $die_height
if {[info exists DIE_AREA_MAX]} {
  # An outline set by an area goal is the largest 2:1 die of whole core rows
  # within the goal. The netlist must still fill it to the level's start
  # utilization within a point.
  set rows [expr {int(floor((sqrt($DIE_AREA_MAX / $CORE_ASPECT_RATIO) - 2 * $margin) / $row_height))}]
  while {$CORE_ASPECT_RATIO * pow($rows * $row_height + 2 * $margin, 2) > $DIE_AREA_MAX} {
    incr rows -1
  }
  set goal_height [expr {$rows * $row_height + 2 * $margin}]
  set goal_core [expr {($CORE_ASPECT_RATIO * $goal_height - 2 * $margin) * ($goal_height - 2 * $margin)}]
  set start_utilization [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / $goal_core}]
  if {abs($start_utilization - $CORE_UTILIZATION) > 1.0} {
    error "the netlist fills the [format %.2f $goal_height] um outline of the area goal to [format %.2f $start_utilization]%, the level's start target is $CORE_UTILIZATION%"
  }
  set die_height $goal_height
} elseif {[info exists FROZEN_DIE_HEIGHT]} {
  set frozen_core [expr {($CORE_ASPECT_RATIO * $FROZEN_DIE_HEIGHT - 2 * $margin) * ($FROZEN_DIE_HEIGHT - 2 * $margin)}]
  set derived_core [expr {($CORE_ASPECT_RATIO * $derived_height - 2 * $margin) * ($derived_height - 2 * $margin)}]
  if {abs($derived_core / $frozen_core - 1.0) * $CORE_UTILIZATION > 1.0} {
    error "the netlist needs a die [format %.2f $derived_height] um high, the frozen outline is $FROZEN_DIE_HEIGHT um"
  }
  set die_height $FROZEN_DIE_HEIGHT
}

# Whole rows in the core and a die on the placement grid, exactly 2:1.
set rows [expr {int(round(($die_height - 2 * $margin) / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin}]
set die_width [expr {$CORE_ASPECT_RATIO * $die_height}]
set sites [expr {int(floor(($die_width - 2 * $margin) / $site_width))}]
set core_right [expr {$margin + $sites * $site_width}]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right [expr {$die_height - $margin}]]
source $PLATFORM_DIR/openRoad/make_tracks.tcl
set_wire_values

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# MACROS BY STORE AND BANK
# Each bank owns two macros. The one with the wider word is called wide.
# The netlist escapes the brackets of generate blocks.
set raw_macros {}
set cd_macros {}
foreach inst [design_macros] {
  set name [$inst getName]
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> bank]} {
    error "macro $name belongs to no bank"
  }
  if {[string match *raw_store* $name]} {
    dict lappend raw_macros $bank $inst
  } elseif {[string match *cd_store* $name]} {
    dict lappend cd_macros $bank $inst
  } else {
    error "macro $name belongs to no store"
  }
}
proc word_bits {inst} {
  regexp {x([0-9]+)$} [[$inst getMaster] getName] -> bits
  return $bits
}
foreach store {raw_macros cd_macros} {
  set banks {}
  dict for {bank pair} [set $store] {
    if {[llength $pair] != 2} {
      error "bank $bank of $store has [llength $pair] macros"
    }
    set pair [lsort -command {apply {{a b} {expr {[word_bits $b] - [word_bits $a]}}}} $pair]
    dict set banks $bank [dict create wide [lindex $pair 0] narrow [lindex $pair 1]]
  }
  set $store $banks
}
foreach {store macros} [list raw $raw_macros cd $cd_macros] {
  if {[dict size $macros] != 4} {
    error "$store store: [dict size $macros] banks found, 4 expected"
  }
}

proc macro_width {inst} {
  return [um [[$inst getMaster] getWidth]]
}
proc macro_height {inst} {
  return [um [[$inst getMaster] getHeight]]
}
# The placer moves a macro onto the M4 track grid, which can lift a macro
# flush with the north edge out of the core. It then goes one track lower.
proc put_macro {inst x y orientation} {
  set core_top [[[ord::get_db_block] getCoreArea] yMax]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  if {[[$inst getBBox] yMax] > $core_top} {
    set y [expr {$y - double([[$inst getBBox] yMax] - $core_top) / $::dbu - 0.048}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
}

# REGIONS
# The stores are as wide as their macros and channels. The logic width left
# over is split between the first pass (between the stores) and the second
# pass (east of the color-difference store).
set raw_wide [macro_width [dict get $raw_macros 0 wide]]
set raw_narrow [macro_width [dict get $raw_macros 0 narrow]]
set cd_column [macro_width [dict get $cd_macros 0 wide]]
# The west strip and the channels get two sites more than the rows beside the
# macros need, because the rows are cut on the site grid.
# A level without the strip has the raw store flush with the core's west edge.
set west_strip [expr {$WEST_STRIP > 0 ? max($WEST_STRIP, $MIN_ROW_WIDTH + $MACRO_HALO + 2 * $site_width) : 0.0}]
set channel [expr {max($CHANNEL_WIDTH, $MIN_ROW_WIDTH + 2 * $MACRO_HALO + 2 * $site_width)}]
set raw_store_width [expr {2 * $raw_wide + 2 * $raw_narrow + 2 * $channel}]
set cd_store_width [expr {4 * $cd_column + 2 * $channel}]
set logic_width [expr {$core_right - $core_left - $west_strip - $raw_store_width - $cd_store_width}]
set raw_left [expr {$core_left + $west_strip}]
set raw_right [expr {$raw_left + $raw_store_width}]
set cd_left [expr {$raw_right + $FIRST_PASS_SHARE * $logic_width}]
set cd_right [expr {$cd_left + $cd_store_width}]
if {[info exists FIRST_PASS_MIN] && $cd_left - $raw_right < $FIRST_PASS_MIN} {
  error "the first pass is [format %.2f [expr {$cd_left - $raw_right}]] um wide, under $FIRST_PASS_MIN um"
}

# RAW STORE
# Each row holds two banks, each bank's wide and narrow macro facing one
# channel: wide MY, channel, narrow R0, narrow MY, channel, wide R0. Banks 0-1
# are flush with the north edge of the core and banks 2-3 with the south.
foreach {west_bank east_bank y} [list 0 1 [expr {$core_top - [macro_height [dict get $raw_macros 0 wide]]}] 2 3 $core_bottom] {
  set x $raw_left
  put_macro [dict get $raw_macros $west_bank wide] $x $y MY
  set x [expr {$x + $raw_wide + $channel}]
  put_macro [dict get $raw_macros $west_bank narrow] $x $y R0
  set x [expr {$x + $raw_narrow}]
  put_macro [dict get $raw_macros $east_bank narrow] $x $y MY
  set x [expr {$x + $raw_narrow + $channel}]
  put_macro [dict get $raw_macros $east_bank wide] $x $y R0
}

# COLOR-DIFFERENCE STORE
# Two pairs of columns, each pair facing one channel. A column holds one
# bank's wide macro, flush with the south edge, with the other bank's narrow
# macro above it.
# The narrow macro stands half a micron above the wide one, rounded up to
# whole M4 tracks so that its pins stay on the track grid. Abutted, its
# lowest pin (rd_out[0], 48 nm above its edge) has no M4 exit that keeps
# spacing to the wide macro below.
set m4_pitch [um [[[[ord::get_db] getTech] findLayer M4] getPitch]]
set stack_gap [expr {ceil(0.5 / $m4_pitch - 1e-6) * $m4_pitch}]
set x $cd_left
foreach {first second} {0 1 2 3} {
  foreach {bank other orientation} [list $first $second MY $second $first R0] {
    set wide [dict get $cd_macros $bank wide]
    put_macro $wide $x $core_bottom $orientation
    set wide_top [um [[$wide getBBox] yMax]]
    put_macro [dict get $cd_macros $other narrow] $x [expr {$wide_top + $stack_gap}] $orientation
    set x [expr {$x + $cd_column + ($orientation eq "MY" ? $channel : 0)}]
  }
}
check_macros

# NORTH CORRIDOR
# Above the color-difference columns the corridor is too low for rows once
# the halo is taken, so it is kept for routing only. Its rows are cut back to
# the first and second pass on either side.
set cd_top 0.0
dict for {bank pair} $cd_macros {
  set cd_top [expr {max($cd_top, [um [[[dict get $pair narrow] getBBox] yMax]])}]
}
set corridor [expr {$core_top - $cd_top}]
if {$corridor < $MACRO_HALO} {
  error "the color-difference columns and their halo need [format %.2f [expr {$cd_top + $MACRO_HALO - $core_bottom}]] um of core height, the core has [format %.2f [expr {$core_top - $core_bottom}]] um"
}
set corridor_blocked [expr {$corridor < $MIN_ROW_WIDTH + $MACRO_HALO}]
if {$corridor_blocked} {
  set block_left [expr {round(($cd_left - $MACRO_HALO) * $dbu)}]
  set block_right [expr {round(($cd_right + $MACRO_HALO) * $dbu)}]
  odb::dbBlockage_create $block $block_left [expr {round($cd_top * $dbu)}] $block_right [expr {round($core_top * $dbu)}]
  set site_step [$site getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($cd_top * $dbu) || [$box xMax] <= $block_left || [$box xMin] >= $block_right} continue
    set name [$row getName]
    set origin_y [$box yMin]
    set orient [$row getOrient]
    set east_start [expr {[$box xMin] + int(ceil(double(max($block_right, [$box xMin]) - [$box xMin]) / $site_step)) * $site_step}]
    set pieces [list [$box xMin] [expr {min($block_left, [$box xMax])}] $east_start [$box xMax]]
    odb::dbRow_destroy $row
    foreach {from to} $pieces side {west east} {
      set count [expr {($to - $from) / $site_step}]
      if {$count > 0} {
        odb::dbRow_create $block ${name}_$side $site $from $origin_y $orient HORIZONTAL $count $site_step
      }
    }
  }
}

# TAPS
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# PINS
# Every signal port but the scan pins, which follow the chains at placement.
source flow/pins.tcl

# SCAN FLOPS AND POWER GRID
source flow/scan_swap.tcl
source flow/pdn.tcl
check_supplies

# FLOORPLAN FIGURES
set tap_count 0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr tap_count
  }
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set figures [open $flow_dir/floorplan.txt w]
puts $figures "die_um [format {%.3f %.3f} $die_width $die_height]"
puts $figures "core_um [format {%.3f %.3f %.3f %.3f} $core_left $core_bottom $core_right $core_top]"
puts $figures "cell_area_um2 [format %.1f $cell_area]"
puts $figures "macro_area_um2 [format %.1f $macro_area]"
puts $figures "taps $tap_count"
puts $figures "utilization_pct [format %.2f [expr {100.0 * $placed_area / (($core_right - $core_left) * ($core_top - $core_bottom))}]]"
puts $figures "west_strip_um [format {%.2f %.2f} $core_left $raw_left]"
puts $figures "raw_store_um [format {%.2f %.2f} $raw_left $raw_right]"
puts $figures "first_pass_um [format {%.2f %.2f} $raw_right $cd_left]"
puts $figures "cd_store_um [format {%.2f %.2f} $cd_left $cd_right]"
puts $figures "second_pass_um [format {%.2f %.2f} $cd_right $core_right]"
puts $figures "channel_um [format %.3f $channel]"
puts $figures "stack_gap_um [format %.3f $stack_gap]"
puts $figures "north_corridor_um [format %.2f $corridor] blocked $corridor_blocked"
close $figures
puts [exec cat $flow_dir/floorplan.txt]

save_stage floorplan

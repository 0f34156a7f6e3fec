set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($MACRO_HALO * $dbu)}]
set keepout [expr {round($SPARE_KEEPOUT * $dbu)}]
set min_width [expr {round($MIN_ROW_WIDTH * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# REGIONS
# The standard-cell regions follow from the macros: the west strip and the
# second pass outside the stores, the first pass between them, the band
# between the raw store's macro rows, the raw store's channels in each row and
# the color-difference store's channels between its macro columns.
proc macro_boxes {pattern} {
  set boxes {}
  foreach inst [design_macros] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    error "no macro matches $pattern"
  }
  return [lsort -integer -index 0 $boxes]
}

proc span {boxes index function} {
  return [tcl::mathfunc::$function {*}[lmap box $boxes {lindex $box $index}]]
}

# Gaps between macro columns that leave a row with taps beside the halos.
proc channels {boxes} {
  global halo min_width
  set gaps {}
  set edge [lindex $boxes 0 2]
  foreach box [lrange $boxes 1 end] {
    lassign $box x0 y0 x1 y1
    if {$x0 - $edge - 2 * $halo >= $min_width} {
      lappend gaps [list [expr {$edge + $halo}] [expr {$x0 - $halo}]]
    }
    set edge [expr {max($edge, $x1)}]
  }
  return $gaps
}

set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set middle_y [expr {($core_y0 + $core_y1) / 2}]

set raw_boxes [macro_boxes u_raw_store.*]
set raw_x0 [span $raw_boxes 0 min]
set raw_x1 [span $raw_boxes 2 max]
set raw_lower {}
set raw_upper {}
foreach box $raw_boxes {
  if {[lindex $box 3] < $middle_y} {
    lappend raw_lower $box
  } elseif {[lindex $box 1] > $middle_y} {
    lappend raw_upper $box
  }
}
set band_y0 [expr {[span $raw_lower 3 max] + $halo}]
set band_y1 [expr {[span $raw_upper 1 min] - $halo}]

set cd_boxes [macro_boxes u_cd_store.*]
set cd_x0 [span $cd_boxes 0 min]
set cd_x1 [span $cd_boxes 2 max]

# The corridor above the color-difference columns is blocked for placement,
# so its channels end at the lowest blockage over them.
proc blocked_top {x0 x1} {
  global block core_y1
  set top $core_y1
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0} {
      set top [expr {min($top, [$box yMin])}]
    }
  }
  return $top
}

# A floorplan with the raw store flush with the core's west edge has no
# west strip.
set regions {}
if {$raw_x0 - $halo - $core_x0 >= $min_width} {
  lappend regions [list west_strip $core_x0 $core_y0 [expr {$raw_x0 - $halo}] $core_y1 open]
}
lappend regions [list raw_band $raw_x0 $band_y0 $raw_x1 $band_y1 open]
foreach gap [channels $raw_lower] {
  lappend regions [list raw_channel [lindex $gap 0] $core_y0 [lindex $gap 1] $band_y0 channel]
}
foreach gap [channels $raw_upper] {
  lappend regions [list raw_channel [lindex $gap 0] $band_y1 [lindex $gap 1] $core_y1 channel]
}
lappend regions [list first_pass [expr {$raw_x1 + $halo}] $core_y0 [expr {$cd_x0 - $halo}] $core_y1 open]
foreach gap [channels $cd_boxes] {
  lassign $gap x0 x1
  lappend regions [list cd_channel $x0 $core_y0 $x1 [blocked_top $x0 $x1] channel]
}
lappend regions [list second_pass [expr {$cd_x1 + $halo}] $core_y0 $core_x1 $core_y1 open]

# CELLS BY UNIT
# Positions of the first placement: all cells for the free rows of a channel,
# the control units' flops for the denser grid, and the reg_clk flops for the
# spare flops of that clock.
set cell_boxes {}
set control_flops {}
set reg_flops {}
set reg_clk_net [[$block findBTerm reg_clk] getNet]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![string match SDF* [$master getName]]} continue
  lassign [$inst getLocation] x y
  foreach pattern $SPARE_CONTROL_UNITS {
    if {[string match $pattern [$inst getName]]} {
      lappend control_flops [list $x $y]
      break
    }
  }
  if {[[$inst findITerm CLK] getNet] eq $reg_clk_net} {
    lappend reg_flops [list $x $y]
  }
}

proc count_in {points x0 y0 x1 y1} {
  set count 0
  foreach point $points {
    lassign $point x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr count
    }
  }
  return $count
}

proc cell_area_in {boxes x0 y0 x1 y1} {
  set area 0.0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set width [expr {min($x1, $bx1) - max($x0, $bx0)}]
    set height [expr {min($y1, $by1) - max($y0, $by0)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return $area
}

# CLUSTER SITES
# Every point of a tile lies within half its width plus half its height of
# the tile's centre, so tiles of w + h <= 2 * reach keep every register within
# the reach of a cluster. The reach is the bound less the cluster's own extent
# and the legalizer's moves. In a channel the cluster takes the least filled
# rows of the tile's middle half, which costs a quarter of the tile's height.
set reach [expr {round(($SPARE_BOUND - $SPARE_PLAN_MARGIN) * $dbu)}]
set cluster_width [expr {round($SPARE_CLUSTER_WIDTH * $dbu)}]
set cluster_height [expr {$SPARE_CLUSTER_ROWS * $row_height}]
set sites {}
foreach region $regions {
  lassign $region name x0 y0 x1 y1 kind
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set columns [expr {max(1, int(ceil(double($width) / $reach)))}]
  set tile_width [expr {double($width) / $columns}]
  set along [expr {2.0 * $reach - $tile_width}]
  if {$kind eq "channel"} {
    set along [expr {($reach - $tile_width / 2) * 4.0 / 3}]
  }
  set rows [expr {max(1, int(ceil($height / $along)))}]
  set tile_height [expr {double($height) / $rows}]
  set region_cells {}
  if {$kind eq "channel"} {
    foreach box $cell_boxes {
      if {[lindex $box 2] > $x0 && [lindex $box 0] < $x1} {
        lappend region_cells $box
      }
    }
  }
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set tx0 [expr {$x0 + $column * $tile_width}]
      set ty0 [expr {$y0 + $row * $tile_height}]
      set tx1 [expr {$tx0 + $tile_width}]
      set ty1 [expr {$ty0 + $tile_height}]

      # A tile over the control logic is halved across its longer side.
      set parts [expr {[count_in $control_flops $tx0 $ty0 $tx1 $ty1] >= $SPARE_CONTROL_FLOPS ? 2 : 1}]
      set across [expr {$tile_width > $tile_height ? 1 : 0}]
      for {set part 0} {$part < $parts} {incr part} {
        if {$across} {
          set sx0 [expr {$tx0 + $part * $tile_width / $parts}]
          set sx1 [expr {$sx0 + $tile_width / $parts}]
          set sy0 $ty0
          set sy1 $ty1
        } else {
          set sx0 $tx0
          set sx1 $tx1
          set sy0 [expr {$ty0 + $part * $tile_height / $parts}]
          set sy1 [expr {$sy0 + $tile_height / $parts}]
        }
        set x [expr {($sx0 + $sx1 - $cluster_width) / 2}]
        set y [expr {($sy0 + $sy1 - $cluster_height) / 2}]
        if {$kind eq "channel"} {
          set best Inf
          set low [expr {$sy0 + ($sy1 - $sy0) / 4}]
          set high [expr {$sy1 - ($sy1 - $sy0) / 4 - $cluster_height}]
          for {set candidate $low} {$candidate <= $high} {set candidate [expr {$candidate + $row_height}]} {
            set area [cell_area_in $region_cells $x0 $candidate $x1 [expr {$candidate + $cluster_height}]]
            if {$area < $best} {
              set best $area
              set y $candidate
            }
          }
        }
        set reg_clk [expr {[count_in $reg_flops $sx0 $sy0 $sx1 $sy1] >= $SPARE_REG_CLK_FLOPS}]
        lappend sites [list $name $x0 $y0 $x1 $y1 $x $y $reg_clk]
      }
    }
  }
}

# CLUSTERS
# A cluster stays the keep-out away from its region's edges, so that it takes
# no halo row, no place of a test mux beside a macro pin and no place of a
# port register at the core edge. Its cells fill rows from the lower left
# corner on the site grid, and the legalizer sets their orientation. Every
# input is tied low through the cluster's tie cell, and outputs stay open.
# A spare flop takes the clock net of its region (reg_clk as well where the
# register block's flops are) and scan_en, so that the tree and the chains
# take it like any other flop.
set clk_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set tie_master [[ord::get_db] findMaster $SPARE_TIE_CELL]
set spares {}
set cluster_index 0
set report [open $flow_dir/spare_clusters.txt w]
foreach site $sites {
  lassign $site region x0 y0 x1 y1 x y reg_clk
  set x [expr {max($x0 + $keepout, min($x, $x1 - $keepout - $cluster_width))}]
  set y [expr {max($y0 + $keepout, min($y, $y1 - $keepout - $cluster_height))}]
  set x [expr {$core_x0 + int(($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + int(($y - $core_y0) / $row_height) * $row_height}]
  set prefix [format "spare_c%02d" $cluster_index]
  incr cluster_index

  set kinds $SPARE_CLUSTER
  if {$reg_clk} {
    lappend kinds reg_flop $SPARE_FLOP_CELL $SPARE_REG_CLK_PER_CLUSTER
  }
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_lo]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set cell_x $x
  set cell_y $y
  set placed [list $tie]
  foreach {kind master_name count} $kinds {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare kind $kind: no cell $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match *flop $kind] && $pin in {CLK SE SI}} continue
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {[string match *flop $kind]} {
        [$inst findITerm CLK] connect [expr {$kind eq "reg_flop" ? $reg_clk_net : $clk_net}]
        [$inst findITerm SE] connect $scan_enable_net
      }
      lappend placed $inst
    }
  }
  foreach inst $placed {
    set width [[$inst getMaster] getWidth]
    if {$cell_x + $width > $x + $cluster_width} {
      set cell_x $x
      incr cell_y $row_height
    }
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    incr cell_x $width
    if {![string match *flop_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
    lappend spares $inst
  }
  $tie_net setDoNotTouch 1
  puts $report [format "%s %s %.2f %.2f reg_clk %d cells %d" $prefix $region [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $reg_clk [llength $placed]]
}
close $report
puts "spares: [llength $spares] cells in $cluster_index clusters"

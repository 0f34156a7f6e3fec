set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK OF EACH FLOP
# The clock pin is traced back through clock gates and buffers to its port.
set clock_of_net {}
proc clock_root {net} {
  global clock_of_net
  set start $net
  set root ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[dict exists $clock_of_net $net]} {
      set root [dict get $clock_of_net $net]
      break
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? [$driver findITerm CLK] : ""}]
    if {$input eq ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
          break
        }
      }
    }
    set net [$input getNet]
  }
  dict set clock_of_net $start $root
  return $root
}

set flops_of_clock {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk reg_clk}} {
    error "flop [$inst getName] is clocked from '$root'"
  }
  set location [$inst getLocation]
  dict lappend flops_of_clock $root [list $inst [lindex $location 0] [lindex $location 1]]
}

# ORDER BY LOCATION
# The core flops are cut into upright slices of equal count, one chain each,
# west to east. A chain runs north up the west half of its slice and back
# south down the east half, so both its ends lie near the test pins, and it
# goes back and forth across each 2 um band on the way.
proc band_order {flops ascending} {
  set band [expr {round(2.0 * $::dbu)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order [expr {$ascending ? "-increasing" : "-decreasing"}]
  set keyed [lsort -integer -index 1 $order $keyed]
  set keyed [lsort -integer -index 0 $order $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

proc slice_chain {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [band_order [lrange $flops 0 [expr {$half - 1}]] 1] [band_order [lrange $flops $half end] 0]]
}

set core_flops [lsort -integer -index 1 [dict get $flops_of_clock clk]]
set core_chains [expr {$SCAN_CHAINS - 1}]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
set chains {}
set port_index 0
for {set slice 0} {$slice < $core_chains} {incr slice} {
  if {$port_index == $SCAN_REG_CHAIN} {
    incr port_index
  }
  set members [lrange $core_flops [expr {$slice * $per_chain}] [expr {($slice + 1) * $per_chain - 1}]]
  dict set chains $port_index [slice_chain $members]
  incr port_index
}
dict set chains $SCAN_REG_CHAIN [slice_chain [dict get $flops_of_clock reg_clk]]

# CHAIN ENDS
# A chain must not end on the first stage of a synchronizer, whose output is
# allowed to go metastable. Such a flop trades places with the nearest one
# ahead of it.
dict for {index chain} $chains {
  if {[llength $chain] > $SCAN_CHAIN_MAX} {
    error "chain $index holds [llength $chain] flops"
  }
  set last [expr {[llength $chain] - 1}]
  set swap $last
  while {$swap >= 0 && [string match $SCAN_FIRST_STAGE_PATTERN [[lindex $chain $swap] getName]]} {
    incr swap -1
  }
  if {$swap < 0} {
    error "chain $index holds only synchronizer first stages"
  }
  if {$swap != $last} {
    set tail [lindex $chain $last]
    lset chain $last [lindex $chain $swap]
    lset chain $swap $tail
    dict set chains $index $chain
  }
}

# STITCH
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

# The scan outputs come out of synthesis tied low. Their drivers make way for
# the gates that pass each chain's end while test_mode is high, so that the
# outputs stay constant in the other modes.
set test_mode_net [port_net test_mode]
set gate_master [[ord::get_db] findMaster $SCAN_GATE_CELL]
set report [open $flow_dir/scan_chains.txt w]
dict for {index chain} [lsort -stride 2 -integer -index 0 $chains] {
  set net [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  set out_net [port_net "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_net NULL
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          set tie_net [$input getNet]
        }
      }
      odb::dbInst_destroy [$iterm getInst]
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
      }
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $out_net
  set last [lindex $chain end]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED

  set first [lindex $chain 0]
  puts $report "chain $index clock [clock_root [[$first findITerm CLK] getNet]] flops [llength $chain] first [$first getName] last [$last getName]"
}
close $report
puts [exec cat $flow_dir/scan_chains.txt]

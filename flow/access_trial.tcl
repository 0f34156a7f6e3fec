source flow/settings.tcl

set start [clock milliseconds]
set access_dir $::env(ACCESS_DIR)
set top demosaic_access
set status_file $access_dir/route_status.txt
file delete $status_file $access_dir/drc.rpt $access_dir/congestion.rpt $access_dir/routed.def

# LIBRARIES
read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
read_lef $::env(ACCESS_LEF)

# TOP
read_verilog $access_dir/$top.v
link_design $top
read_def -floorplan_initialize $access_dir/$top.def

# TRACKS
# The platform's track offsets count from the die origin, which is the
# block's own origin in its layout. They are moved by the block's place in
# the trial, so that the block's pins and their die pins stay on track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set origin [[$block findInst u_block] getOrigin]
set tracks [open $PLATFORM_DIR/openRoad/make_tracks.tcl]
foreach line [split [read $tracks] \n] {
  if {[lindex $line 0] ne "make_tracks"} continue
  set layer [lindex $line 1]
  set grid [lrange $line 2 end]
  set shifted {}
  foreach axis {x y} shift $origin {
    set pitch [expr {round([dict get $grid -${axis}_pitch] * $dbu)}]
    set offset [expr {(round([dict get $grid -${axis}_offset] * $dbu) + $shift) % $pitch}]
    lappend shifted -${axis}_offset [expr {double($offset) / $dbu}] -${axis}_pitch [expr {double($pitch) / $dbu}]
  }
  make_tracks $layer {*}$shifted
}
close $tracks

# GLOBAL ROUTE
# Overflow is recorded for the check, and the route is made again with the
# overflow allowed. The detailed route then shows where a pin is reached and
# what its wire crosses.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set global_status clean
if {[catch {global_route -congestion_report_file $access_dir/congestion.rpt -verbose} message]} {
  set global_status "failed: [string map {\n { }} $message]"
  global_route -congestion_report_file $access_dir/congestion.rpt -allow_congestion -verbose
}

# DETAILED ROUTE
detailed_route -output_drc $access_dir/drc.rpt -verbose 1
write_def $access_dir/routed.def

# STATUS
set status [open $status_file w]
puts $status "global_route $global_status"
puts $status "seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]"
close $status

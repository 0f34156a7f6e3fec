source flow/scenes.tcl

read_scene_libraries
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_scene_constraints
set_wire_values
set_wire_rc -clock -layer M5
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS
set report $flow_dir/route.txt
file delete $report

# GLOBAL ROUTE
# Overflow stops the stage here, because the detailed router cannot mend it.
# The congestion report then shows where the tracks ran out.
global_route -congestion_report_file $flow_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scene_slack $report groute

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_scene_slack $report repair

# DETAILED ROUTE
# The time limit stops a route that no longer converges, with its
# violations left in the report.
detailed_route -output_drc $flow_dir/route_drc.rpt -droute_time_limit 5400 -verbose 1

# ANTENNAS
# The ASAP7 technology LEF carries no antenna rules, so the check is
# expected to find nothing. It runs to show that.
set antennas [check_antennas -report_file $flow_dir/route_antenna.rpt]
puts "route: $antennas antenna violations"

check_wiring
save_stage route

# TIMING ON EXTRACTED WIRES
# After the database is written, because extraction drops the router's
# patches.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules -for_timing
report_scene_slack $report droute
report_clock_skew -digits 1 >> $report

source flow/scenes.tcl

read_scene_libraries
read_db $flow_dir/route.odb
set ::clock_tree_built 1
read_scene_constraints
set_wire_values
set block [ord::get_db_block]
set report $flow_dir/final.txt
file delete $report

# FILLER
# Plain fillers only. Decap cells put in after routing can break spacing to
# wires that already pass over their rows.
set filler_cells {}
foreach vt $VT_FLAVORS {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# FINAL CHECKS
detailed_route -check_only -output_drc $flow_dir/final_drc.rpt
set drc [open $flow_dir/final_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
set opens [check_wiring]
set antennas [check_antennas]
set figures [open $report w]
puts $figures "router_violations $violations"
puts $figures "wiring_faults $opens"
puts $figures "antenna_violations $antennas"
close $figures

# OUTPUTS
# Taps and fillers hold no logic and have no timing view.
save_stage final
set physical_cells [list $TAP_CELL_NAME {*}$filler_cells]
write_verilog -remove_cells $physical_cells $flow_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules -for_timing
report_scene_slack $report final
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_check_types -max_transition -max_capacitance -max_fanout -violators >> $report

source flow/common.tcl

set mode $::env(MODE)
read_libraries
read_db $flow_dir/place.odb
read_mode_sdc $mode
check_constraints $mode
set_wire_values
estimate_parasitics -placement

set report $flow_dir/place_$mode.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach clock {clk reg_clk} {
  report_checks -path_delay max -to [all_registers -clock $clock -data_pins] -group_path_count 3 -digits 1 -fields {slew cap fanout} >> $report
}
set macros [get_cells -hierarchical *u_macro]
report_checks -path_delay max -to [get_pins -of_objects $macros -filter "direction == input"] -digits 1 >> $report
report_checks -path_delay max -through [get_pins -of_objects $macros -filter "direction == output"] -digits 1 >> $report
report_checks -path_delay max -to [get_ports rgb_*] -digits 1 >> $report
report_checks -path_delay max -from [get_ports pix_*] -digits 1 >> $report

# CONGESTION
# The global route is only a measure here and is not saved.
if {$mode eq "func"} {
  global_route -congestion_report_file $flow_dir/place_congestion.rpt -allow_congestion -verbose
}

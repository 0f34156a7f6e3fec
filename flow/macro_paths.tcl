source flow/common.tcl

# Setup slack at SS of the paths into and out of the macros in one mode
# (MODE), on the finished layout with the sign-off command's slow-corner
# extraction.
set mode $::env(MODE)
read_libraries
read_db $flow_dir/final.odb
set spef $build_dir/signoff/$grade/parasitics/SS.spef
if {![file exists $spef]} {
  error "no slow-corner extraction at $spef: run the sign-off first"
}
set ::clock_tree_built 1
read_mode_sdc $mode
read_spef $spef

set macros [get_cells -hierarchical *u_macro]
set into [lindex [find_timing_paths -path_delay max -to [get_pins -of_objects $macros -filter "direction == input"]] 0]
set from [lindex [find_timing_paths -path_delay max -through [get_pins -of_objects $macros -filter "direction == output"]] 0]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]

set report [open $flow_dir/macro_paths_$mode.txt w]
puts $report [format "%-6s into macros %.1f from macros %.1f whole design %.1f" $mode [get_property $into slack] [get_property $from slack] $worst]
close $report
report_checks -path_delay max -to [get_pins -of_objects $macros -filter "direction == input"] -digits 1 >> $flow_dir/macro_paths_$mode.txt

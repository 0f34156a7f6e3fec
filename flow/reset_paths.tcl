source flow/common.tcl

# Setup slack of the core reset's paths at the slow corner, on the finished
# layout with the sign-off command's extraction: the worst path from the
# register that drives the reset tree (RESET_REGISTER), and the number of
# endpoints that it reaches.
read_libraries
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_mode_sdc func
set_wire_values
if {![file exists $::env(SPEF)]} {
  error "no extraction at $::env(SPEF)"
}
read_spef $::env(SPEF)

set register [get_cells $::env(RESET_REGISTER)]
if {![llength $register]} {
  error "no register $::env(RESET_REGISTER)"
}
set paths [find_timing_paths -from $register -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $paths]} {
  error "no timed path from $::env(RESET_REGISTER)"
}
set worst [get_property [lindex $paths 0] slack]
foreach path $paths {
  set worst [expr {min($worst, [get_property $path slack])}]
}
set report [open $::env(REPORT) w]
puts $report [format "reset_paths %s endpoints %d worst_setup_slack_ps %.1f" $::env(RESET_REGISTER) [llength $paths] $worst]
close $report
report_checks -from $register -path_delay max -digits 1 -fields {cap slew fanout} >> $::env(REPORT)

source flow/common.tcl

# Tap cells hold no logic and have no timing view.
read_db $flow_dir/place.odb
write_verilog -remove_cells [list $TAP_CELL_NAME] $flow_dir/place.v

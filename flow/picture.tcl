source flow/common.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $flow_dir/place.def

# Supply wires hide the cells, so only cells, macros and pins are drawn.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $flow_dir/place.png

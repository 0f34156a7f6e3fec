source flow/common.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $flow_dir/final.def

# Fillers and supply wires are left out, so that cells, macros and the
# signal routes show.
save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $flow_dir/final.png

source flow/common.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $flow_dir/final.def

# Fillers and supply wires are left out, so that cells, macros and the
# signal routes show.
# 800 pixels across keep the picture small enough for the run records.
save_image -width 800 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $flow_dir/final.png

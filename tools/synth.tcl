# Usage: gatesyn tools/synth.tcl OUT_DIR SDC DIRECTIONS RTL_FILES..
lassign $argv out_dir sdc_file directions
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count 4

# LIBRARIES
# LVT first, so its flops and buffers set the units and the defaults. The
# macros' views are in ns and must come last.
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Flops without a scan twin (Q output, asynchronous set or reset), scan flops
# and clock gates that only the scan step and the RTL wrappers place, latches,
# and the weak cells that the platform keeps out of routing.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# REGISTERS
# Registers keep their names and polarity so that sign-off can pair them with
# the RTL, and scan counts every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Each unit of SLVT on a cell counts as a quarter larger, which keeps the fast
# flavor to the late paths.
set_layout_estimate -figures {leak_price 0.25}

# DESIGN
read_rtl -top demosaic -parameter DIRECTIONS=$directions {*}$rtl_files
# The grade's mode file sources the shared constraints one folder up, and
# those source the sign-off command's helper.
read_sdc -read_dir /opt/signoff -read_dir [file dirname [file dirname $sdc_file]] $sdc_file
# A line of the constraints that fails is only a warning (SDC-002) here, and a
# file that stops early leaves the design untimed and built for area. The
# recipe fails on any such warning in the log; here both clocks must exist.
foreach clock {clk reg_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    error "$sdc_file defines no clock $clock"
  }
}
synthesize -effort medium

# RESULTS
write_netlist $out_dir/demosaic.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 5 > $out_dir/timing.txt

# COUNTS
# One line per figure for the floorplan and the run table. SLVT share is held
# to the specification's limit later, on the placed design.
set cells 0
set slvt 0
set flops 0
set flop_area 0.0
set usage [open $out_dir/cell_usage.txt]
foreach line [split [read $usage] \n] {
  if {[scan $line {%d %f %s} count area cell] != 3 || $cell eq "cells"} continue
  incr cells $count
  if {[string match *_SL $cell]} { incr slvt $count }
  if {[regexp {^(DFF|SDF)} $cell]} {
    incr flops $count
    set flop_area [expr {$flop_area + $area}]
  }
}
close $usage
set counts [open $out_dir/counts.txt w]
puts $counts "cells $cells"
puts $counts "flops $flops"
puts $counts "flop_area_um2 [format %.3f $flop_area]"
puts $counts "slvt_cells $slvt"
puts $counts "slvt_share [format %.4f [expr {$cells ? double($slvt) / $cells : 0}]]"
close $counts

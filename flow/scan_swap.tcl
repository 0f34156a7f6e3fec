# SCAN FLOP SWAP
# Every flop becomes its scan twin of the same drive. The twin has more pins,
# so a new instance takes over the old one's name and nets. Its scan input
# stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QN(x[0-9])_} $master_name {SDF\1\2_} twin_name]} {
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}.unscanned"
  set scan_inst [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

set left [regexp -all {DFF[HL]Q} [lmap inst [$block getInsts] {[$inst getMaster] getName}]]
if {$left} {
  error "$left flops have no scan twin"
}
puts "scan swap: $swapped flops"

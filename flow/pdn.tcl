# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 (doubled on M2), M5 and M6 straps to lift the rail current, and
# the M8/M9 mesh that carries the supply pins. M6 and M8 both run east-west,
# so M7 straps join them, under each M9 strap and midway between.
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0

# The kit allows M7 no wider than 0.64 um and no even multiple of its
# 32 nm minimum width, so the straps are 17 widths (0.544 um). At half the
# mesh pitch no M6 run to an M7 strap is longer than about 5 um, which the
# macros' current needs.
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch 21.6
set mesh_offset 5.0
# A level with MESH_CENTRED keeps the pitch and centres the M8 pairs on the
# core's height, so that the north and south macro rows are reached alike
# whatever the height. The offset gives the centre of each pair's first
# strap.
set m8_offset $mesh_offset
if {[info exists MESH_CENTRED] && $MESH_CENTRED} {
  set core_height [expr {$core_top - $core_bottom}]
  set pair_height [expr {2 * $mesh_width + $mesh_spacing}]
  set pairs [expr {int(floor(($core_height - $pair_height) / $mesh_pitch)) + 1}]
  set m8_offset [expr {($core_height - ($pairs - 1) * $mesh_pitch - $pair_height) / 2 + $mesh_width / 2}]
}
set m7_width 0.544
set m7_offset [expr {$mesh_offset + ($mesh_width - $m7_width) / 2}]
set m7_spacing [expr {$mesh_width + $mesh_spacing - $m7_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch [expr {$mesh_pitch / 2}] -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Above M6 the generator's default via arrays put cuts closer than the kit's
# 45 nm, so these connections get their own cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are M4 bars across their whole width. M5 straps over
# each macro join them to the M6 straps of the core grid. A macro draws 4 to
# 6 mW in the workload, more than one strap pair carries within the drop
# limit, so its straps are three times as dense as those of the core.
define_pdn_grid -name macros -macro -cells $MACRO_MASTERS -voltage_domains CORE \
  -halo [list $MACRO_HALO $MACRO_HALO $MACRO_HALO $MACRO_HALO]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid macros -layers [list $PDN_MACRO_LAYER M5]
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# MESH OVER THE RAW STORE
# The raw store's macro rows carry the densest current of the core, so each
# row must have an M8 strap of either supply over it.
set raw_rows {}
foreach inst [design_macros] {
  if {![string match *raw_store* [$inst getName]]} continue
  set box [$inst getBBox]
  dict set raw_rows [$box yMin] [$box yMax]
}
dict for {row_bottom row_top} $raw_rows {
  foreach net_name {VDD VSS} {
    set covered 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
        if {[$wire yMin] >= $row_bottom && [$wire yMax] <= $row_top} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      error "no M8 $net_name strap lies over the raw store row at [um $row_bottom]-[um $row_top] um"
    }
  }
}
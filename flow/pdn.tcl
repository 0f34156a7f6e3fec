# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 (doubled on M2), M5 and M6 straps to lift the rail current,
# and the M8/M9 mesh that carries the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east-west, so the M6 straps reach the mesh by stacks up
# to M9, which leaves M7 to signals. The cuts get a wider pitch than the
# generator's default, which breaks the cut spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are M4 bars across their whole width. M5 straps over
# each macro join them to the M6 straps of the core grid.
define_pdn_grid -name macros -macro -cells $MACRO_MASTERS -voltage_domains CORE \
  -halo [list $MACRO_HALO $MACRO_HALO $MACRO_HALO $MACRO_HALO]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers [list $PDN_MACRO_LAYER M5]
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

source flow/settings.tcl

# FLOORPLAN
# The compact derivative: the largest 2:1 die of whole core rows within the
# area goal, with the start utilization that this outline gives the netlist
# as the level's target and a bound on the final figure (Specification,
# section Compact derivative).
set DIE_AREA_MAX 35100
set CORE_UTILIZATION 59.0
set FINAL_UTILIZATION_MAX 62.4
# No west strip: the raw store stands flush with the core's west edge and the
# pixel registers sit at the west end of the band between its rows.
set WEST_STRIP 0
# The register port's pins must face the first pass alone: 79 slots of
# 0.384 um and a 2 um halo at either end take 34.34 um.
set FIRST_PASS_MIN 34.4

# POWER GRID
set MESH_CENTRED 1

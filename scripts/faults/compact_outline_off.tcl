source flow/settings_compact.tcl

# An area goal 700 um2 lower gives an outline five rows lower, which the
# netlist fills about 1.2 points over the derivative's start target. The
# floorplan is allowed to build it, so that the floorplan check judges it.
set DIE_AREA_MAX 34400
set CORE_UTILIZATION 60.2

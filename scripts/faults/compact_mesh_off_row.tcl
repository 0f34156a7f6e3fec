source flow/settings_compact.tcl

# No setting moves the M8 mesh: its pitch and offset belong to the power
# grid stage, and at a 21.6 um pitch every 42 um raw row holds a whole pair
# wherever the mesh starts inside the core. This trace adds two pitches
# (43.2 um) to the M8 offset when the stage sets it, so the two pairs over
# the south raw row (banks 2 and 3) are gone and the north row keeps its two.
# M7 and M9 do not move.
set MESH_FAULT_SHIFT 43.2
trace add variable ::m8_offset write {apply {{name element operation} {
  set ::m8_offset [expr {$::m8_offset + $::MESH_FAULT_SHIFT}]
}}}

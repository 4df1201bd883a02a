# Functional mode name

# Name the flow's timing mode before its corners exist
# The tree and global-route stages repair in the test modes too (flow/repair_modes.tcl). OpenSTA
# renames its default mode at the first set_mode, and a mode renamed after its scenes exist loses
# them as soon as another mode gets a scene, so the name is given here, ahead of the Liberty.
if {$::env(REPAIR_ALL_MODES) && [info level] > 0 && [lindex [info level 1] 1] in {3_place.odb 4_cts.odb}} {
  set ::repair_in_modes 1
}
if {[info exists ::repair_in_modes]} {
  set_mode func
}

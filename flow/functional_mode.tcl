# Functional mode name

# Name the functional mode early
# OpenSTA renames its default mode at the first set_mode, and a mode renamed after its scenes exist
# loses them once another mode gets a scene. The name is therefore given here, ahead of the Liberty,
# whenever the tree and global-route stages repair in the test modes too.
if {$::env(REPAIR_ALL_MODES) && [info level] > 0 && [lindex [info level 1] 1] in {3_place.odb 4_cts.odb}} {
  set ::repair_in_modes 1
}
if {[info exists ::repair_in_modes]} {
  set_mode func
}

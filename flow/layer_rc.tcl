# Test-mode scenes and wire parasitics

# Add a slow and a fast scene for each test mode
# The estimator sizes its tables for the scenes that exist when the layer resistances are set, and
# stops on a scene added later (an assertion in estimate_parasitics), so the scenes come first.
# Their constraints are read by flow/repair_modes.tcl once the tree is built.
if {[info exists ::repair_in_modes]} {
  foreach mode {shift capture} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  sta::set_cmd_scene slow
}

# Set the platform's wire parasitics
source [file join $::env(PLATFORM_DIR) setRC.tcl]

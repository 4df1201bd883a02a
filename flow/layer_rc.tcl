# Test-mode scenes and wire parasitics

# Add a slow and a fast scene for each test mode
# The estimator sizes its tables for the scenes that exist when the layer resistances are set, and
# stops on a scene added later (an assertion in estimate_parasitics), so the scenes come first.
# Their constraints are read by flow/repair_modes.tcl once the tree is built.
# Each test scene is a mode of its own. A mode that holds both corners gives a generated clock the
# latency of one corner up to its source at the other too: the group clocks of shift then read
# hold 1.3 ns worse at the fast corner and setup 1.2 ns worse at the slow one than sign-off.
if {[info exists ::repair_in_modes]} {
  foreach mode {shift capture} {
    foreach corner {slow fast} {
      set_mode ${mode}_$corner
      define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
  sta::set_cmd_scene slow
}

# Set the platform's wire parasitics
source [file join $::env(PLATFORM_DIR) setRC.tcl]

# Test-mode scenes and wire parasitics

# Add the test-mode scenes
# The estimator sizes its tables for the scenes that exist when the layer resistances are set and
# stops on a scene added later, so the scenes come first. Each corner of a test mode is a mode of its
# own, because a mode that holds both corners gives a generated clock one corner's latency up to its
# source at the other.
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

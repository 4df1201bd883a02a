# Test-mode constraints by corner

# Resolve one test mode at one corner
# The port budgets follow the register nearest the mean clock arrival, which depends on every clock
# path of the session. Each mode and corner therefore gets a session of its own, as in sign-off, in
# which this file runs with MODE_SDC and MODE_CORNER set.
if {[info exists ::env(MODE_SDC)]} {
  set corner $::env(MODE_CORNER)
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(MODE_ODB)
  set spef ECO_SPEF_[string toupper $corner]
  if {[info exists ::env($spef)]} {
    read_spef $::env($spef)
  } else {
    source [file join $::env(PLATFORM_DIR) setRC.tcl]
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  write_sdc -no_timestamp $::env(MODE_OUT)
  puts "mode_constraints: wrote $::env(MODE_OUT)"
  exit
}

# Resolve every test mode and corner
proc write_mode_constraints {odb folder} {
  file mkdir $folder
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
  foreach mode {shift capture} {
    foreach corner {slow fast} {
      set sdc [file join $::env(FREESIA_ROOT) constraints freesia_tm_$mode.sdc]
      set out [file join $folder ${mode}_$corner.sdc]
      set log [file join $folder ${mode}_$corner.log]
      file delete $out
      puts "mode_constraints: writing $mode at the $corner corner"
      catch {exec env MODE_SDC=$sdc MODE_CORNER=$corner MODE_ODB=$odb MODE_OUT=$out \
        openroad -exit -no_init -no_splash -threads $threads [file join $::env(FREESIA_FLOW) mode_constraints.tcl] \
        > $log 2>@1}
      if {![file exists $out]} {
        error "mode_constraints: no $mode constraints at the $corner corner, see $log"
      }
    }
  }
}

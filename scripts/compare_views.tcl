# Repair session against sign-off

# Read the settings
set signoff_dir $::env(ECO_VIEW_SIGNOFF)
set slack_file $::env(ECO_VIEW_SLACKS)
set reuse [expr {[info exists ::env(ECO_VIEW_REUSE)] && $::env(ECO_VIEW_REUSE)}]
set count 100
set limit 0.020
set scenes {
  slow         {func slow_1p08V_125C}
  fast         {func fast_1p32V_m40C}
  shift_slow   {shift slow_1p08V_125C}
  shift_fast   {shift fast_1p32V_m40C}
  capture_slow {capture slow_1p08V_125C}
  capture_fast {capture fast_1p32V_m40C}
}
puts "compare_views: sign-off from $signoff_dir, worst $count endpoints, limit [expr {1000 * $limit}] ps"

# Read sign-off's slack of every endpoint
proc read_signoff {file} {
  if {![file exists $file]} {
    error "compare_views: $file does not exist"
  }
  set slacks {max {} min {}}
  set ended 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      slack {
        lassign $fields - side role - slack pin
        if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack] || $pin eq ""} {
          close $stream
          error "compare_views: cannot read the line '$line' in $file"
        }
        set key [list $role $pin]
        if {![dict exists $slacks $side $key] || $slack < [dict get $slacks $side $key]} {
          dict set slacks $side $key $slack
        }
      }
      end {
        set ended 1
      }
    }
  }
  close $stream
  if {!$ended} {
    error "compare_views: $file has no end row"
  }
  foreach side {max min} {
    if {[dict size [dict get $slacks $side]] == 0} {
      error "compare_views: $file has no $side slack"
    }
  }
  return $slacks
}

# List the worst endpoints of a slack dictionary
proc worst_keys {slacks count} {
  set ranked [lsort -real -stride 2 -index 1 $slacks]
  return [lmap {key slack} [lrange $ranked 0 [expr {2 * $count - 1}]] { set key }]
}

# Read sign-off's timing of every scene
set signoff {}
dict for {scene where} $scenes {
  lassign $where mode corner
  dict set signoff $scene [read_signoff [file join $signoff_dir $mode $corner sta.tsv]]
}

# Load the database as the repair session does
# These two flags make flow/eco.tcl stop once every mode is loaded, before the repair.
if {!$reuse} {
  set ::eco_timing_only 1
  set ::repair_modes_report_only 1
  source [file join $::env(FREESIA_FLOW) eco.tcl]

  # Write the session's slack at both views' worst endpoints
  set stream [open $slack_file w]
  dict for {scene where} $scenes {
    foreach side {max min} {
      set found {}
      foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count $count -endpoint_path_count 1] {
        set key [list [$end check_role] [get_full_name [$end pin]]]
        set slack [expr {1e9 * [$end slack]}]
        if {![dict exists $found $key] || $slack < [dict get $found $key]} {
          dict set found $key $slack
        }
      }
      set wanted [worst_keys $found $count]
      foreach key [worst_keys [dict get $signoff $scene $side] $count] {
        if {![dict exists $found $key]} {
          lassign $key role name
          set pin [get_pins -quiet $name]
          if {$pin eq ""} {
            set pin [get_ports -quiet $name]
          }
          if {$pin eq ""} {
            continue
          }
          foreach end [find_timing_paths -to $pin -path_delay $side -scenes $scene -group_path_count 10 -endpoint_path_count 1] {
            if {[$end check_role] ne $role} {
              continue
            }
            set slack [expr {1e9 * [$end slack]}]
            if {![dict exists $found $key] || $slack < [dict get $found $key]} {
              dict set found $key $slack
            }
          }
        }
        lappend wanted $key
      }
      foreach key [lsort -unique $wanted] {
        if {[dict exists $found $key]} {
          puts $stream [join [list slack $scene $side {*}$key [dict get $found $key]] \t]
        }
      }
      puts $stream [join [list worst $scene $side [expr {1e9 * [sta::worst_slack_scene $scene $side]}]] \t]
    }
  }
  puts $stream end
  close $stream
  puts "compare_views: wrote $slack_file"
}

# Read the session's slacks
set session {}
set worst {}
set ended 0
set stream [open $slack_file]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    slack {
      lassign $fields - scene side role pin slack
      dict set session $scene $side [list $role $pin] $slack
    }
    worst {
      lassign $fields - scene side slack
      dict set worst $scene $side $slack
    }
    end {
      set ended 1
    }
  }
}
close $stream
if {!$ended} {
  error "compare_views: $slack_file has no end row"
}

# Compare each scene's worst endpoints in both views
# An endpoint that one view times and the other does not counts as a failure.
set failed 0
dict for {scene where} $scenes {
  foreach side {max min} {
    set theirs [dict get $signoff $scene $side]
    set ours {}
    if {[dict exists $session $scene $side]} {
      set ours [dict get $session $scene $side]
    }
    set keys [lsort -unique [concat [worst_keys $theirs $count] [worst_keys $ours $count]]]
    set largest 0.0
    set at none
    set missing {}
    foreach key $keys {
      if {![dict exists $theirs $key] || ![dict exists $ours $key]} {
        lappend missing "[lindex $key 1] ([lindex $key 0])"
        continue
      }
      set difference [expr {[dict get $ours $key] - [dict get $theirs $key]}]
      if {abs($difference) > abs($largest)} {
        set largest $difference
        set at "[lindex $key 1] ([lindex $key 0])"
      }
    }
    set verdict [expr {[llength $missing] == 0 && abs($largest) <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    set signoff_worst [lindex [lsort -real [dict values $theirs]] 0]
    # Format outside expr, which would read "-1.990" back as the number -1.99
    set session_worst none
    if {[dict exists $worst $scene $side]} {
      set session_worst [format %.3f [dict get $worst $scene $side]]
    }
    lassign $where mode corner
    set corner_name [lindex [split $corner _] 0]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "compare_views: %s %-7s %-4s %-5s sign-off %7.3f session %7s, %3d endpoints, %d in one view only, largest difference %+.3f ns at %s" \
      $verdict $mode $corner_name $check $signoff_worst $session_worst [llength $keys] [llength $missing] $largest $at]
    foreach name [lrange $missing 0 2] {
      puts "compare_views:   in one view only: $name"
    }
  }
}
puts "compare_views: typical corner not compared, since the repair session does not load it"
if {$failed} {
  puts "compare_views: FAIL"
  exit 1
}
puts "compare_views: PASS"

# Constraint check of one mode

# Read the placed design at the slow corner
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

# Read the mode's constraints
# Any warning while reading, such as a name that matches nothing, fails the mode.
set mode [file rootname [file tail $::env(CHECK_SDC)]]
tee -variable sdc_messages -quiet [list read_sdc $::env(CHECK_SDC)]
set failures 0
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    puts "check_mode $mode: FAIL $line"
    incr failures
  }
}

# Find unclocked registers, unconstrained endpoints and loops
# Scan inputs that nothing drives yet wait for the chains, so they are counted apart, as signoff's early run does.
tee -variable setup_messages -quiet {check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks -multiple_clock}
set open_scan_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin {SCD SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      dict set open_scan_pins "[string map {\\ {}} [$inst getName]]/$pin" 1
    }
  }
}
set unstitched 0
foreach line [split $setup_messages "\n"] {
  set item [string trim $line]
  if {$item eq "" || [string match "Warning: There are*" $item]} {
    continue
  }
  if {[dict exists $open_scan_pins $item]} {
    incr unstitched
    continue
  }
  puts "check_mode $mode: FAIL $item"
  incr failures
}
if {$unstitched > 0} {
  puts "check_mode $mode: $unstitched scan pins are not stitched yet"
}

if {$failures > 0} {
  puts "check_mode $mode: $failures failures"
  exit 1
}
puts "check_mode $mode: PASS"

# Freesia-TM flow constraints

# Leave scan_mode and scan_en free in the functional constraints
set ::flow_test_free 1
source [file join $::env(FREESIA_ROOT) constraints freesia_tm_func.sdc]

# Freesia-TM flow constraints

# Leave the test inputs free
set ::flow_test_free 1
source [file join $::env(FREESIA_ROOT) constraints freesia_tm_func.sdc]

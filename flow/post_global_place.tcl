# Global placement hook

# Stitch scan and check the placement
# The checks read the stitched database, so the scan ports' constraints are judged with their chains in place.
source [file join $::env(FREESIA_FLOW) scan.tcl]
source [file join $::env(FREESIA_FLOW) scan_enable.tcl]
source [file join $::env(FREESIA_FLOW) check_place.tcl]

source [file join [file dirname [info script]] scan_stitch.tcl]

# LOAD DIODES
# The gates that blocks drive get their diodes here, so that timing repair and the
# detailed placement see them.
source [file join [file dirname [info script]] macro_diodes.tcl]
macro_diodes "global place: diodes" {load} PLACED

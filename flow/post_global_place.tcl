source [file join [file dirname [info script]] scan_stitch.tcl]

# LOAD DIODES
# The gates that SRAMs and dre_afe drive get their diodes here, so that timing repair
# and the detailed placement see them. The pads' loads wait for the ECO, since before
# repair and the clock tree a pad drives thousands of clock, scan-enable and test-mode
# pins, and afterwards a buffer.
source [file join [file dirname [info script]] macro_diodes.tcl]
macro_diodes "global place: diodes" {load} PLACED

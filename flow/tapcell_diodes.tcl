source [file join [file dirname [info script]] macro_diodes.tcl]
macro_diodes "tapcell: diodes" {input} FIRM

# Layout picture of a database: ODB_FILE and PNG_FILE from the environment.
read_db $::env(ODB_FILE)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# Hide the top straps, which would cover the cells
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
set width [expr {[info exists ::env(PNG_WIDTH)] ? $::env(PNG_WIDTH) : 1200}]
save_image -area $area -width $width $::env(PNG_FILE)
exit

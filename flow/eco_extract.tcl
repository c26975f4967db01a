read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF).raw
set stream [open $::env(EXTRACT_SPEF).raw]
set text [read $stream]
close $stream
set stream [open $::env(EXTRACT_SPEF) w]
puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::env(EXTRACT_SCALE) PF"]
close $stream
file delete $::env(EXTRACT_SPEF).raw

set load_db $::env(STAGE_INPUT)
set corners [list $::env(VIEW_CORNER)]
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]

# PARASITICS
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

# The port budgets are taken again from the clock arrivals on the extracted wires.
read_modes
report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
set name [string tolower $::env(VIEW_CORNER)]
write_timing_model -scene func_$name -library_name cbuf_$name $::env(VIEW_LIB)

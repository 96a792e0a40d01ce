set load_db $::env(STAGE_INPUT)
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]

estimate_parasitics -placement

# DESIGN RULES
# The functional SDC holds scan_en and test_mode constant, and repair leaves such ports
# unbuffered unless told. scan_en reaches every scan flop and clock gate, so it is told.
repair_design -case_ports

# TIMING
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
detailed_placement
improve_placement
check_placement -verbose

report_design_area
report_worst_slack -max
report_tns

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)

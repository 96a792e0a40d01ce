read_sdc $::env(FUNC_SDC)
source $::env(KIT_DIR)/setRC.tcl

set_dont_use $::env(LAYOUT_DONT_USE)

# Repairs keep each cell's threshold, so that the SLVT share stays near that of synthesis.
set_opt_config -keep_sizing_vt 1
set_routing_layers -signal M2-M7

# The flow's own power estimate of the final layout at TT, over the whole workload, from the
# activity of a simulation of the final netlist. The memories count only with their Liberty
# power here, without the specification's per-macro figures that sign-off adds.
foreach lib [concat $::env(LIB_FILES_TT) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(POWER_SPEF)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

report_power
report_power -instances [get_cells -filter "ref_name =~ fakeram*"]

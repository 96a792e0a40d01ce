set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The first Liberty sets the time unit (ps), so the macros' views, in ns, come last.
foreach lib $::env(LIB_FILES_SS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}

# CELL CHOICE
# DFFHQx4 has no scan twin and SDFH* come in by the scan swap after the floorplan.
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Registers stay as the RTL names them, with the stored value of the source, so that
# equivalence and the sign-off structure checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top cbuf {*}$::env(RTL_FILES)
# The constraints read the clock periods from the design file in the project's root and
# source the sign-off command's SDC procedures for their port budgets.
read_sdc -read_dir [pwd] -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates that the RTL places are kept whole, including any whose enable is constant.
set_dont_touch [get_cells *u_icg]

synthesize -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/timing.txt
write_netlist $out/cbuf_synth.v

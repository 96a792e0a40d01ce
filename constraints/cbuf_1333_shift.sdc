# CLOCK PERIODS
# The crossing bounds are one functional core period, which each level's design file gives in ns:
# the file that DESIGN_FILE names, design.json by default. The hand-off SDC carries it as a number.
proc design_period_ps {port} {
  set path [expr {[info exists ::env(DESIGN_FILE)] ? $::env(DESIGN_FILE) : "design.json"}]
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp "\"port\": \"$port\",\\s*\"period_ns\": (\[0-9.\]+)" $text -> period_ns]} {
    error "no period of $port in $path"
  }
  return [expr {round($period_ns * 1000)}]
}
set core_period [design_period_ps core_clk]

# CORE_CLK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# NOC_CLK
create_clock -name noc_clk -period 10000 [get_ports noc_clk]
set_clock_uncertainty -setup 38 [get_clocks noc_clk]
set_clock_uncertainty -hold 8 [get_clocks noc_clk]

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SHIFT MODE
# The tester drives both resets straight through the synchronizer bypass. scan_en stays free
# and is timed as a port, so that its switch into and out of shift is checked at every scan
# flop and clock gate.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their delays carry twice the derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x21}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set noc_edge [at_mean_arrival noc_clk]

# PE ARRAY INTERFACE
set pe_inputs [get_ports {pe_op_credit pe_wb_valid pe_wb_data[*]}]
set pe_outputs [get_ports {pe_op_valid pe_op_data[*] pe_wb_ready}]
set_input_delay {*}$core_edge -max 3000 $pe_inputs
set_input_delay {*}$core_edge -min 0 $pe_inputs
set_output_delay {*}$core_edge -max 3000 $pe_outputs
set_output_delay {*}$core_edge -min 0 $pe_outputs

# NOC INTERFACE
set noc_inputs [get_ports {noc_fill_valid noc_fill_data[*] noc_drain_ready}]
set noc_outputs [get_ports {noc_fill_ready noc_drain_valid noc_drain_data[*]}]
set_input_delay {*}$noc_edge -max 3000 $noc_inputs
set_input_delay {*}$noc_edge -min 0 $noc_inputs
set_output_delay {*}$noc_edge -max 3000 $noc_outputs
set_output_delay {*}$noc_edge -min 0 $noc_outputs

# RESETS
set_input_delay {*}$core_edge -max 3000 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
set_input_delay {*}$noc_edge -max 3000 [get_ports noc_rst_n]
set_input_delay {*}$noc_edge -min 0 [get_ports noc_rst_n]

# TEST PORTS
# Chains 0 and 1 run on noc_clk and the others on core_clk.
set noc_scan_in [get_ports {scan_in[0] scan_in[1]}]
set core_scan_in [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set noc_scan_out [get_ports {scan_out[0] scan_out[1]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set core_test_inputs [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core_edge -max 3000 $core_test_inputs
set_input_delay {*}$core_edge -min 0 $core_test_inputs
set_input_delay {*}$noc_edge -max 3000 $noc_scan_in
set_input_delay {*}$noc_edge -min 0 $noc_scan_in
set_output_delay {*}$core_edge -max 3000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_output_delay {*}$noc_edge -max 3000 $noc_scan_out
set_output_delay {*}$noc_edge -min 0 $noc_scan_out

# scan_en also reaches the NoC chains and the FIFOs' clock gates, so it takes the budget against
# noc_clk as well. Only these two lines add their delay. The plain core_clk lines above clear
# whatever an earlier read of this file left on the port, whose reference pins may differ.
set_input_delay {*}$noc_edge -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$noc_edge -min 0 -add_delay [get_ports scan_en]

# CLOCK DOMAIN CROSSINGS
# The two clock trees are not balanced against each other, so the functional crossings keep
# the bounds of functional mode here too: one core period into the first synchronizer stage,
# with the hold check cut because that stage samples at any phase of the other clock.
set sync_inputs [get_pins {u_fill_fifo.u_*_sync.first*/D u_drain_fifo.u_*_sync.first*/D}]
set_max_delay $core_period -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# A FIFO word is read only once the synchronized write pointer shows it, so it is stable
# when sampled.
set fifo_words [get_cells {u_fill_fifo.g_entry*word* u_drain_fifo.g_entry*word*}]
set fifo_outputs [get_pins {u_fill_fifo.rd_data*/D u_drain_fifo.rd_data*/D}]
set_max_delay $core_period -ignore_clock_latency -from $fifo_words -to $fifo_outputs
set_false_path -hold -from $fifo_words -to $fifo_outputs

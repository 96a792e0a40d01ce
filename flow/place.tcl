set load_db $::env(STAGE_INPUT)
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]

# MEMORY CLOCK GATES
# Each memory's clock gate stands 3 um out from the memory's clock pin, on its pin edge, so
# that every gated clock net is short and alike. The gate is an ICGx3, which drives the
# memory's clock pin about 18 ps faster than the ICGx2 of the other gates at SS, so that the
# memories keep the clock arrival that the tree script aims at.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set memory_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} {
    continue
  }
  set pin [$memory findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  $gate swapMaster $memory_gate
  lassign [$pin getAvgXY] found x y
  set side [expr {[$memory getOrient] eq "MY" ? 3 : -3}]
  $gate setLocation [expr {$x + $side * $dbu}] $y
  $gate setPlacementStatus PLACED
}
detailed_placement

estimate_parasitics -placement

# DESIGN RULES
# The functional SDC holds scan_en and test_mode constant, and repair leaves such ports
# unbuffered unless told. scan_en reaches every scan flop and clock gate, so the router is
# told where it can be. Otherwise the plain repair runs.
if {![flow_hook place_design_rules]} {
  repair_design
}

# TIMING
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap

# SPARE CELLS
# Every register must have a cluster within 25 um, and every endpoint under 100 ps of setup
# at SS one within about 10 um, both Manhattan. The plan keeps 3 and 1 um for the moves of
# later stages, and takes endpoints up to 120 ps, since the tree costs some families tens of
# ps. One more cluster stands beside the reset synchronizers and the FIFOs' control
# registers, and each cluster in the south band, or near a NoC register, has a flop on each
# clock.
set spare_register_reach 22.0
set spare_endpoint_reach 9.0
set spare_endpoint_slack 120
set spare_spacing 0.5
# A level may name registers, by pattern, whose endpoints the placement's timing cannot judge;
# each gets a cluster within the endpoint reach as well.
set spare_named_endpoints {}
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
set demands {}
set noc_registers {}
set control_registers {}
foreach inst [$block getInsts] {
  if {![is_register_master [$inst getMaster]]} continue
  lassign [inst_center $inst] x y
  lappend demands [list $x $y [expr {round($spare_register_reach * $dbu)}]]
  if {[clock_port_of $inst] eq "noc_clk"} {
    lappend noc_registers [list $x $y]
  }
  set name [$inst getName]
  if {[regexp {^u_(core|noc)_reset} $name]
      || ([regexp {^u_(fill|drain)_fifo\.} $name] && ![regexp {\.(g_entry|rd_data)} $name])} {
    lappend control_registers [list $x $y]
  }
}
set register_count [llength $demands]
set endpoints 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $spare_endpoint_slack] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  lappend demands [list $x $y [expr {round($spare_endpoint_reach * $dbu)}]]
  incr endpoints
}
set named 0
foreach inst [$block getInsts] {
  foreach pattern $spare_named_endpoints {
    if {[string match $pattern [$inst getName]]} {
      lassign [inst_center $inst] x y
      lappend demands [list $x $y [expr {round($spare_endpoint_reach * $dbu)}]]
      incr named
      break
    }
  }
}
if {[llength $spare_named_endpoints] && !$named} {
  error "spares: no register matches [join $spare_named_endpoints { }]"
}

set sites [spare_sites 2 [expr {round(1.0 * $dbu)}]]
set center_x [expr {round([tcl::mathop::+ {*}[lmap place $control_registers {lindex $place 0}]] / double([llength $control_registers]))}]
set center_y [expr {round([tcl::mathop::+ {*}[lmap place $control_registers {lindex $place 1}]] / double([llength $control_registers]))}]
set seed 0
set seed_distance -1
set index 0
foreach site $sites {
  lassign $site - - - x y
  set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
  if {$seed_distance < 0 || $distance < $seed_distance} {
    set seed $index
    set seed_distance $distance
  }
  incr index
}
set width [expr {2 * [spare_flop_width] + [spare_gate_width]}]
set chosen [spare_plan $sites $demands [list $seed] [list [expr {$width + round($spare_spacing * $dbu)}] [expr {round($spare_spacing * $dbu)}]]]

set south_edge [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [continue]}
}]]
set cluster_sites {}
set flop_clocks {}
foreach index $chosen {
  set site [lindex $sites $index]
  lassign $site - - - x y
  set clocks {core_clk core_clk}
  if {$y < $south_edge} {
    set clocks {core_clk noc_clk}
  }
  foreach place $noc_registers {
    if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= round(25.0 * $dbu)} {
      set clocks {core_clk noc_clk}
      break
    }
  }
  lappend cluster_sites $site
  lappend flop_clocks $clocks
}
set places [spare_place_gates $cluster_sites $flop_clocks]
set file [open $::env(REPORTS)/spare_clusters.txt w]
puts $file "cluster row x_um y_um flop_clocks"
foreach place $places {
  lassign $place cluster row x y clocks
  puts $file [format "%02d %s %.3f %.3f %s" $cluster $row [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $clocks ,]]
}
close $file
puts [format "spares: %d clusters for %d registers and %d endpoints under %d ps, %d sites, the first %.1f um from the control registers' center" \
  [llength $places] $register_count $endpoints $spare_endpoint_slack [llength $sites] [expr {$seed_distance / double($dbu)}]]
if {$named} {
  puts "spares: $named named registers with a cluster within $spare_endpoint_reach um as well"
}

detailed_placement
improve_placement
check_placement -verbose
check_spares place

report_design_area
report_worst_slack -max
report_tns

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)

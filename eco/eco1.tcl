set load_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(REPORTS)

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "eco1: no cell $name"
  }
  return $found
}

proc instance {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $found
}

proc pin {inst name} {
  set found [$inst findITerm $name]
  if {$found eq "NULL"} {
    error "eco1: [$inst getName] has no pin $name"
  }
  return $found
}

# EXTRACTED TIMING
proc extracted_timing {label} {
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  set spef $::env(REPORTS)/eco1_$label.spef
  write_spef $spef
  foreach mode {func shift} {
    foreach corner $::corners {
      read_spef -corner ${mode}_[string tolower $corner] $spef
    }
  }
  foreach mode {func shift} {
    foreach corner $::corners {
      set scene ${mode}_[string tolower $corner]
      puts [format "eco1: %s %s setup %.2f ps, hold %.2f ps" $label $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
  }
}

extracted_timing before

# START
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

# OBJECTS OF THE CHANGE
# The core reset as the NoC side sees it, the fill FIFO's hold register and the gate that
# starts the framing hold from it. The register has one functional load besides the scan
# link to the next flop of its chain.
set seen [instance {core_reset_noc_seen_n$_DFF_P_}]
set clearing [instance {u_fill_fifo.wr_clearing$_DFF_P_}]
set reset_seen [[pin $seen QN] getNet]
set not_clearing [[pin $clearing QN] getNet]

set start_pins {}
set chain_pins {}
foreach iterm [$not_clearing getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend chain_pins $iterm
  } else {
    lappend start_pins $iterm
  }
}
if {[llength $start_pins] != 1 || [llength $chain_pins] != 1} {
  error "eco1: [$not_clearing getName] has [llength $start_pins] functional loads and [llength $chain_pins] scan links, not one each"
}
set start_pin [lindex $start_pins 0]
set next_link [lindex $chain_pins 0]
puts "eco1: hold start gate [[$start_pin getInst] getName] pin [[$start_pin getMTerm] getName]"
puts "eco1: scan link to [[$next_link getInst] getName]"

# NEW CELLS
# peer_running keeps the level of the core reset from the last NoC edge, with the polarity
# of the RTL, so the register pairs with the resynthesized one. A new reset during the hold
# is that register high while the reset is seen, and it starts the framing hold again.
set flop [odb::dbInst_create $block [master SDFHx1_ASAP7_75t_L] {u_fill_fifo.g_framing.peer_running$_DFF_P_}]
set level [odb::dbInst_create $block [master INVx1_ASAP7_75t_L] eco1_inv_reset_level]
set again [odb::dbInst_create $block [master NOR2x1_ASAP7_75t_L] eco1_nor_reset_again]
set restart [odb::dbInst_create $block [master OR2x2_ASAP7_75t_L] eco1_or_hold_restart]
set added [list $flop $level $again $restart]

set level_net [odb::dbNet_create $block eco1_reset_level]
set running_net [odb::dbNet_create $block eco1_peer_running_n]
set again_net [odb::dbNet_create $block eco1_reset_again]
set restart_net [odb::dbNet_create $block eco1_hold_restart]

[pin $level A] connect $reset_seen
[pin $level Y] connect $level_net
[pin $flop D] connect $level_net
[pin $flop CLK] connect [[pin $clearing CLK] getNet]
[pin $flop SE] connect [[pin $clearing SE] getNet]
[pin $flop QN] connect $running_net
[pin $again A] connect $running_net
[pin $again B] connect $level_net
[pin $again Y] connect $again_net
[pin $restart A] connect $not_clearing
[pin $restart B] connect $again_net
[pin $restart Y] connect $restart_net
$start_pin disconnect
$start_pin connect $restart_net

# The new register joins the chain of the hold register, right after it.
$next_link disconnect
[pin $flop SI] connect $not_clearing
$next_link connect $running_net

foreach inst $added {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name in {VDD VSS}} {
      $iterm connect [$block findNet $name]
    }
  }
}

# PLACEMENT
# The new cells go onto sites freed of fill beside the hold register, where all their pins
# but the reset's are. Every other cell is locked while they are legalized.
set anchor [$clearing getBBox]
set window_x0 [expr {[$anchor xMin] - round(1.5 * $dbu)}]
set window_x1 [expr {[$anchor xMax] + round(1.5 * $dbu)}]
set window_y0 [expr {[$anchor yMin] - round(0.27 * $dbu)}]
set window_y1 [expr {[$anchor yMax] + round(0.27 * $dbu)}]
set freed {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $window_x0 || [$box xMin] >= $window_x1 || [$box yMax] <= $window_y0 || [$box yMin] >= $window_y1} {
    continue
  }
  lappend freed [$inst getName]
  odb::dbInst_destroy $inst
}
puts "eco1: [llength $freed] fill cells removed beside the hold register"

set x [expr {([$anchor xMin] + [$anchor xMax]) / 2}]
set y [$anchor yMin]
foreach inst $added {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 1]
  }
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco1: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Nothing placed before may have moved.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] ne [$inst getLocation]} {
    puts "eco1: moved $name"
    incr moved
  }
}
if {$moved > 0} {
  error "eco1: $moved cells moved"
}

# ROUTING
# Every net that gained or lost a pin is routed again from its guides.
set reroute [list $reset_seen $not_clearing $level_net $running_net $again_net $restart_net \
  [[pin $flop CLK] getNet] [[pin $flop SE] getNet] [$start_pin getNet]]
set reroute [lsort -unique $reroute]
global_route -start_incremental
foreach net $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [llength $added] cells added, [llength $reroute] nets routed again: [join [lmap net $reroute {$net getName}] {, }]"
global_route -end_incremental
detailed_route -output_drc $reports/eco1_route_drc.rpt -verbose 1

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# CHECKS
drt::check_drc -output_file $reports/eco1_drc.rpt
set file [open $reports/eco1_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set faults [check_wiring]
puts "eco1: $violations router violations, $faults wiring faults"
if {$violations > 0} {
  error "eco1: $violations router violations left"
}

extracted_timing after

# Paths through the new cells and the moved scan link, at each corner and mode.
proc touched_slack {pins} {
  set worst_setup ""
  set worst_hold ""
  foreach mode {func shift} {
    foreach corner $::corners {
      set scene ${mode}_[string tolower $corner]
      foreach check {max min} {
        set worst ""
        foreach pin $pins {
          with_output_to_variable text [list report_checks -through $pin -path_delay $check -scene $scene \
            -format end -digits 2]
          foreach {match slack} [regexp -all -inline {(-?\d+\.\d+)\s*\(?(?:MET|VIOLATED)} $text] {
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
            }
          }
        }
        if {$worst eq ""} {
          error "eco1: no $check path through the change in $scene"
        }
        puts [format "eco1: through the change %s %s %s ps" $scene [expr {$check eq "max" ? "setup" : "hold"}] $worst]
        if {$check eq "max" && ($worst_setup eq "" || $worst < $worst_setup)} {
          set worst_setup $worst
        }
        if {$check eq "min" && ($worst_hold eq "" || $worst < $worst_hold)} {
          set worst_hold $worst
        }
      }
    }
  }
  return [list $worst_setup $worst_hold]
}

# The block held hold to a 12 ps margin before the change, so only paths through the change
# can fall below it. The stage stops there rather than let a repair reach other paths.
set hold_margin 12
lassign [touched_slack [list [pin $restart Y] [pin $flop D] [pin $flop SI] $next_link]] touched_setup touched_hold
if {$touched_setup < 0 || $touched_hold < $hold_margin} {
  error "eco1: paths through the change need repair: setup $touched_setup ps, hold $touched_hold ps"
}

# SCAN CHAINS
# The chain table of release 1.0 with the new register counted in its chain, which is found
# by following the scan links from the register to its scan_out port. A link may pass
# through hold buffers, and a register's output also has functional loads.
proc next_stop {net} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set next_front {}
    foreach candidate $front {
      foreach bterm [$candidate getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$candidate getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend next_front [[$inst getFirstOutput] getNet]
        }
      }
    }
    set front $next_front
  }
  error "eco1: no scan input or scan_out port after [$net getName]"
}

set net $running_net
set links 0
while 1 {
  lassign [next_stop $net] kind stop
  if {$kind eq "port"} {
    break
  }
  set net [[$stop findITerm QN] getNet]
  incr links
  if {$links > 2000} {
    error "eco1: the chain of the new register does not end"
  }
}
if {![regexp {^scan_out\[(\d+)\]$} $stop -> chain]} {
  error "eco1: the chain of the new register ends at '$stop', not at a scan_out port"
}
puts "eco1: the new register is in chain $chain, $links flops before its end"

set file [open $::env(ECO_CHAINS_IN)]
set lines [split [string trim [read $file]] \n]
close $file
set out [list [lindex $lines 0]]
set found 0
foreach line [lrange $lines 1 end] {
  if {![regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(.*)$} $line -> number clock length ends]} {
    error "eco1: unparsed line '$line' in $::env(ECO_CHAINS_IN)"
  }
  if {$number == $chain} {
    set line [format "%2d %-8s %5d %s" $number $clock [expr {$length + 1}] $ends]
    incr found
  }
  lappend out $line
}
if {$found != 1} {
  error "eco1: chain $chain is not in $::env(ECO_CHAINS_IN)"
}
set file [open $::env(ECO_CHAINS_OUT) w]
puts $file [join $out \n]
close $file

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)

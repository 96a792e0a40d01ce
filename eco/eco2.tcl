set load_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(ECO_NETS)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(REPORTS)

proc pin {inst name} {
  set found [$inst findITerm $name]
  if {$found eq "NULL"} {
    error "eco2: [$inst getName] has no pin $name"
  }
  return $found
}

proc net {name} {
  set found [$::block findNet $name]
  if {$found eq "NULL"} {
    error "eco2: no net $name"
  }
  return $found
}

proc register {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$prefix\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco2: [llength $found] registers named $prefix"
  }
  return [lindex $found 0]
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

# EXTRACTED TIMING
proc extracted_timing {label} {
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  set spef $::env(REPORTS)/eco2_$label.spef
  write_spef $spef
  foreach mode {func shift} {
    foreach corner $::corners {
      read_spef -corner ${mode}_[string tolower $corner] $spef
    }
  }
  set slacks {}
  foreach mode {func shift} {
    foreach corner $::corners {
      set scene ${mode}_[string tolower $corner]
      set setup [sta::worst_slack -max -scene $scene]
      set hold [sta::worst_slack -min -scene $scene]
      puts [format "eco2: %s %s setup %.2f ps, hold %.2f ps" $label $scene $setup $hold]
      lappend slacks $scene $setup $hold
    }
  }
  return $slacks
}

set slacks_before [extracted_timing before]

# SPARES
# Free spares by cluster and cell, each with its place. A cluster's place is that of its
# low tie.
set spares [dict create]
set cluster_places [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_([A-Za-z0-9]+)_(\d+)(?:_(.+))?$} $name -> cluster cell index clock]} {
    continue
  }
  set kind [expr {$clock eq "" ? $cell : "$cell/$clock"}]
  set cells [expr {[dict exists $spares $cluster] ? [dict get $spares $cluster] : [dict create]}]
  dict lappend cells $kind $inst
  dict set spares $cluster $cells
  if {$cell eq "TIELOx1"} {
    dict set cluster_places $cluster [center [$inst getBBox]]
  }
}

proc free_count {cluster kind} {
  set cells [dict get $::spares $cluster]
  expr {[dict exists $cells $kind] ? [llength [dict get $cells $kind]] : 0}
}

proc take {cluster kind} {
  set cells [dict get $::spares $cluster]
  set inst [lindex [dict get $cells $kind] 0]
  dict set cells $kind [lrange [dict get $cells $kind] 1 end]
  dict set ::spares $cluster $cells
  lappend ::used $inst
  return $inst
}

# The cluster nearest a place that still holds the cells asked for.
proc nearest_cluster {place needs} {
  set best ""
  set best_distance 0
  dict for {cluster cells} $::spares {
    set enough 1
    foreach {kind count} $needs {
      if {[free_count $cluster $kind] < $count} {
        set enough 0
      }
    }
    if {!$enough} continue
    set span [distance $place [dict get $::cluster_places $cluster]]
    if {$best eq "" || $span < $best_distance} {
      set best $cluster
      set best_distance $span
    }
  }
  if {$best eq ""} {
    error "eco2: no cluster holds $needs"
  }
  return $best
}

# The cluster for a gate between a driver and its loads. Each load loses the detour through
# the cluster, at about half a picosecond a micron at SS on these nets, from its slack before
# the fix, and the cluster that leaves the largest worst margin is taken.
set detour_ps_per_micron 0.5

proc gate_cluster {driver_place load_places load_slacks kind} {
  set best ""
  set best_margin 0
  dict for {cluster cells} $::spares {
    if {[free_count $cluster $kind] < 1} continue
    set place [dict get $::cluster_places $cluster]
    set margin ""
    foreach load $load_places slack $load_slacks {
      set detour [expr {[distance $driver_place $place] + [distance $place $load] - [distance $driver_place $load]}]
      set left [expr {$slack - $::detour_ps_per_micron * $detour / double($::dbu)}]
      if {$margin eq "" || $left < $margin} {
        set margin $left
      }
    }
    if {$best eq "" || $margin > $best_margin} {
      set best $cluster
      set best_margin $margin
    }
  }
  if {$best eq ""} {
    error "eco2: no cluster holds $kind"
  }
  return $best
}

proc take_near {cluster kind} {
  if {[free_count $cluster $kind] > 0} {
    return [take $cluster $kind]
  }
  take [nearest_cluster [dict get $::cluster_places $cluster] [list $kind 1]] $kind
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco2: [$net getName] has no driver"
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]]} {
    error "eco2: [$net getName] reaches a port"
  }
  return $loads
}

# CONNECTIONS
# A spare's input leaves its tie net, and its output, which is open, takes a new net.
set touched {}
set created {}
set used {}

# Spares and their tie nets are dont_touch, which also bars a change of their connections,
# so each keeps it but for the moment of the change.
proc attach {inst pin_name net} {
  set iterm [pin $inst $pin_name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  lappend ::touched [$net getName]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco2: net $name exists"
  }
  lappend ::created $name
  odb::dbNet_create $::block $name
}

# WAIT CHAIN
# One FIFO side waits while the other side holds: the other side's registered hold passes
# through two spare flops of this side's clock, and a spare gate adds it to this side's hold
# where that hold's one root drives every copy of it. The flops keep the polarity of the
# resynthesized registers, so the inverters stand before each stage.
proc wait_chain {label source_n root root_inverted} {
  set root_net [net $root]
  set loads [input_loads $root_net]
  set driver_place [center [[[driver_of $root_net] getInst] getBBox]]
  set load_places [lmap iterm $loads {center [[$iterm getInst] getBBox]}]
  set load_slacks [lmap iterm $loads {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max
  }]
  set gate [expr {$root_inverted ? "AND2x2" : "OR2x2"}]
  set gate_cluster [gate_cluster $driver_place $load_places $load_slacks $gate]
  set sync_cluster [nearest_cluster [dict get $::cluster_places $gate_cluster] {SDFHx1/core_clk 2}]

  set first [take $sync_cluster SDFHx1/core_clk]
  set second [take $sync_cluster SDFHx1/core_clk]
  set join [take $gate_cluster $gate]
  set first_inverter [take_near $sync_cluster INVx2]
  set second_inverter [take_near $sync_cluster INVx2]

  set sync_d [new_net eco2_${label}_hold_sync_d]
  set first_n [new_net eco2_${label}_hold_first_n]
  set second_d [new_net eco2_${label}_hold_second_d]
  set peer_hold_n [new_net eco2_${label}_peer_hold_n]
  set waits [new_net eco2_${label}_hold[expr {$root_inverted ? "_n" : ""}]]

  attach $first_inverter A [net $source_n]
  attach $first_inverter Y $sync_d
  attach $first D $sync_d
  attach $first QN $first_n
  attach $second_inverter A $first_n
  attach $second_inverter Y $second_d
  attach $second D $second_d
  attach $second QN $peer_hold_n

  if {$root_inverted} {
    set peer $peer_hold_n
  } else {
    set peer [new_net eco2_${label}_peer_hold]
    set third_inverter [take_near $gate_cluster INVx2]
    attach $third_inverter A $peer_hold_n
    attach $third_inverter Y $peer
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $waits
  }
  attach $join A $root_net
  attach $join B $peer
  attach $join Y $waits

  set place [dict get $::cluster_places $gate_cluster]
  puts [format "eco2: %s: %s %s in cluster %s, %s um from the root's driver, farthest of %d loads %s um, least slack before %.1f ps; synchronizer %s, %s" \
    $label $gate [$join getName] $gate_cluster [microns [distance $driver_place $place]] [llength $loads] \
    [microns [tcl::mathfunc::max {*}[lmap load $load_places {distance $place $load}]]] \
    [tcl::mathfunc::min {*}$load_slacks] [$first getName] [$second getName]]
}

# The drain FIFO's NoC side had no register of its hold, since nothing read it: a spare
# NoC flop becomes that register.
set drain_noc_hold $eco_nets(drain_noc_hold)
if {$eco_nets(drain_noc_hold_inverted)} {
  if {![llength $eco_nets(drain_noc_hold_true)]} {
    error "eco2: the drain FIFO's NoC side hold has no net of true polarity"
  }
  set drain_noc_hold [lindex $eco_nets(drain_noc_hold_true) 0]
}
set hold_place [center [[[driver_of [net $drain_noc_hold]] getInst] getBBox]]
set noc_cluster [nearest_cluster $hold_place {SDFHx1/noc_clk 1}]
set clearing [take $noc_cluster SDFHx1/noc_clk]
set clearing_n [new_net eco2_drain_rd_clearing_n]
attach $clearing D [net $drain_noc_hold]
attach $clearing QN $clearing_n
puts [format "eco2: drain: NoC side hold register %s, %s um from the hold's driver" \
  [$clearing getName] [microns [distance $hold_place [dict get $cluster_places $noc_cluster]]]]

set fill_source [[pin [register u_fill_fifo.wr_clearing] QN] getNet]
wait_chain fill [$fill_source getName] $eco_nets(fill_core_hold) $eco_nets(fill_core_hold_inverted)
wait_chain drain eco2_drain_rd_clearing_n $eco_nets(drain_core_hold) $eco_nets(drain_core_hold_inverted)

set touched [lsort -unique $touched]
set_spare_property spare_used [join [lmap inst $used {$inst getName}] " "]
puts "eco2: [llength $used] spares used, [llength $created] nets created, [llength $touched] nets touched"

# ROUTING
# Only the nets whose pins changed are routed again, the spares' tie nets among them. No
# cell moves, so the fill stays as it is.
global_route -start_incremental
foreach name $touched {
  set wire [[net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco2_route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $reports/eco2_antennas.rpt]
if {$antennas > 0} {
  error "eco2: $antennas antenna violations"
}
drt::check_drc -output_file $reports/eco2_drc.rpt
set file [open $reports/eco2_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set wiring_faults "not checked"
flow_hook wiring_check
puts "eco2: $violations router violations; wiring faults: $wiring_faults"
if {$violations > 0} {
  error "eco2: $violations router violations"
}

check_spares eco2

# The database and DEF are written before any extraction, which drops the router's patches.
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)

# TIMING AFTER
# The constraints of the fix name the new synchronizers by their input nets.
set ::env(FUNC_SDC) $::env(ECO_FUNC_SDC)
set ::env(SHIFT_SDC) $::env(ECO_SHIFT_SDC)
read_modes
set slacks_after [extracted_timing after]

set file [open $reports/eco2.txt w]
puts $file "spare cell"
foreach inst $used {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
puts $file "\nscene setup_before hold_before setup_after hold_after"
foreach {scene setup hold} $slacks_before {scene_after setup_after hold_after} $slacks_after {
  puts $file [format "%s %.2f %.2f %.2f %.2f" $scene $setup $hold $setup_after $hold_after]
}
close $file

set worst_setup [tcl::mathfunc::min {*}[lmap {scene setup hold} $slacks_after {set setup}]]
set worst_hold [tcl::mathfunc::min {*}[lmap {scene setup hold} $slacks_after {set hold}]]
if {$worst_setup < 0 || $worst_hold < 0} {
  error [format "eco2: setup %.2f ps, hold %.2f ps after the fix" $worst_setup $worst_hold]
}

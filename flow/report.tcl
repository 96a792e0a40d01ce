set load_db $::env(STAGE_INPUT)
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix $::env(REPORTS)/placed
set faults {}

estimate_parasitics -placement

# CONSTRAINTS
# Every endpoint is timed and every register is clocked.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > ${prefix}_check_setup.txt
set file [open ${prefix}_check_setup.txt]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
  lappend faults "check_setup: see ${prefix}_check_setup.txt"
}

# PLACEMENT
if {[catch {check_placement -verbose -report_file_name ${prefix}_placement.txt} message]} {
  lappend faults "check_placement: $message"
}

# Macros lie in the core, on the placement grid, in N or FN, apart and out of the keep-out.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name $box]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name is in [$inst getOrient], not N or FN"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend faults "$name is off the placement grid"
  }
  if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
    lappend faults "$name reaches into the keep-out"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed ([$inst getPlacementStatus])"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a box_a
    lassign $second name_b box_b
    if {[string compare $name_a $name_b] < 0 && [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
        && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      lappend faults "$name_a overlaps $name_b"
    }
  }
}
if {[llength $macros] != 18} {
  lappend faults "[llength $macros] macros, not 18"
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "check_power_grid $net: $message"
  }
}

# SCAN
# Every scan flop sits in one of the 16 chains, and scan_en fans out through a tree.
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
      incr loose
    }
  }
}
if {$loose > 0} {
  lappend faults "$loose scan flops are in no chain"
}
# Repairs may put buffers or pairs of inverters between the last flop and scan_out.
proc driver_cell {net} {
  set inversions 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[$driver getMaster] getName]
    if {[string match INV* $cell]} {
      incr inversions
    } elseif {![string match BUF* $cell]} {
      return [expr {$inversions % 2 ? "$cell inverted" : $cell}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
for {set chain 0} {$chain < 16} {incr chain} {
  set cell [driver_cell [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {![regexp {^SDFH\S*$} $cell]} {
    lappend faults "scan_out\[$chain\] is driven by '$cell', not by a scan flop"
  }
}
set scan_en_loads [llength [[$block findNet scan_en] getITerms]]
if {$scan_en_loads > 32} {
  lappend faults "scan_en drives $scan_en_loads pins without a buffer tree"
}

# TIMING
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} \
  -digits 1 > ${prefix}_timing.rpt
report_checks -path_delay max -format end -group_path_count 200 > ${prefix}_endpoints.rpt

# SUMMARY
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set summary [format "wns_ps %.1f\ntns_ps %.1f\nworst_slack_ps %.1f\ncells %d\nslvt_share_pct %.1f\nutilization_pct %.1f\n" \
  [expr {min($wns, 0.0)}] $tns $wns $cells [expr {100.0 * $slvt / $cells}] [expr {100.0 * $used / $core_area}]]
set file [open ${prefix}_summary.txt w]
puts -nonewline $file $summary
close $file
puts $summary

if {100.0 * $slvt / $cells > $::env(SLVT_LIMIT)} {
  lappend faults [format "SLVT share %.1f%% over %s%%" [expr {100.0 * $slvt / $cells}] $::env(SLVT_LIMIT)]
}

if {[llength $faults] > 0} {
  error "report: [llength $faults] faults:\n[join $faults \n]"
}

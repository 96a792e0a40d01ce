# SPARE CELLS
# A cluster holds what one small fix needs, so that a later fix can be made in metal alone.
# Its gates and tie cells go in at placement, its two flops at the clock tree, and every
# stage checks them before it writes its database.
set spare_flavour _ASAP7_75t_L
set spare_gates {TIELOx1 1 TIEHIx1 1 INVx2 2 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AO22x1 1 XOR2x1 1}
set spare_high_cells {TIEHIx1 NAND2x1 AND2x2 AO22x1}
set spare_flop SDFHx1
set spare_halo 2.0

proc spare_name {cluster cell index} {
  format "spare_%02d_%s_%d" $cluster $cell $index
}

proc spare_master {cell} {
  set master [[ord::get_db] findMaster $cell$::spare_flavour]
  if {$master eq "NULL"} {
    error "spares: no cell $cell$::spare_flavour"
  }
  return $master
}

proc spare_property {name {default ""}} {
  set property [odb::dbStringProperty_find [ord::get_db_block] $name]
  if {$property eq "NULL"} {
    return $default
  }
  return [$property getValue]
}

proc set_spare_property {name value} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block $name]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block $name $value
  } else {
    $property setValue $value
  }
}

# The flops' slot lies west of the tie cells, in the cluster's row.
proc spare_flop_width {} {
  [spare_master $::spare_flop] getWidth
}

proc spare_gate_width {} {
  set width 0
  foreach {cell count} $::spare_gates {
    incr width [expr {$count * [[spare_master $cell] getWidth]}]
  }
  return $width
}

# REGISTERS
proc is_register_master {master} {
  regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port behind a register, through buffers, inverters and clock gates.
proc clock_port_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? [$cell findITerm CLK] : ""}]
    if {$input eq ""} {
      foreach candidate [$cell getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          set input $candidate
          break
        }
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# SITES
# Places in the rows where a whole cluster fits, away from macros and their halo, hard
# blockages and fixed cells, as {row x y center_x center_y} with x at the flops' slot.
proc spare_sites {row_step x_step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::spare_halo * $dbu)}]
  set width [expr {2 * [spare_flop_width] + [spare_gate_width]}]
  set obstacles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$inst isFixed]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set sites {}
  set rows [$block getRows]
  set bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  foreach row $rows {
    set box [$row getBBox]
    if {(([$box yMin] - $bottom) / [[$row getSite] getHeight]) % $row_step != 0} continue
    set y0 [$box yMin]
    set y1 [$box yMax]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$oy1 <= $y0 || $oy0 >= $y1} continue
      set cut {}
      foreach span $free {
        lassign $span a b
        if {$ox1 <= $a || $ox0 >= $b} {
          lappend cut $span
          continue
        }
        if {$ox0 > $a} { lappend cut [list $a $ox0] }
        if {$ox1 < $b} { lappend cut [list $ox1 $b] }
      }
      set free $cut
    }
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    foreach span $free {
      lassign $span a b
      set x [expr {$origin + (($a - $origin + $site_width - 1) / $site_width) * $site_width}]
      while {$x + $width <= $b} {
        lappend sites [list $row $x $y0 [expr {$x + $width / 2}] [expr {($y0 + $y1) / 2}]]
        incr x [expr {(($x_step + $site_width - 1) / $site_width) * $site_width}]
      }
    }
  }
  return $sites
}

# PLAN
# A greedy cover: each demand {x y radius} needs a cluster within its radius, Manhattan.
# Seeds are taken first. The site that serves most open demands is taken next, and sites
# within the spacing box {dx dy} of one taken are dropped, until every demand is served.
proc spare_plan {sites demands seeds spacing} {
  lassign $spacing space_x space_y
  set bin 5000
  set by_bin [dict create]
  set index 0
  foreach demand $demands {
    lassign $demand x y radius
    dict lappend by_bin "[expr {$x / $bin}] [expr {$y / $bin}]" $index
    incr index
  }
  set largest [tcl::mathfunc::max {*}[lmap demand $demands {lindex $demand 2}]]
  set reach [expr {$largest / $bin + 1}]
  set serves {}
  set gain {}
  set served_by [lrepeat [llength $demands] {}]
  set site_index 0
  foreach site $sites {
    lassign $site row x y cx cy
    set served {}
    set bx [expr {$cx / $bin}]
    set by [expr {$cy / $bin}]
    for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
      for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
        if {![dict exists $by_bin "$i $j"]} continue
        foreach d [dict get $by_bin "$i $j"] {
          lassign [lindex $demands $d] dx dy radius
          if {abs($dx - $cx) + abs($dy - $cy) <= $radius} {
            lappend served $d
            lset served_by $d end+1 $site_index
          }
        }
      }
    }
    lappend serves $served
    lappend gain [llength $served]
    incr site_index
  }
  set open [lrepeat [llength $demands] 1]
  set left [llength $demands]
  set alive [lrepeat [llength $sites] 1]
  set chosen {}
  set queue $seeds
  while {$left > 0 || [llength $queue]} {
    if {[llength $queue]} {
      set queue [lassign $queue best]
    } else {
      set best -1
      set best_gain 0
      for {set s 0} {$s < [llength $sites]} {incr s} {
        if {[lindex $alive $s] && [lindex $gain $s] > $best_gain} {
          set best $s
          set best_gain [lindex $gain $s]
        }
      }
      if {$best < 0} {
        set stranded {}
        for {set d 0} {$d < [llength $demands]} {incr d} {
          if {[lindex $open $d]} { lappend stranded [lindex $demands $d] }
        }
        error "spares: [llength $stranded] demands have no site in reach, first [lrange $stranded 0 4]"
      }
    }
    lappend chosen $best
    foreach d [lindex $serves $best] {
      if {![lindex $open $d]} continue
      lset open $d 0
      incr left -1
      foreach s [lindex $served_by $d] {
        lset gain $s [expr {[lindex $gain $s] - 1}]
      }
    }
    lassign [lindex $sites $best] - - - bx by
    for {set s 0} {$s < [llength $sites]} {incr s} {
      lassign [lindex $sites $s] - - - sx sy
      if {abs($sx - $bx) < $space_x && abs($sy - $by) < $space_y} {
        lset alive $s 0
      }
    }
  }
  return $chosen
}

# GATES
# Each cluster in one row: the flops' slot, held by a blockage until the tree stage, then
# the tie cells and the gates. Inputs of NAND, AND and AO22 go to the high tie, all others
# to the low one, and every output stays open.
proc spare_place_gates {sites flop_clocks} {
  set block [ord::get_db_block]
  set cluster 0
  set places {}
  foreach site $sites clocks $flop_clocks {
    lassign $site row x y
    set orient [$row getOrient]
    set low [odb::dbNet_create $block [format "spare_%02d_lo" $cluster]]
    set high [odb::dbNet_create $block [format "spare_%02d_hi" $cluster]]
    set slot_end [expr {$x + 2 * [spare_flop_width]}]
    odb::dbBlockage_create $block $x $y $slot_end [expr {$y + [[$row getSite] getHeight]}]
    set cursor $slot_end
    foreach {cell count} $::spare_gates {
      set master [spare_master $cell]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master [spare_name $cluster $cell $index]]
        $inst setOrient $orient
        $inst setLocation $cursor $y
        $inst setPlacementStatus FIRM
        incr cursor [$master getWidth]
        set tie [expr {$cell in $::spare_high_cells ? $high : $low}]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} continue
          if {[$mterm getIoType] eq "INPUT" || $cell in {TIELOx1 TIEHIx1}} {
            $iterm connect $tie
          }
        }
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    lappend places [list $cluster [$row getName] $x $y $clocks]
    incr cluster
  }
  set_spare_property spare_clusters $cluster
  set_spare_property spare_flop_clocks $flop_clocks
  set_spare_property spare_flops_added 0
  return $places
}

# FLOPS
# Added just ahead of the tree, in their slot, on the ungated root net of their clock, so
# that the tree builder balances them with the registers. They stay free until the tree is
# built, since the tree builder stops on a dont_touch sink.
proc spare_root_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

proc spare_add_flops {} {
  set block [ord::get_db_block]
  set clusters [spare_property spare_clusters 0]
  set flop_clocks [spare_property spare_flop_clocks]
  set master [spare_master $::spare_flop]
  set flops {}
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set tie [$block findInst [spare_name $cluster TIELOx1 0]]
    if {$tie eq "NULL"} {
      error "spares: cluster $cluster has no low tie"
    }
    set low [$block findNet [format "spare_%02d_lo" $cluster]]
    lassign [$tie getLocation] tie_x y
    set x [expr {$tie_x - 2 * [$master getWidth]}]
    set released 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] == $x && [$box yMin] == $y && [$box xMax] == $tie_x} {
        odb::dbBlockage_destroy $blockage
        incr released
      }
    }
    if {$released != 1} {
      error "spares: cluster $cluster has $released flop slots"
    }
    set index 0
    foreach clock [lindex $flop_clocks $cluster] {
      set inst [odb::dbInst_create $block $master [spare_name $cluster $::spare_flop $index]_$clock]
      $inst setOrient [$tie getOrient]
      $inst setLocation [expr {$x + $index * [$master getWidth]}] $y
      $inst setPlacementStatus FIRM
      $low setDoNotTouch 0
      foreach pin {D SI SE} {
        [$inst findITerm $pin] connect $low
      }
      $low setDoNotTouch 1
      [$inst findITerm CLK] connect [spare_root_net $clock]
      lappend flops $inst
      incr index
    }
  }
  set_spare_property spare_flops_added 1
  return $flops
}

proc spare_keep_flops {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match $::spare_flop* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# CHECK
# Every stage ends here: each cluster must hold its cells, unresized, dont_touch and fixed
# in place, its inputs on its own ties and its outputs open, and the flops clocked. A spare
# that a metal fix has taken into use is listed in spare_used: its inputs may leave the ties,
# and its output must drive a load.
proc net_has_load {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      return 1
    }
  }
  return 0
}

proc check_spares {stage} {
  set block [ord::get_db_block]
  set clusters [spare_property spare_clusters 0]
  set flop_clocks [spare_property spare_flop_clocks]
  set flops_added [spare_property spare_flops_added 0]
  set used [dict create]
  foreach name [split [spare_property spare_used] " "] {
    if {$name ne ""} {
      dict set used $name 1
    }
  }
  set faults {}
  set expected [dict create]
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    foreach {cell count} $::spare_gates {
      for {set index 0} {$index < $count} {incr index} {
        dict set expected [spare_name $cluster $cell $index] [list $cluster $cell]
      }
    }
    if {$flops_added} {
      set index 0
      foreach clock [lindex $flop_clocks $cluster] {
        dict set expected [spare_name $cluster $::spare_flop $index]_$clock [list $cluster $::spare_flop]
        incr index
      }
    }
  }
  foreach name [dict keys $used] {
    if {![dict exists $expected $name]} {
      lappend faults "$name is in use but not a spare of the plan"
    }
  }
  set found 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    incr found
    if {![dict exists $expected $name]} {
      lappend faults "$name is not in the plan"
      continue
    }
    lassign [dict get $expected $name] cluster cell
    dict unset expected $name
    if {[[$inst getMaster] getName] ne "$cell$::spare_flavour"} {
      lappend faults "$name is now [[$inst getMaster] getName]"
    }
    if {![$inst isDoNotTouch] && ($cell ne $::spare_flop || $stage ne "cts_before_tree")} {
      lappend faults "$name lost dont_touch"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    set low [format "spare_%02d_lo" $cluster]
    set high [format "spare_%02d_hi" $cluster]
    set tie [expr {$cell in $::spare_high_cells ? $high : $low}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {$cell eq $::spare_flop && $pin eq "CLK"} {
        if {$net_name eq "" || [string match spare_* $net_name]} {
          lappend faults "$name has no clock"
        }
      } elseif {[dict exists $used $name]} {
        if {[$mterm getIoType] eq "OUTPUT" && ![net_has_load $net]} {
          lappend faults "$name/$pin is in use but [expr {$net_name eq "" ? "open" : "drives $net_name, which has no load"}]"
        }
      } elseif {[$mterm getIoType] eq "INPUT" || $cell in {TIELOx1 TIEHIx1}} {
        if {$net_name ne $tie} {
          lappend faults "$name/$pin is on '$net_name', not $tie"
        }
      } elseif {$net_name ne ""} {
        lappend faults "$name/$pin drives $net_name"
      }
    }
  }
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    foreach suffix {lo hi} {
      set net [$block findNet [format "spare_%02d_$suffix" $cluster]]
      if {$net eq "NULL"} {
        lappend faults "no net spare_[format %02d $cluster]_$suffix"
        continue
      }
      foreach iterm [$net getITerms] {
        if {![string match [format "spare_%02d_*" $cluster] [[$iterm getInst] getName]]} {
          lappend faults "[$net getName] reaches [[$iterm getInst] getName]"
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend faults "[$net getName] reaches a port"
      }
    }
  }
  foreach name [dict keys $expected] {
    lappend faults "$name is missing"
  }
  if {[llength $faults]} {
    error "spares: $stage: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
  }
  set state "all in place, tied and open"
  if {[dict size $used]} {
    set state "[dict size $used] in use, all in place, the others tied and open"
  }
  puts "spares: $stage: $clusters clusters, $found cells[expr {$flops_added ? " with their flops" : ""}], $state"
}

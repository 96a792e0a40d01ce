#!/bin/sh
# openroad passes no arguments to its script, so they travel in the environment. \
CHECK_FLOORPLAN_ARGS=$(printf '%s\n' "$@") exec openroad -exit -no_init -no_splash "$0"

set usage {usage: check_floorplan.tcl --def FILE --stage floorplan|place|cts|route|final --targets FILE [--lef FILE]... [--before-stitching] [--unchained PATTERN]... [--used-spares FILE]}
set chain_count 16
set noc_chains {0 1}
set top_signal_level 7
set keepout_top_level 4

# ARGUMENTS
if {[llength $::argv]} {
  set words $::argv
} elseif {[info exists ::env(CHECK_FLOORPLAN_ARGS)]} {
  set words [split [string trim $::env(CHECK_FLOORPLAN_ARGS) "\n"] "\n"]
} else {
  set words {}
}
set def_file ""
set stage ""
set targets_file ""
set lefs {}
set before_stitching 0
set unchained {}
set used_spares_file ""
while {[llength $words]} {
  set words [lassign $words word]
  switch -- $word {
    --def { set words [lassign $words def_file] }
    --stage { set words [lassign $words stage] }
    --targets {
      set words [lassign $words path]
      if {$targets_file ne "" && [file normalize $path] ne [file normalize $targets_file]} {
        puts "FAIL arguments: two targets files, $targets_file and $path\n$usage"
        exit 2
      }
      set targets_file $path
    }
    --lef { set words [lassign $words lef]; lappend lefs $lef }
    --before-stitching { set before_stitching 1 }
    --unchained { set words [lassign $words pattern]; lappend unchained $pattern }
    --used-spares { set words [lassign $words used_spares_file] }
    default { puts "FAIL arguments: unknown word '$word'\n$usage"; exit 2 }
  }
}
if {$def_file eq "" || $stage ni {floorplan place cts route final} || $targets_file eq ""} {
  puts "FAIL arguments: --def, --stage and --targets are required\n$usage"
  exit 2
}
if {![llength $lefs]} {
  set kit $::env(FLOW_HOME)/platforms/asap7/lef
  set lefs [list $kit/asap7_tech_1x_201209.lef]
  foreach flavour {R L SL} { lappend lefs $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x21} { lappend lefs $kit/$macro.lef }
}
if {![llength $unchained]} {
  set unchained {*u_core_reset* *u_noc_reset*}
}

# RESULTS
set failures 0
proc result {passed name text} {
  if {$passed} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

proc listed {items {most 10}} {
  set shown [lrange $items 0 [expr {$most - 1}]]
  if {[llength $items] > $most} { lappend shown "and [expr {[llength $items] - $most}] more" }
  return [join $shown ", "]
}

# TARGETS
# The level's file holds plain `set NAME VALUE` lines, so it is read as data, not run.
proc read_targets {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set found [dict create]
  set number 0
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} continue
    if {[catch {llength $text} count] || $count != 3 || [lindex $text 0] ne "set"} {
      error "line $number is not a set line: $text"
    }
    dict set found [lindex $text 1] [lindex $text 2]
  }
  return $found
}

if {[catch {read_targets $targets_file} targets]} {
  result 0 targets "cannot read $targets_file: $targets"
  exit 1
}
set target_faults {}
foreach name {die_area_max utilization_target utilization_tolerance aspect_min aspect_max ring_margin macro_halo} {
  if {![dict exists $targets $name] || ![string is double -strict [dict get $targets $name]]} {
    lappend target_faults "$name is missing or not a number"
  } else {
    set $name [dict get $targets $name]
  }
}
foreach name {level_name keepout_share keepout_side} {
  set $name [expr {[dict exists $targets $name] ? [dict get $targets $name] : ""}]
}
# Exactly one of the two sets the keep-out: a share of the die height or a fixed side in um.
set keepout_rules {}
foreach name {keepout_share keepout_side} {
  if {[set $name] ne ""} { lappend keepout_rules $name }
}
if {[llength $keepout_rules] != 1} {
  lappend target_faults "[llength $keepout_rules] of keepout_share and keepout_side are set, wanted one"
} elseif {![string is double -strict [set [lindex $keepout_rules 0]]] || [set [lindex $keepout_rules 0]] <= 0} {
  lappend target_faults "[lindex $keepout_rules 0] is not a positive number"
}
if {[llength $target_faults]} {
  result 0 targets "$targets_file: [join $target_faults {, }]"
  exit 1
}
puts "targets of level $level_name from $targets_file"

# SPARES IN USE
set used_spares [dict create]
if {$used_spares_file ne ""} {
  if {[catch {open $used_spares_file} channel]} {
    result 0 inputs "cannot read $used_spares_file: $channel"
    exit 1
  }
  foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name ne ""} { dict set used_spares $name 1 }
  }
  close $channel
  puts "[dict size $used_spares] spares in use from $used_spares_file"
}

# READ INPUTS
foreach lef $lefs {
  puts "read LEF $lef"
  if {[catch {read_lef $lef} message]} {
    result 0 inputs "cannot read $lef: $message"
    exit 1
  }
}
puts "read DEF $def_file (stage $stage)"
if {[catch {read_def $def_file} message] || [ord::get_db_block] eq "NULL"} {
  result 0 inputs "cannot read $def_file: $message"
  exit 1
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::micron}] }

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $micron}]
set die_height [expr {double([$die dy]) / $micron}]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]
if {$die_width <= 0 || $core_width <= 0} {
  result 0 outline "the DEF has no die or core area"
  exit 1
}
puts "die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um"
# The aspect is taken on the core, as the utilization is. The die adds its margins to both sides.
set aspect [expr {$core_height / $core_width}]
result [expr {$aspect >= $aspect_min && $aspect <= $aspect_max && $core_height > $core_width}] aspect \
  "core height over width [format %.3f $aspect] (die [format %.3f [expr {$die_height / $die_width}]]), target $aspect_min to $aspect_max with the height the longer side"

set die_area [expr {$die_width * $die_height}]
result [expr {$die_area <= $die_area_max}] outline/die_area "die [format %.1f $die_area] um2, at most $die_area_max"

# GRID
set rows [$block getRows]
if {![llength $rows]} {
  result 0 outline/grid "the DEF has no rows"
  exit 1
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set off_grid {}
foreach row $rows {
  lassign [$row getOrigin] x y
  if {[$row getSite] ne $site || ($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
    lappend off_grid "[$row getName] at ([um $x] [um $y])"
  }
}
set grid_faults {}
if {[$core dx] % $site_width} { lappend grid_faults "core width [um [$core dx]] um is not a whole number of sites" }
if {[$core dy] % $row_height} { lappend grid_faults "core height [um [$core dy]] um is not a whole number of rows" }
if {[llength $off_grid]} { lappend grid_faults "[llength $off_grid] rows off the core's site grid: [listed $off_grid 5]" }
set site_count [format %g [expr {double([$core dx]) / $site_width}]]
set row_count [format %g [expr {double([$core dy]) / $row_height}]]
result [expr {![llength $grid_faults]}] outline/grid \
  "core $site_count sites of [um $site_width] um by $row_count rows of [um $row_height] um in [llength $rows] row pieces[expr {[llength $grid_faults] ? ": [join $grid_faults {; }]" : ""}]"

set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set wanted_margin [expr {round($ring_margin * $micron)}]
result [expr {[lsort -unique $margins] eq $wanted_margin}] outline/margin \
  "die margin west, south, east and north [join [lmap margin $margins {um $margin}] {, }] um, target $ring_margin on every side"

# UTILIZATION
set used 0.0
set placed_count 0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
  } else {
    incr placed_count
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts "[llength [$block getInsts]] instances, $placed_count placed, [llength $unplaced] not placed"
if {$stage eq "floorplan"} {
  result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    "[format %.2f $utilization]% of the core (cells, taps and macros), target $utilization_target +- $utilization_tolerance"
} else {
  # Scan, the clock tree and repair add cells after the floorplan, so only the lower bound holds later.
  result [expr {$utilization >= $utilization_target - $utilization_tolerance}] utilization \
    "[format %.2f $utilization]% of the core at stage $stage, at least [expr {$utilization_target - $utilization_tolerance}]"
  result [expr {![llength $unplaced]}] placed "[llength $unplaced] instances not placed: [listed $unplaced]"
}

# KEEP-OUT
proc overlaps {a b} {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  expr {$axlo < $bxhi && $bxlo < $axhi && $aylo < $byhi && $bylo < $ayhi}
}

# Area of the square that no rectangle covers, by compressed coordinates.
proc uncovered {square rects} {
  lassign $square sxlo sylo sxhi syhi
  set xs [list $sxlo $sxhi]
  set ys [list $sylo $syhi]
  foreach rect $rects {
    lassign $rect xlo ylo xhi yhi
    foreach x [list $xlo $xhi] { if {$x > $sxlo && $x < $sxhi} { lappend xs $x } }
    foreach y [list $ylo $yhi] { if {$y > $sylo && $y < $syhi} { lappend ys $y } }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys $j+1]
      set covered 0
      foreach rect $rects {
        lassign $rect xlo ylo xhi yhi
        if {$xlo <= $x0 && $xhi >= $x1 && $ylo <= $y0 && $yhi >= $y1} { set covered 1; break }
      }
      if {!$covered} { set open [expr {$open + double($x1 - $x0) * ($y1 - $y0)}] }
    }
  }
  return $open
}

proc box_of {object} { list [$object xMin] [$object yMin] [$object xMax] [$object yMax] }

# A square at the die's northeast corner, so the ring margin is part of it, of a share of the
# die height or of a fixed side. The side is rounded outwards to the database grid. The small
# allowance stops a product such as 205.2 um times 0.2 from gaining a unit through rounding error.
if {$keepout_side ne ""} {
  set side [expr {int(ceil($keepout_side * $micron - 1e-6))}]
  set side_rule "keepout_side $keepout_side um"
} else {
  set side [expr {int(ceil([$die dy] * $keepout_share - 1e-6))}]
  set side_rule "keepout_share $keepout_share of the die height"
}
set keepout [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
lassign $keepout kxlo kylo kxhi kyhi
puts "keep-out ([um $kxlo] [um $kylo]) to ([um $kxhi] [um $kyhi]) um, side [um $side] from $side_rule"

set inside {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  if {[overlaps [box_of [$inst getBBox]] $keepout]} { lappend inside "[$inst getName] ([[$inst getMaster] getName])" }
}
result [expr {![llength $inside]}] keepout/instances "[llength $inside] placed instances overlap the keep-out: [listed $inside]"

set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blockages [box_of [$blockage getBBox]] }
}
set open [expr {[uncovered $keepout $blockages] / $micron / $micron}]
result [expr {$open == 0}] keepout/placement_blockage "[format %.3f $open] um2 of the keep-out lacks a hard placement blockage"

set layer_rects [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} { dict lappend layer_rects [$layer getName] [box_of $box] }
}
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < 1 || $level > $keepout_top_level} continue
  set name [$layer getName]
  set rects [expr {[dict exists $layer_rects $name] ? [dict get $layer_rects $name] : {}}]
  set open [expr {[uncovered $keepout $rects] / $micron / $micron}]
  result [expr {$open == 0}] keepout/routing_blockage/$name "[format %.3f $open] um2 of the keep-out lacks a routing blockage on $name"
}

# PINS
set west {}
set south {}
set wrong_side {}
set high_pins {}
set lanes [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend boxes $box }
  }
  if {![llength $boxes]} {
    lappend wrong_side "$name (not placed)"
    continue
  }
  set sides {}
  foreach box $boxes {
    if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} { lappend high_pins "$name on [[$box getTechLayer] getName]" }
    if {[$box xMin] == [$die xMin]} { lappend sides west }
    if {[$box xMax] == [$die xMax]} { lappend sides east }
    if {[$box yMin] == [$die yMin]} { lappend sides south }
    if {[$box yMax] == [$die yMax]} { lappend sides north }
  }
  set wanted [expr {[string match pe_* $name] ? "west" : "south"}]
  if {[lsort -unique $sides] ne $wanted} {
    lappend wrong_side "$name ([expr {[llength $sides] ? [join [lsort -unique $sides] /] : "inside"}], wanted $wanted)"
  } else {
    lappend $wanted $name
  }
  set lane -1
  if {[regexp {^pe_op_data\[(\d+)\]$} $name -> bit]} { set lane [expr {$bit / 17}] }
  if {[regexp {^pe_wb_data\[(\d+)\]$} $name -> bit]} { set lane [expr {$bit / 8}] }
  if {$lane >= 0} {
    set y [expr {([[lindex $boxes 0] yMin] + [[lindex $boxes 0] yMax]) / 2}]
    dict lappend lanes $lane $y
  }
}
puts "[llength $west] pins on the west edge, [llength $south] on the south edge"
result [expr {![llength $wrong_side]}] pins/sides "[llength $wrong_side] pins off their edge: [listed $wrong_side]"
result [expr {![llength $high_pins]}] pins/layers "[llength $high_pins] pins above M$top_signal_level: [listed $high_pins]"

set order_faults {}
set previous ""
foreach lane [lsort -integer [dict keys $lanes]] {
  set ys [dict get $lanes $lane]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  if {$previous ne "" && $low <= [lindex $previous 1]} {
    lappend order_faults "lane $lane starts at y [um $low], below lane [lindex $previous 0], which reaches [um [lindex $previous 1]]"
  }
  set previous [list $lane $high]
}
result [expr {[dict size $lanes] && ![llength $order_faults]}] pins/lane_order \
  "[dict size $lanes] PE lanes on the west edge, [llength $order_faults] out of order south to north: [listed $order_faults]"

# MACROS
set macros 0
set turned {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  if {[$inst getOrient] ni {R0 MY}} { lappend turned "[$inst getName] [$inst getOrient]" }
}
result [expr {$macros && ![llength $turned]}] macros/orientation "$macros macros, [llength $turned] not N or FN: [listed $turned]"

# A halo that crosses the core edge leaves a sliver of rows that no cell can use. Buffer B
# stands 0.02 um inside the east edge. A gap narrower than a site, or than a row on the north
# and south sides, holds no cell, and such a macro counts as flush.
set clearance [expr {round($macro_halo * $micron)}]
set crossing {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [box_of [$inst getBBox]] xlo ylo xhi yhi
  set gaps [list west [expr {$xlo - [$core xMin]}] $site_width south [expr {$ylo - [$core yMin]}] $row_height \
    east [expr {[$core xMax] - $xhi}] $site_width north [expr {[$core yMax] - $yhi}] $row_height]
  foreach {edge gap step} $gaps {
    if {$gap >= $clearance || ($gap >= 0 && $gap < $step)} continue
    lappend crossing "[$inst getName] [um $gap] um from the $edge edge"
  }
}
result [expr {$macros && ![llength $crossing]}] macros/halo \
  "$macros macros, each with its $macro_halo um halo inside the core or flush with the core edge, [llength $crossing] halos across it: [listed $crossing]"

# WIRES
# Each shape as {level xlo ylo xhi yhi}. A via counts at the routing level of its lower layer and reports its upper one too.
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer NULL
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set point {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set next [lrange [$decoder getPoint] 0 1]
      set half [expr {[$layer getWidth] / 2}]
      lassign $next x1 y1
      lassign [expr {[llength $point] ? $point : $next}] x0 y0
      lappend shapes [list [$layer getRoutingLevel] [$layer getRoutingLevel] \
        [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
      set point $next
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      lassign $point x y
      set box [$via getBBox]
      lappend shapes [list [$bottom getRoutingLevel] [$top getRoutingLevel] \
        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # The decoder's patch offsets are not reachable from Tcl. A patch is smaller than a wire
      # width, so it is taken as one width around its point.
      set width [$layer getWidth]
      lassign $point x y
      lappend shapes [list [$layer getRoutingLevel] [$layer getRoutingLevel] \
        [expr {$x - $width}] [expr {$y - $width}] [expr {$x + $width}] [expr {$y + $width}]]
    }
  }
  return $shapes
}

proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
      } else {
        set level [[$sbox getTechLayer] getRoutingLevel]
        set levels [list $level $level]
      }
      lappend shapes [concat $levels [box_of $sbox]]
    }
  }
  return $shapes
}

set signal_shapes 0
set high_wires {}
set keepout_wires {}
foreach net [$block getNets] {
  set signal [expr {[$net getSigType] ni {POWER GROUND}}]
  set shapes [special_shapes $net]
  if {[$net getWire] ne "NULL"} { set shapes [concat $shapes [wire_shapes [$net getWire]]] }
  if {$signal} { incr signal_shapes [llength $shapes] }
  set high 0
  set low 0
  foreach shape $shapes {
    lassign $shape bottom top
    if {$signal && $top > $top_signal_level} { set high 1 }
    if {$bottom <= $keepout_top_level && [overlaps [lrange $shape 2 5] $::keepout]} { set low 1 }
  }
  if {$high} { lappend high_wires [$net getName] }
  if {$low} { lappend keepout_wires [$net getName] }
}
puts "$signal_shapes signal wire and via shapes"
if {$stage in {route final}} {
  result [expr {$signal_shapes > 0}] routing/present "$signal_shapes signal shapes at stage $stage"
}
result [expr {![llength $high_wires]}] routing/layers "[llength $high_wires] signal nets above M$top_signal_level: [listed $high_wires]"
result [expr {![llength $keepout_wires]}] keepout/wires "[llength $keepout_wires] nets with wires or vias below M5 in the keep-out: [listed $keepout_wires]"

# SCAN CHAINS
proc is_register {master} {
  expr {[$master findMTerm CLK] ne "NULL" && ![regexp {^(ICG|DHL|DLL)} [$master getName]]}
}

# A buffer or inverter: one signal input, one signal output, no clock.
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && ![is_register $master] && ![regexp {^ICG} [$master getName]]}
}

proc signal_pin {inst io} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $io} { return $iterm }
  }
  return NULL
}

# Sinks of a net through buffers and inverters, as {pin ITERM} or {port BTERM}.
proc loads {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 64} { return $found }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      set found [concat $found [loads [[signal_pin $inst OUTPUT] getNet] [expr {$depth + 1}]]]
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
  }
  return $found
}

# The input port behind a net, through buffers, inverters and, unless told not to, clock gates;
# else a description of what drives it.
proc source_port {net {through_gates 1}} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "(undriven [$net getName])" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {$through_gates && [regexp {^ICG} [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[signal_pin $inst INPUT] getNet]
    } else {
      return "([$inst getName] [$master getName])"
    }
  }
  return "(no port within 64 cells)"
}

set registers {}
set all_registers {}
set latches {}
set kept_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DHL|DLL)} [$master getName]]} { lappend latches [$inst getName] }
  if {![is_register $master]} continue
  lappend all_registers $inst
  set name [$inst getName]
  set synchronizer 0
  foreach pattern $unchained {
    if {[string match $pattern $name]} { set synchronizer 1; dict lappend kept_out $pattern $name }
  }
  if {!$synchronizer} { lappend registers $inst }
}
puts "[llength $registers] registers outside the reset synchronizers"
foreach pattern $unchained {
  set count [expr {[dict exists $kept_out $pattern] ? [llength [dict get $kept_out $pattern]] : 0}]
  result [expr {$count > 0}] scan/unchained "$count registers match $pattern and stay outside the chains"
}

set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} continue
  foreach load [loads [$port getNet]] {
    lassign $load kind object
    if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} { set stitched 1 }
  }
}

if {!$stitched && $before_stitching} {
  puts "NOT CHECKED scan: no scan_in port reaches an SI pin, and --before-stitching says the chains come later"
} elseif {!$stitched} {
  result 0 scan/stitched "no scan_in port reaches an SI pin; give --before-stitching for a layout from before the chains"
} else {
  result [expr {![llength $latches]}] scan/latches "[llength $latches] latches, which this trace does not follow: [listed $latches]"
  set chained [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set wanted_clock [expr {$chain in $noc_chains ? "noc_clk" : "core_clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      result 0 scan/chain$chain "no port scan_in\[$chain\]"
      continue
    }
    set faults {}
    set clocks {}
    set length 0
    set net [$port getNet]
    set visited [dict create]
    while {1} {
      set next {}
      set ends {}
      foreach load [loads $net] {
        lassign $load kind object
        if {$kind eq "port" && [string match scan_out* [$object getName]]} {
          lappend ends [$object getName]
        } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
          lappend next [$object getInst]
        }
      }
      if {[llength $next] + [llength $ends] != 1} {
        lappend faults "after $length registers the chain reaches [llength $next] SI pins and ports [listed $ends]"
        break
      }
      if {[llength $ends]} {
        if {[lindex $ends 0] ne "scan_out\[$chain\]"} { lappend faults "ends at [lindex $ends 0]" }
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $visited [$inst getName]]} {
        lappend faults "loops back to [$inst getName]"
        break
      }
      dict set visited [$inst getName] 1
      incr length
      set name [$inst getName]
      if {[dict exists $chained $name]} { lappend faults "$name is also in chain [dict get $chained $name]" }
      dict set chained $name $chain
      dict incr clocks [source_port [[$inst findITerm CLK] getNet]]
      set enable [$inst findITerm SE]
      if {$enable eq "NULL" || [source_port [$enable getNet]] ne "scan_en"} { lappend faults "$name has no SE pin driven from scan_en" }
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          lappend outputs [$iterm getNet]
        }
      }
      if {[llength $outputs] != 1} {
        lappend faults "$name has [llength $outputs] connected outputs"
        break
      }
      set net [lindex $outputs 0]
    }
    foreach clock [dict keys $clocks] {
      if {$clock ne $wanted_clock} { lappend faults "[dict get $clocks $clock] registers clocked from $clock" }
    }
    result [expr {$length > 0 && ![llength $faults]}] scan/chain$chain \
      "scan_in\[$chain\] to scan_out\[$chain\], $length registers on $wanted_clock[expr {[llength $faults] ? ": [listed $faults 5]" : ""}]"
  }
  set outside {}
  set spare_flops 0
  foreach inst $registers {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
      continue
    }
    if {![dict exists $chained [$inst getName]]} { lappend outside "[$inst getName] ([[$inst getMaster] getName])" }
  }
  result [expr {![llength $outside]}] scan/coverage \
    "[dict size $chained] registers in chains, $spare_flops spare_* registers excepted since spare flops are in no chain, [llength $outside] outside: [listed $outside]"
}

# SPARE CELLS
set spare_flavour _ASAP7_75t_L
set spare_mix {TIELOx1 1 TIEHIx1 1 INVx2 2 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AO22x1 1 XOR2x1 1}
set spare_high_cells {TIEHIx1 NAND2x1 AND2x2 AO22x1}
set spare_flop SDFHx1
set spare_clocks {core_clk noc_clk}
set spare_span 8.0
set spare_halo 2.0
set spare_reach 25.0

# Cells of the scheme by cluster, each as {inst cell index clock}
set clusters [dict create]
set spare_names {}
set content_faults {}
set obstacles [list [list $keepout "the keep-out"]]
set halo [expr {round($spare_halo * $micron)}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    lassign [box_of [$inst getBBox]] xlo ylo xhi yhi
    lappend obstacles [list [list [expr {$xlo - $halo}] [expr {$ylo - $halo}] [expr {$xhi + $halo}] [expr {$yhi + $halo}]] "$name or its halo"]
  }
  if {![string match spare_* $name]} continue
  lappend spare_names $name
  set clock ""
  if {[regexp {^spare_(\d{2,})_([^_]+)_(\d+)(?:_(.+))?$} $name -> cluster cell index clock]
      && (($cell eq $spare_flop && $index < 2 && $clock in $spare_clocks)
          || ([dict exists $spare_mix $cell] && $index < [dict get $spare_mix $cell] && $clock eq ""))} {
    dict lappend clusters $cluster [list $inst $cell $index $clock]
  } else {
    lappend content_faults "$name is outside the scheme"
  }
}

# Manhattan distance to the nearest of the centers, -1 for none
proc nearest {x y centers} {
  set found -1
  foreach center $centers {
    set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
    if {$found < 0 || $distance < $found} { set found $distance }
  }
  return $found
}

# A cell input or an output port on the net
proc has_load {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} { return 1 }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} { return 1 }
  }
  return 0
}

if {$stage eq "floorplan"} {
  result [expr {![llength $spare_names]}] spares/contents "[llength $spare_names] spare cells at stage floorplan, before the clusters are due: [listed $spare_names]"
  puts "NOT CHECKED spares/places, spares/coverage, spares/ties, spares/outputs, spares/clocks: the clusters go in at placement"
} else {
  # CONTENTS
  set none [expr {[dict size $clusters] ? {} : [list "no spare cluster"]}]
  set content_faults [concat $none $content_faults]
  set flops_due [expr {$stage in {cts route final}}]
  set flop_count 0
  foreach cluster [lsort [dict keys $clusters]] {
    set present [dict create]
    foreach entry [dict get $clusters $cluster] {
      lassign $entry inst cell index clock
      set master [[$inst getMaster] getName]
      if {$master ne "$cell$spare_flavour"} { lappend content_faults "[$inst getName] is $master" }
      if {$cell eq $spare_flop} { incr flop_count }
      dict lappend present $cell $index
    }
    foreach {cell count} [concat $spare_mix [list $spare_flop [expr {$flops_due ? 2 : 0}]]] {
      set indices [expr {[dict exists $present $cell] ? [lsort -integer [dict get $present $cell]] : {}}]
      set wanted {}
      for {set index 0} {$index < $count} {incr index} { lappend wanted $index }
      if {$indices ne $wanted} {
        lappend content_faults "cluster $cluster holds [llength $indices] $cell ([join $indices /]), not $count at stage $stage"
      }
    }
  }
  result [expr {![llength $content_faults]}] spares/contents \
    "[dict size $clusters] clusters, [llength $spare_names] cells, $flop_count of them flops, [llength $content_faults] faults: [listed $content_faults]"

  # PLACES
  set place_faults $none
  set centers [dict create]
  set widest 0
  foreach cluster [lsort [dict keys $clusters]] {
    set bottoms {}
    set xs {}
    set ys {}
    foreach entry [dict get $clusters $cluster] {
      set inst [lindex $entry 0]
      set box [box_of [$inst getBBox]]
      lassign $box xlo ylo xhi yhi
      lappend bottoms $ylo
      lappend xs $xlo $xhi
      lappend ys $ylo $yhi
      # DEF FIXED reads in as FIRM.
      if {[$inst getPlacementStatus] ne "FIRM"} { lappend place_faults "[$inst getName] is [$inst getPlacementStatus], not FIXED" }
      foreach obstacle $obstacles {
        if {[overlaps $box [lindex $obstacle 0]]} { lappend place_faults "[$inst getName] overlaps [lindex $obstacle 1]" }
      }
    }
    set rows [llength [lsort -unique $bottoms]]
    if {$rows > 1} { lappend place_faults "cluster $cluster spans $rows rows" }
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set widest [expr {max($widest, $east - $west)}]
    if {$east - $west > $spare_span * $micron} { lappend place_faults "cluster $cluster spans [um [expr {$east - $west}]] um" }
    dict set centers $cluster [list [expr {($west + $east) / 2}] [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }
  result [expr {![llength $place_faults]}] spares/places \
    "[dict size $clusters] clusters, each fixed in one row, widest [um $widest] um of at most $spare_span, clear of the keep-out and of the macros with a $spare_halo um halo, [llength $place_faults] faults: [listed $place_faults]"

  # COVERAGE
  set reach [expr {round($spare_reach * $micron)}]
  set bins [dict create]
  dict for {cluster center} $centers {
    lassign $center x y
    dict lappend bins "[expr {$x / $reach}] [expr {$y / $reach}]" $center
  }
  set covered_count 0
  set worst -1
  set worst_register ""
  set uncovered {}
  foreach inst $all_registers {
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    lassign [box_of [$inst getBBox]] xlo ylo xhi yhi
    set x [expr {($xlo + $xhi) / 2}]
    set y [expr {($ylo + $yhi) / 2}]
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    set near {}
    foreach i {-1 0 1} {
      foreach j {-1 0 1} {
        set key "[expr {$column + $i}] [expr {$row + $j}]"
        if {[dict exists $bins $key]} { set near [concat $near [dict get $bins $key]] }
      }
    }
    set nearest [nearest $x $y $near]
    if {$nearest < 0 || $nearest > $reach} {
      set nearest [nearest $x $y [dict values $centers]]
      lappend uncovered [list $nearest "$name ([expr {$nearest < 0 ? "no cluster" : "[um $nearest] um"}])"]
    } else {
      incr covered_count
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_register $name
    }
  }
  set uncovered [lmap item [lsort -integer -decreasing -index 0 $uncovered] {lindex $item 1}]
  set register_count [expr {$covered_count + [llength $uncovered]}]
  set worst_text [expr {$worst < 0 ? "no distance" : "worst [um $worst] um at $worst_register"}]
  result [expr {$register_count && ![llength $uncovered]}] spares/coverage \
    "$register_count registers, reset synchronizers included and spare flops not, [llength $uncovered] beyond $spare_reach um of every cluster, $worst_text: [listed $uncovered]"

  # TIES AND OUTPUTS
  # A spare in use may keep an input on its tie, so only its output is judged, by its load.
  set tie_faults $none
  set output_faults $none
  set inputs 0
  set outputs 0
  set used_outputs 0
  set cluster_cells [dict create]
  foreach cluster [lsort [dict keys $clusters]] {
    foreach entry [dict get $clusters $cluster] {
      lassign $entry inst cell index clock
      set name [$inst getName]
      dict set cluster_cells $name 1
      set in_use [dict exists $used_spares $name]
      set tie spare_${cluster}_[expr {$cell in $spare_high_cells ? "hi" : "lo"}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        if {[$mterm getIoType] eq "INPUT"} {
          if {$in_use || ($cell eq $spare_flop && $pin eq "CLK")} continue
          incr inputs
          if {$net ne $tie} { lappend tie_faults "$name/$pin is [expr {$net eq "" ? "open" : "on $net"}], not on $tie" }
        } elseif {$in_use} {
          incr used_outputs
          if {![has_load [$iterm getNet]]} {
            lappend output_faults "$name/$pin is in use but [expr {$net eq "" ? "open" : "drives $net, which has no load"}]"
          }
        } else {
          incr outputs
          set wanted [expr {$cell in {TIELOx1 TIEHIx1} ? $tie : ""}]
          if {$net ne $wanted} {
            lappend output_faults "$name/$pin is [expr {$net eq "" ? "open" : "on $net"}][expr {$wanted eq "" ? "" : ", not on $wanted"}]"
          }
        }
      }
    }
    foreach suffix {lo hi} {
      set net [$block findNet spare_${cluster}_$suffix]
      if {$net eq "NULL"} {
        lappend tie_faults "no net spare_${cluster}_$suffix"
        continue
      }
      foreach iterm [$net getITerms] {
        if {![string match spare_${cluster}_* [[$iterm getInst] getName]]} { lappend tie_faults "spare_${cluster}_$suffix reaches [[$iterm getInst] getName]" }
      }
      foreach bterm [$net getBTerms] { lappend tie_faults "spare_${cluster}_$suffix reaches port [$bterm getName]" }
    }
  }
  set used_faults {}
  foreach name [dict keys $used_spares] {
    if {[$block findInst $name] eq "NULL"} {
      lappend used_faults "$name is in use but not in the layout"
    } elseif {![dict exists $cluster_cells $name]} {
      lappend used_faults "$name is in use but not a spare cell of a cluster"
    }
  }
  set output_faults [concat $used_faults $output_faults]
  set aside "clocks"
  set in_use_text ""
  if {$used_spares_file ne ""} {
    set aside "clocks and the [dict size $used_spares] spares in use"
    set in_use_text ", $used_outputs outputs of the [dict size $used_spares] spares in use each driving a load"
  }
  result [expr {![llength $tie_faults]}] spares/ties \
    "$inputs spare inputs, $aside aside, each on its own cluster's lo or hi net, [llength $tie_faults] faults: [listed $tie_faults]"
  result [expr {![llength $output_faults]}] spares/outputs \
    "$outputs spare outputs open but the ties on their own nets$in_use_text, [llength $output_faults] faults: [listed $output_faults]"

  # CLOCKS
  if {$flops_due} {
    set clock_faults {}
    set clocked 0
    foreach cluster [lsort [dict keys $clusters]] {
      foreach entry [dict get $clusters $cluster] {
        lassign $entry inst cell index clock
        if {$cell ne $spare_flop} continue
        incr clocked
        set pin [$inst findITerm CLK]
        set source [expr {[$pin getNet] eq "NULL" ? "(open)" : [source_port [$pin getNet] 0]}]
        if {$source ne $clock} { lappend clock_faults "[$inst getName] is clocked from $source" }
      }
    }
    if {!$clocked} { lappend clock_faults "no spare flop" }
    result [expr {![llength $clock_faults]}] spares/clocks \
      "$clocked spare flops, each clocked from the port in its name through buffers and inverters alone, [llength $clock_faults] faults: [listed $clock_faults]"
  } else {
    puts "NOT CHECKED spares/clocks: the spare flops come with the clock tree"
  }
}

# SUMMARY
if {$failures} {
  puts "check_floorplan: FAIL ($failures failed) on $def_file"
  exit 1
}
puts "check_floorplan: PASS on $def_file"
exit 0

read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set open_top_level 4

proc um {value} {
  format %.3f [expr {double($value) / $::micron}]
}

proc overlaps {a b} {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  expr {$axlo < $bxhi && $bxlo < $axhi && $aylo < $byhi && $bylo < $ayhi}
}

# KEEP-OUT SQUARE
# The top sees the keep-out as a square at the die's northeast corner, so it takes in the
# supply ring margin as well. The level's targets give its side, as a share of the die height
# or in um.
if {![info exists ::env(LEVEL_TARGETS)]} {
  error "abstract: LEVEL_TARGETS names no targets file"
}
source $::env(LEVEL_TARGETS)
foreach name {keepout_share keepout_side} {
  if {![info exists $name]} { set $name "" }
}
if {$keepout_share ne "" && $keepout_side eq ""} {
  set side [expr {round([$die dy] * $keepout_share)}]
} elseif {$keepout_side ne "" && $keepout_share eq ""} {
  set side [expr {round($keepout_side * $micron)}]
} else {
  error "abstract: $::env(LEVEL_TARGETS) must set exactly one of keepout_share and keepout_side"
}
set square [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
lassign $square square_llx square_lly square_urx square_ury
puts "abstract: keep-out ([um $square_llx] [um $square_lly]) to ([um $square_urx] [um $square_ury]) um, side [um $side] um"

# LAYOUT IN THE SQUARE
# The abstract opens the square below M5, so any cell, pin, wire or via that stands there
# on M1 to M4 stops the writer instead of being left out of the obstructions.
proc low {layer} {
  set level [$layer getRoutingLevel]
  expr {$level >= 1 && $level <= $::open_top_level}
}

proc wire_hits {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set point {}
  set hits 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set point {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set next [lrange [$decoder getPoint] 0 1]
      if {[low $layer]} {
        set half [expr {[$layer getWidth] / 2}]
        lassign $next x1 y1
        lassign [expr {[llength $point] ? $point : $next}] x0 y0
        set box [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
        if {[overlaps $box $::square]} { incr hits }
      }
      set point $next
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [$via getBottomLayer]
      if {[low $bottom]} {
        lassign $point x y
        set box [$via getBBox]
        if {[overlaps [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $::square]} { incr hits }
      }
      set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
    } elseif {$op == $odb::dbWireDecoder_RECT && [low $layer]} {
      # The patch's own box is out of reach from Tcl, so a square of one wire width on
      # each side of its point stands for it.
      set width [$layer getWidth]
      lassign $point x y
      if {[overlaps [list [expr {$x - $width}] [expr {$y - $width}] [expr {$x + $width}] [expr {$y + $width}]] \
            $::square]} { incr hits }
    }
  }
  return $hits
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set found {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  if {[overlaps [box_of [$inst getBBox]] $square]} {
    lappend found "cell [$inst getName] ([[$inst getMaster] getName])"
  }
}
foreach net [$block getNets] {
  set hits 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [expr {[$sbox isVia] ? [[expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}] \
        getBottomLayer] : [$sbox getTechLayer]}]
      if {[low $layer] && [overlaps [box_of $sbox] $square]} { incr hits }
    }
  }
  if {[$net getWire] ne "NULL"} { incr hits [wire_hits [$net getWire]] }
  if {$hits} { lappend found "net [$net getName] ($hits shapes)" }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[low [$box getTechLayer]] && [overlaps [box_of $box] $square]} {
        lappend found "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[low [$fill getTechLayer]] && [overlaps [box_of [$fill getRect]] $square]} {
    lappend found "fill on [[$fill getTechLayer] getName]"
  }
}
if {[llength $found]} {
  foreach item [lrange $found 0 19] { puts "abstract: in the keep-out: $item" }
  error "abstract: [llength $found] cells, pins, nets or fills stand on M1 to M4 in the keep-out square"
}
puts "abstract: no cell, pin, wire, via or fill on M1 to M4 in the keep-out square"

# ABSTRACT
# The writer obstructs the whole outline on every layer in use. Each layer that a cell
# or a wire below M5 needs is then cut back to the outline less the square, and OVERLAP
# shapes give the top's placer the same notched outline.
set full_lef $::env(VIEW_LEF).full
write_abstract_lef -bloat_occupied_layers $full_lef
set file [open $full_lef]
set lines [split [read $file] "\n"]
close $file
file delete $full_lef

set tech [ord::get_db_tech]
proc opened {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} { return 0 }
  set type [$layer getType]
  if {$type in {IMPLANT MASTERSLICE}} { return 1 }
  if {$type eq "ROUTING"} { return [low $layer] }
  if {$type eq "CUT"} {
    set upper [$layer getUpperLayer]
    return [expr {$upper eq "NULL" || [low $upper]}]
  }
  return 0
}

set outline [box_of $die]
set notched [list \
  [format "RECT  %s %s %s %s ;" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um $square_lly]] \
  [format "RECT  %s %s %s %s ;" [um [$die xMin]] [um $square_lly] [um $square_llx] [um [$die yMax]]]]

set written {}
set section ""
set layer ""
set cut {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {$section eq "" && $words eq "OBS"} {
    set section obs
  } elseif {$section eq "obs" && $words eq "END"} {
    lappend written "    LAYER OVERLAP ;"
    foreach rect $notched { lappend written "     $rect" }
    set section done
  } elseif {$section eq "obs" && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {$section eq "obs" && [lindex $words 0] eq "RECT" && [opened $layer]} {
    if {[lmap value [lrange $words 1 4] {expr {round($value * $micron)}}] ne $outline} {
      error "abstract: the obstruction on $layer is not the whole outline: $line"
    }
    foreach rect $notched { lappend written "     $rect" }
    lappend cut $layer
    continue
  }
  lappend written $line
}
if {$section ne "done" || ![llength $cut]} {
  error "abstract: the written LEF has no obstructions to cut back"
}
puts "abstract: square opened on [join $cut {, }]"

set file [open $::env(VIEW_LEF) w]
puts -nonewline $file [join $written "\n"]
close $file

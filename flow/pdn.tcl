set load_db $::env(STAGE_INPUT)
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails and M9 straps with the block's supply pins. The rails are fed only where
# an M9 strap crosses them, through via stacks. M8 stands in a ring in the core margin and
# over the macros: over the rows it would block the stacks down to the rails of the other
# net. The ring joins the straps of the regions that the macros part.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_ring -grid core -layers {M8 M9} -widths 0.6 -spacings 0.5 -core_offsets 1.0
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M9 STRAPS
# The M9 straps are the block's supply pins, so they stay where release 1.1 has them and the
# abstract stays pin-compatible with it. Each entry is the west edge of a group of two straps
# of each net, VDD first, in um from the die's origin. The straps are 0.72 um wide so that each
# via stack below them has six cuts in a row. The stack's pads take nearly the strap's width,
# and the deck allows M7 no wider than 0.64 um. Five cuts would leave a 0.48 um M5 pad, a width
# that the deck bars.
set strap_width 0.72
set strap_spacing 0.5
set group_width [expr {4 * $strap_width + 3 * $strap_spacing}]
set groups {7.584 19.270 30.993 41.335 55.472 75.236 87.6205 100.005 112.4065 124.808}
# A derivative on an outline of its own sets its groups in the file that LEVEL_SETTINGS names; a
# level on release 2.2's outline keeps these.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
  if {[info exists strap_groups]} {
    set groups $strap_groups
  }
}

# A macro may move only where these groups still feed every rail. Every piece of row between
# macros or edges, and every column of macros, must hold a whole group. A rail is fed only where
# a group crosses its piece of row, over 18 nm of M1 and M2, so no point of a piece may lie more
# than 8 um from a group, and no two groups of a net more than 25 um apart.
set reach 8.0
set max_pitch 25.0
set pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set pieces [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]] row
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set piece [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    if {![dict exists $pieces $piece]} {
      dict set pieces $piece macro
    }
  }
}
set unfed {}
dict for {piece kind} $pieces {
  lassign $piece from to
  set inside 0
  set feeders {}
  foreach x $groups {
    if {$x >= $from - 0.1 && $x + $group_width <= $to + 0.1} {
      set inside 1
    }
    if {$x < $to && $x + $group_width > $from} {
      lappend feeders $x
    }
  }
  if {!$inside} {
    lappend unfed [format "%s %.2f to %.2f has no strap group inside it" $kind $from $to]
  }
  if {$kind ne "row" || [llength $feeders] == 0} {
    continue
  }
  set gaps [list [list $from [lindex $feeders 0] $reach]]
  foreach left [lrange $feeders 0 end-1] right [lrange $feeders 1 end] {
    lappend gaps [list [expr {$left + $group_width}] $right [expr {2 * $reach}]]
  }
  lappend gaps [list [expr {[lindex $feeders end] + $group_width}] $to $reach]
  foreach gap $gaps {
    lassign $gap start end limit
    if {$end - $start > $limit} {
      lappend unfed [format "row %.2f to %.2f: %.2f um from %.2f to a group" $from $to [expr {$end - $start}] $start]
    }
  }
}
set ends [concat $core_llx $groups $core_urx]
foreach left [lrange $ends 0 end-1] right [lrange $ends 1 end] {
  if {$right - $left > $max_pitch} {
    lappend unfed [format "%.2f um from %.2f to the next group" [expr {$right - $left}] $left]
  }
}
if {[llength $unfed] > 0} {
  foreach line $unfed {
    puts "pdn: $line"
  }
  error "pdn: the fixed M9 straps do not feed every rail"
}

foreach x $groups {
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {2 * ($strap_width + $strap_spacing)}] -offset [expr {$x - $core_llx}] -number_of_straps 2 \
    -snap_to_grid -extend_to_core_ring
}
puts "pdn: [llength $groups] M9 strap groups at x = [lmap x $groups {format %.1f $x}]"

# The default via arrays set V6 and V8 cuts closer than the deck allows, so every via
# from M5 upwards takes a cut pitch of 0.114 um.
set cut_pitch 0.114
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch

# MACRO GRID
# M5 straps over each macro take its M4 supply pins up to an M8 mesh, which meets the M9
# straps that cross the macro. The M5 to M8 stacks are held to five rows of cuts. With as
# many rows as the M8 strap holds, the M6 pad rises over the deck's 0.64 um limit and the
# M7 pad leaves the end cuts unenclosed. The M8 pitch is short to keep the number of cuts.
define_pdn_grid -name macros -macro -cells {fakeram.*} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid macros -layer M8 -width 0.96 -spacing 0.5 -pitch 3.0 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $cut_pitch -max_rows 5
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $cut_pitch

pdngen

# KEEP-OUT
# No supply wire or via may stand below M5 inside the keep-out.
set keepout {}
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
}
if {$keepout eq ""} {
  error "pdn: the floorplan has no keep-out"
}
set intruders 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
      }
      if {$level < 5 && [$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] \
          && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
        incr intruders
      }
    }
  }
}
if {$intruders > 0} {
  error "pdn: $intruders supply shapes below M5 in the keep-out"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

check_spares pdn

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

source [file join [file dirname [info script]] load.tcl]
read_verilog $::env(STAGE_INPUT)
link_design cbuf

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# LEVEL
# The level's outline targets stand in the file that LEVEL_TARGETS names. The settings below
# are those of release 2.2, on the requirements' own outline. A derivative's file, named by
# LEVEL_SETTINGS, sets anew those of its outline, columns and stacks that differ.
source $::env(LEVEL_TARGETS)
set core_sites 2427
set core_rows 728
set shares {west 14.0 lane 25.6 gap 3.3 act 35.6}
# Lanes by quarters of the core height, or, where macro_lane_pitch is set, stacked from
# macro_lane_bottom at that pitch.
set macro_lane_pitch ""
set macro_lane_bottom ""
# Each activation stack ends 2 um below the keep-out ("keepout") or one halo below the core
# edge ("core").
set stack_tops {0 keepout 1 keepout}
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}

# OUTLINE
# The outline was frozen with the RTL, at 52% starting utilization and a height of 1.5 times
# the width, and later RTL changes keep it. Utilization counts standard cells, taps and
# macros over the core.
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L
set tap_area [expr {0.108 * $row_height}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core margin and the macro rows step by 2.16 um, a multiple of the row height and of
# the M4 track pitch, so that macro pins land on tracks. The margin holds the supply ring.
set grid 2.16
set margin [expr {2 * $grid}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_llx $margin
set core_lly $margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $margin}]
set die_ury [expr {$core_ury + $margin}]
if {abs($margin - $ring_margin) > 1e-6} {
  error [format "floorplan: margin %.2f um, target %.2f um" $margin $ring_margin]
}
if {$die_urx * $die_ury > $die_area_max} {
  error [format "floorplan: die %.3f x %.3f um, %.1f um2 over the %.1f um2 of the level" \
    $die_urx $die_ury [expr {$die_urx * $die_ury}] $die_area_max]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: core %.2f x %.2f um, cells %.1f um2, macros %.1f um2" \
  $core_width $core_height $cell_area $macro_area]

# MACROS BY ROLE
set patterns {
  base   {fakeram7_256x32 {^g_lane\\?\[(\d)\\?\]\.u_lane\.u_base\.u_macro$}}
  delta  {fakeram7_64x21  {^g_lane\\?\[(\d)\\?\]\.u_lane\.u_delta\.u_macro$}}
  index  {fakeram_256x64  {^u_index\.g_bank\\?\[(\d)\\?\]\.u_bank\.u_macro$}}
  act    {fakeram_256x64  {^g_act\\?\[(\d)\\?\]\.u_act\.u_(prefix|line_lo|line_hi)\.u_macro$}}
}
set found [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set role ""
  dict for {kind rule} $patterns {
    lassign $rule cell pattern
    if {[$master getName] eq $cell && [regexp $pattern $name -> number part]} {
      set role $kind
      if {$kind eq "act"} {
        set key "$number $part"
      } else {
        set key $number
      }
      break
    }
  }
  if {$role eq ""} {
    error "floorplan: macro $name ([$master getName]) matches no column"
  }
  dict set found $role $key $inst
}
foreach {kind count} {base 4 delta 4 index 4 act 6} {
  if {![dict exists $found $kind] || [dict size [dict get $found $kind]] != $count} {
    error "floorplan: expected $count $kind macros"
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [macro_size [dict get $found base 0]] base_width base_height
lassign [macro_size [dict get $found delta 0]] delta_width delta_height
lassign [macro_size [dict get $found index 0]] index_width index_height
lassign [macro_size [dict get $found act {0 prefix}]] act_width act_height

# COLUMNS
# West to east: west strip, base column, lane channel (delta tables at its east side),
# index column, gap, buffer A, decompressor and compressor channel, buffer B. The free
# width goes to the strips and channels in the proportions below. Buffer B stands
# flush with the east edge, where a strip of a few um would hold rows without taps.
set share_sum [tcl::mathop::+ {*}[dict values $shares]]
set free [expr {$core_width - $base_width - $index_width - 2 * $act_width}]
foreach {name share} $shares {
  set width($name) [expr {$free * $share / $share_sum}]
}

set x_base [snap [expr {$core_llx + $width(west)}] $site_width]
set x_index [snap [expr {$x_base + $base_width + $width(lane)}] $site_width]
set x_act_a [snap [expr {$x_index + $index_width + $width(gap)}] $site_width]
set x_act_b [snap_down [expr {$core_urx - $act_width}] $site_width]

# The delta table leaves 3 um before the index pins, so that they can be reached over it.
set index_access 3.0
set x_delta [snap_down [expr {$x_index - $index_access - $delta_width}] $site_width]
set pin_gap [expr {$x_delta - ($x_base + $base_width)}]
if {$pin_gap < 8.0} {
  error [format "floorplan: delta tables stand %.2f um from the base pins, under 8 um" $pin_gap]
}

# ROWS OF MACROS
# Each decode lane has a quarter of the height, lane 0 southmost, with its base table,
# delta table and one index bank centred in it.
# The keep-out is a square at the die's northeast corner, of a fifth of the die height or
# of the side that the level's targets give.
if {$keepout_side ne ""} {
  set keepout $keepout_side
} else {
  set keepout [expr {$die_ury * $keepout_share}]
}
set slice [expr {$core_height / 4.0}]
set placements {}
for {set lane 0} {$lane < 4} {incr lane} {
  if {$macro_lane_pitch ne ""} {
    set centre [expr {$macro_lane_bottom + $lane * $macro_lane_pitch + $base_height / 2.0}]
  } else {
    set centre [expr {$core_lly + ($lane + 0.5) * $slice}]
  }
  set y_base [snap [expr {$centre - $base_height / 2.0}] $grid]
  set y_delta [snap [expr {$y_base + ($base_height - $delta_height) / 2.0}] $grid]
  set y_index [snap [expr {$centre - $index_height / 2.0}] $grid]
  lappend placements [dict get $found base $lane] $x_base $y_base MY
  lappend placements [dict get $found delta $lane] $x_delta $y_delta R0
  lappend placements [dict get $found index $lane] $x_index $y_index R0
}

# In release 2.2 both activation stacks end 2 um below the keep-out, prefix southmost, and the
# south band below them holds the FIFOs, the command unit and the reset synchronizers. A stack
# that ends at the core edge instead leaves its halo between its top and the edge.
set stack_pitch [expr {ceil($act_height / $grid - 1e-9) * $grid}]
foreach buffer {0 1} x [list $x_act_a $x_act_b] orient {MY R0} {
  switch -- [dict get $stack_tops $buffer] {
    keepout { set stack_top($buffer) [snap_down [expr {$die_ury - $keepout - 2.0}] $grid] }
    core { set stack_top($buffer) [expr {$core_ury - $macro_halo}] }
    default { error "floorplan: stack top [dict get $stack_tops $buffer] is neither keepout nor core" }
  }
  set y_stack($buffer) [snap_down [expr {$stack_top($buffer) - 2 * $stack_pitch - $act_height}] $grid]
  set y $y_stack($buffer)
  foreach part {prefix line_lo line_hi} {
    lappend placements [dict get $found act "$buffer $part"] $x $y $orient
    set y [expr {$y + $stack_pitch}]
  }
}

puts [format "floorplan: base %.2f, delta %.2f, index %.2f, buffer A %.2f, buffer B %.2f um; stacks %.2f to %.2f um and %.2f to %.2f um" \
  $x_base $x_delta $x_index $x_act_a $x_act_b $y_stack(0) [expr {$y_stack(0) + 2 * $stack_pitch + $act_height}] \
  $y_stack(1) [expr {$y_stack(1) + 2 * $stack_pitch + $act_height}]]
foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUT
# The square takes no cells and no wires on M1 to M4, the ring margin included.
set keepout_box [list [expr {$die_urx - $keepout}] [expr {$die_ury - $keepout}] $die_urx $die_ury]
set box_dbu {}
foreach value $keepout_box {
  lappend box_dbu [expr {round($value * $dbu)}]
}
odb::dbBlockage_create $block {*}$box_dbu
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box_dbu
}
foreach buffer {0 1} x [list $x_act_a $x_act_b] name {A B} {
  if {$x + $act_width > [lindex $keepout_box 0] && $stack_top($buffer) > [lindex $keepout_box 1]} {
    error "floorplan: buffer $name reaches into the keep-out"
  }
}

# Rows are cut back from the keep-out, so that no rail, tap or via is drawn there. A row
# whose top rail lies on the keep-out's edge is cut too, as the blockage takes that rail.
# The cut rows end one site short of the keep-out: an M2 rail that ends right at the
# corner of its obstruction breaks the end-of-line keep-out rule (LEF58_EOLKEEPOUT).
set keepout_llx [expr {round([lindex $keepout_box 0] * $dbu)}]
set keepout_lly [expr {round([lindex $keepout_box 1] * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $keepout_lly || [$box xMax] <= $keepout_llx} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($keepout_llx - [lindex $origin 0]) / [$site getWidth] - 1}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# PINS
# PE lane i has its 17 operand bits and 8 writeback bits together in the i-th sixteenth of
# the west edge, lane 0 southmost. The four handshake pins take a 2 um gap between lanes
# 7 and 8.
set handshake_gap 2.0
set lane_pitch [expr {($core_height - $handshake_gap) / 16.0}]
for {set lane 0} {$lane < 16} {incr lane} {
  set names {}
  for {set bit 0} {$bit < 17} {incr bit} {
    lappend names "pe_op_data\[[expr {17 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "pe_wb_data\[[expr {8 * $lane + $bit}]\]"
  }
  set step [expr {$lane_pitch / ([llength $names] + 1)}]
  set y [expr {$core_lly + $lane * $lane_pitch + ($lane >= 8 ? $handshake_gap : 0.0) + $step}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}
set y [expr {$core_lly + 8 * $lane_pitch + 0.25}]
foreach name {pe_op_valid pe_op_credit pe_wb_valid pe_wb_ready} {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + 0.5}]
}

# Scan, test and core clock pins lie under the west columns, the NoC pins under the
# activation column with fill west of drain.
proc place_row {names x_from x_to} {
  set step [expr {($x_to - $x_from) / ([llength $names] + 1)}]
  set x [expr {$x_from + $step}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}
set west_names {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend west_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west_names scan_en test_mode core_rst_n core_clk
place_row $west_names [expr {$core_llx + 2.0}] $x_index

set fill_names {noc_clk noc_rst_n noc_fill_valid noc_fill_ready}
set drain_names {noc_drain_valid noc_drain_ready}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend fill_names "noc_fill_data\[$bit\]"
  lappend drain_names "noc_drain_data\[$bit\]"
}
set x_middle [expr {$x_act_a + $act_width + $width(act) / 2.0}]
place_row $fill_names $x_act_a $x_middle
place_row $drain_names $x_middle $core_urx

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a pin: $unplaced"
}

# LAYERS
set_routing_layers -signal M2-M7
$block setMinRoutingLayer 2
$block setMaxRoutingLayer 7

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 2 -halo_width_y 2

set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr tap_count
  }
}
set achieved [expr {($cell_area + $macro_area + $tap_count * $tap_area) / ($core_width * $core_height)}]
puts [format "floorplan: %d taps, utilization %.2f%%" $tap_count [expr {100 * $achieved}]]

check_spares floorplan

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

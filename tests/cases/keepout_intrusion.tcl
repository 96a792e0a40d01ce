read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# KEEP-OUT SQUARE
source $::env(LEVEL_TARGETS)
if {[info exists keepout_side] && $keepout_side ne ""} {
  set side [expr {round($keepout_side * [$block getDbUnitsPerMicron])}]
} else {
  set side [expr {round([$die dy] * $keepout_share)}]
}
set x [expr {[$die xMax] - $side / 2}]
set y [expr {[$die yMax] - $side / 2}]

# CELL IN THE SQUARE
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set cell [odb::dbInst_create $block $master keepout_intruder]
$cell setLocation $x $y
$cell setPlacementStatus FIRM

# M3 WIRE IN THE SQUARE
set net [odb::dbNet_create $block keepout_intruder_net]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x [expr {$y - 2000}]
$encoder addPoint $x [expr {$y + 2000}]
$encoder end

# M2 FILL IN THE SQUARE
odb::dbFill_create $block 0 0 [$tech findLayer M2] [expr {$x + 3000}] $y [expr {$x + 4000}] [expr {$y + 1000}]

write_db $::env(STAGE_ODB)

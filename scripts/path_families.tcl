set load_db $::env(STAGE_INPUT)
source [file join [file dirname [info script]] .. flow load.tcl]
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] .. flow timing_setup.tcl]
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# UNITS
# The first instance level names the unit, with lanes, banks and buffers folded together.
proc unit_of {name} {
  set top [lindex [split $name .] 0]
  regsub {\[[0-9]+\]} $top {[*]} top
  return $top
}

# A register's family name drops bit indices and the cell name that synthesis appends.
proc register_of {pin} {
  set name [get_full_name [get_property $pin instance]]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc endpoint_name {pin} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return "port $name"
  }
  return [register_of $pin]
}

# FAMILIES
set threshold $::env(FAMILY_SLACK_PS)
set families [dict create]
set ends 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $threshold -sort_by_slack] {
  set start [endpoint_name [get_property $path startpoint]]
  set end [endpoint_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set key [list $start $end]
  incr ends
  if {[dict exists $families $key]} {
    lassign [dict get $families $key] count worst
    dict set families $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set families $key [list 1 $slack]
  }
}

set report [open $::env(FAMILY_REPORT) w]
puts $report [format "# endpoints with setup slack under %s ps at SS in func: %d in %d families" $threshold $ends [dict size $families]]
puts $report [format "%-10s %-9s %-58s %s" worst_ps endpoints from to]
set rows {}
dict for {key value} $families {
  lappend rows [concat $value $key]
}
foreach row [lsort -real -index 1 $rows] {
  lassign $row count worst start end
  puts $report [format "%-10.1f %-9d %-58s %s" $worst $count $start $end]
}
close $report

set role $::env(MODEL_ROLE)
set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set folder $::env(MODEL_DIR)
set flat_file $folder/flat_${mode}_$corner.txt
set environment_file $folder/environment_${mode}_$corner.sdc
set wrapper_file $folder/wrapper_${mode}_$corner.v
set tolerance_ps 2.0
set tolerance_share 0.02
# Ports that are also compared against each capture clock on its own, as port@clock.
set clocked_ports [expr {[info exists ::env(MODEL_CLOCK_PORTS)] ? $::env(MODEL_CLOCK_PORTS) : {}}]
file mkdir $folder

# Worst setup and hold slack of each data port, in ps, as {direction late early}, with "-"
# where no path is timed. The model's own figure of the worst path goes into ::figures: the
# setup or hold time at an input, the clock-to-output time at an output. A bound that ends
# on a pin without a check (the reset at a gate that test_mode holds) has no clock, and no
# Liberty arc can stand for it, so such paths are left out on both sides.
proc worst {port direction side {clock ""}} {
  set from [expr {$direction eq "input" ? "-from" : "-to"}]
  set found {- -}
  foreach path [find_timing_paths $from [get_ports $port] -path_delay $side -group_path_count 1000] {
    if {[$path target_clk] eq "NULL"} continue
    if {$clock ne "" && [get_name [$path target_clk]] ne $clock} continue
    set slack [expr {[$path slack] * 1e12}]
    if {[lindex $found 0] eq "-" || $slack < [lindex $found 0]} {
      set figure [expr {$direction eq "input" ? [$path margin] : [$path data_arrival_time]}]
      set found [list $slack [expr {$figure * 1e12}]]
    }
  }
  return $found
}

proc port_slacks {} {
  set found {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
    if {$port in $clock_ports} continue
    set direction [get_property [get_ports $port] direction]
    lassign [worst $port $direction max] late ::figures($port,max)
    lassign [worst $port $direction min] early ::figures($port,min)
    dict set found $port [list $direction $late $early]
  }
  foreach port $::clocked_ports {
    set direction [get_property [get_ports $port] direction]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      lassign [worst $port $direction max $clock] late ::figures($port@$clock,max)
      lassign [worst $port $direction min $clock] early ::figures($port@$clock,min)
      dict set found $port@$clock [list $direction $late $early]
    }
  }
  return $found
}

# FLAT TIMING
# The routed netlist with its extracted wires, the mode's constraints without driving cells
# and every port budget counted from the clock at its port, as a top would give them. The
# session writes the per-port slacks, the port constraints for the model and a wrapper.
if {$role eq "flat"} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
  read_verilog $::env(MODEL_NETLIST)
  link_design cbuf

  # A Liberty arc counts from the clock pin, so the model credits the block's clock latency
  # even where the SDC bounds a path from a port with the latency ignored (the reset release).
  # Such bounds count the latency here, on both sides.
  rename set_max_delay block_set_max_delay
  proc set_max_delay {args} {
    if {"-to" ni $args} { set args [lsearch -all -inline -not -exact $args -ignore_clock_latency] }
    block_set_max_delay {*}$args
  }
  set ::clock_tree_built 0
  read_sdc $::env(MODEL_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(MODEL_SPEF)

  set file [open $flat_file w]
  dict for {port values} [port_slacks] { puts $file "$port $values" }
  close $file

  # Constraints on inner objects and the memories' derate stay with the block, as the model
  # holds them. The global derates stay: a top derates the model's delay arcs like those of
  # any cell, and its setup and hold values already hold the block's derates.
  write_sdc -no_timestamp $environment_file.full
  set file [open $environment_file.full]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  file delete $environment_file.full
  set kept {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(#|$|current_design)} $line]} continue
    if {[regexp {get_(cells|pins|nets|lib_cells)} $line]} continue
    lappend kept $line
  }
  set file [open $environment_file w]
  puts $file [join $kept "\n"]
  close $file

  set buses {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set base $name
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {![dict exists $buses $base]} { dict set buses $base [list $direction $bit $bit] }
    lassign [dict get $buses $base] direction low high
    dict set buses $base [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
  }
  set declarations {}
  set connections {}
  foreach base [lsort [dict keys $buses]] {
    lassign [dict get $buses $base] direction low high
    set range [expr {[get_ports -quiet "$base\[*\]"] ne "" ? "\[$high:$low\] " : ""}]
    lappend declarations "  $direction $range$base"
    lappend connections "    .$base\($base\)"
  }
  set file [open $wrapper_file w]
  puts $file "module cbuf_model_top (\n[join $declarations ",\n"]\n);\n  cbuf u_cbuf (\n[join $connections ",\n"]\n  );\nendmodule"
  close $file
  exit
}

# MODEL TIMING
read_lef $::env(TECH_LEF)
read_lef $::env(MODEL_LEF)
read_liberty $::env(MODEL_LIB)
read_verilog $wrapper_file
link_design cbuf_model_top
read_sdc $environment_file
set model [port_slacks]

# COMPARISON
# For each port and check, the model's figure less the flat one, in ps. Slacks share the
# port budgets, so each difference follows from the two slacks.
set file [open $flat_file]
set flat {}
foreach line [split [string trim [read $file]] "\n"] {
  if {[llength $line] != 4} { error "check_timing_model: unread line in $flat_file: $line" }
  dict set flat [lindex $line 0] [lrange $line 1 3]
}
close $file
if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
  error "check_timing_model: the model's data ports differ from the block's"
}

set groups {}
set faults 0
dict for {port values} $flat {
  lassign $values direction flat_max flat_min
  lassign [dict get $model $port] - model_max model_min
  regsub {\[\d+\]$} $port {} group
  set checks [expr {$direction eq "input" ? {setup hold} : {clock_to_output_late clock_to_output_early}}]
  foreach check $checks side {max min} flat_slack [list $flat_max $flat_min] model_slack [list $model_max $model_min] {
    set key [list $group $check]
    if {$flat_slack eq "-" && $model_slack eq "-"} {
      dict lappend groups $key [list $port untimed 0.0 0.0]
      continue
    }
    if {$flat_slack eq "-" || $model_slack eq "-"} {
      dict lappend groups $key [list $port missing 0.0 0.0]
      incr faults
      continue
    }
    set difference [expr {$check eq "clock_to_output_early" ? $model_slack - $flat_slack : $flat_slack - $model_slack}]
    set model_figure $::figures($port,$side)
    set limit [expr {max($tolerance_ps, $tolerance_share * abs($model_figure - $difference))}]
    dict lappend groups $key [list $port [format %.2f $difference] $model_figure $limit]
    if {abs($difference) > $limit} { incr faults }
  }
}

set file [open $::env(MODEL_REPORT) w]
dict for {key rows} $groups {
  lassign $key group check
  set worst [lindex [lsort -real -decreasing -index 0 [lmap row $rows {
    lassign $row port difference figure limit
    set ratio [expr {$difference eq "missing" ? 1e9 : $difference eq "untimed" ? 0 : abs($difference) / $limit}]
    list $ratio $port $difference $figure $limit
  }]] 0]
  lassign $worst ratio port difference figure limit
  set verdict [expr {$ratio > 1 ? "FAIL" : $difference eq "untimed" ? "NONE" : "PASS"}]
  puts $file [format "%-5s %-6s %-3s %-16s %-22s %4d %9s %8.1f %6.2f  %s" $verdict $mode $corner $group $check \
    [llength $rows] $difference $figure $limit $port]
}
close $file
puts "check_timing_model: $faults port checks beyond the tolerance in $mode at $corner"
exit [expr {$faults ? 1 : 0}]

# HAND-OFF SDC, READ ALONE
# A top's timer reads a block's hand-off SDC with the block's abstract and timing model and the
# kit's cell libraries, from the top's own folder. This script does that in the folder that it is
# started in, which make empties first, with nothing of the block's build around it.
#
# FAIL: the SDC stops the read (it opens or sources a file, or names an unknown command or cell),
# a clock is missing or has another period than the level's, a signal port has no delay, or the
# read warns of anything but the memory derates. Those derates name the macros inside the block,
# which a top that times the block by its model does not hold, so they match nothing there; they
# are listed, not failed.
#
# Inputs, from the environment: HANDOFF_CELL, HANDOFF_MODE, HANDOFF_SDC, HANDOFF_LEF, HANDOFF_LIB,
# HANDOFF_PERIODS (clock names and periods in ps), TECH_LEF, CELL_LEF_FILES and LIB_FILES_SS.
set cell_name $::env(HANDOFF_CELL)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set label "$mode [file tail $sdc]"
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL  $::label: $text"
}

# VIEWS
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF_FILES) {
  read_lef $lef
}
read_lef $::env(HANDOFF_LEF)
foreach lib $::env(LIB_FILES_SS) {
  read_liberty $lib
}
read_liberty $::env(HANDOFF_LIB)

# A TOP AROUND THE BLOCK
# Every signal port of the model comes out to a port of the same name, buses as buses.
set cells [get_lib_cells -quiet */$cell_name]
if {[llength $cells] != 1} {
  error "check_handoff_sdc: the timing model has no cell $cell_name"
}
set iterator [[lindex $cells 0] liberty_port_iterator]
set widths {}
set directions {}
while {[$iterator has_next]} {
  set port [$iterator next]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set name [get_name $port]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict set widths $base [expr {[dict exists $widths $base] ? max([dict get $widths $base], $bit + 1) : $bit + 1}]
  } else {
    set base $name
    dict set widths $base 0
  }
  dict set directions $base $direction
}
$iterator finish
set declarations {}
set connections {}
dict for {base width} $widths {
  lappend declarations "  [dict get $directions $base] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$base"
  lappend connections "    .$base\($base\)"
}
set file [open handoff_top.v w]
puts $file "module handoff_top (\n  [join [dict keys $widths] ",\n  "]\n);\n[join $declarations ";\n"];\n"
puts $file "  $cell_name u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $file
read_verilog handoff_top.v
link_design handoff_top

# READ
# The timer's warnings go to the log, which make searches afterwards; the read's error is caught.
set before [lsort [glob -nocomplain *]]
if {[catch {read_sdc $sdc} message]} {
  fail "the SDC cannot be read alone: $message"
}
set written [lsort [glob -nocomplain *]]
if {$written ne $before} {
  fail "the read left files in the folder: [join $written { }]"
}

# CLOCKS
dict for {clock period} $::env(HANDOFF_PERIODS) {
  set found [get_clocks -quiet $clock]
  if {![llength $found]} {
    fail "no clock $clock"
    continue
  }
  set read_period [expr {round([get_property $found period])}]
  if {$read_period != $period} {
    fail "$clock has a period of $read_period ps, the level's is $period ps"
  } else {
    puts "PASS  $label: $clock at $period ps"
  }
}

# PORT DELAYS
# Every signal port but the clocks and the ports that the SDC holds constant carries a delay.
set clock_ports [lmap clock [get_clocks -quiet *] {get_full_name [lindex [get_property $clock sources] 0]}]
set channel [open $sdc]
set constants [lmap {whole name} [regexp -all -inline {set_case_analysis\s+\S+\s+\[get_ports\s+([^]\s]+)\]} [read $channel]] \
  {set name}]
close $channel
set missing {}
set constrained 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $constants} {
    continue
  }
  set direction [get_property $port direction]
  set kind [expr {$direction eq "input" ? "input" : "output"}]
  set paths [find_timing_paths -path_delay max [expr {$kind eq "input" ? "-from" : "-to"}] $port -unconstrained]
  set timed 0
  foreach path $paths {
    if {[get_property $path slack] ne "" && ![string match *INF* [get_property $path slack]]} {
      set timed 1
    }
  }
  if {$timed} {
    incr constrained
  } else {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] signal ports untimed, first [lindex $missing 0]"
} else {
  puts "PASS  $label: $constrained signal ports timed, [llength $constants] held constant: [join $constants { }]"
}

if {[llength $failures]} {
  puts "handoff_sdc: FAIL $label, [llength $failures] faults"
} else {
  puts "handoff_sdc: PASS $label"
}

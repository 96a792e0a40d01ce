set mode $::env(VIEW_MODE)
set source_sdc $::env(VIEW_SOURCE_SDC)
set corners {SS FF}
set setup_corner SS

# LIBRARIES AND LAYOUT
foreach corner $corners {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty $lib
  }
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# SCENES AND PARASITICS
set_mode $mode
foreach corner $corners {
  set scene($corner) ${mode}_[string tolower $corner]
  define_scene $scene($corner) -mode $mode -liberty [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIB_FILES)]
  read_spef -corner $scene($corner) $::env(VIEWS)/cbuf_$corner.spef
}
sta::set_crpr_enabled 1

# SOURCE CONSTRAINTS
# The reference pins are placed as the file is read, so both scenes and their parasitics
# must exist by then. The variables that the file sets are kept apart from this script's own.
set ::clock_tree_built 1
set before [concat [info globals] before]
read_sdc -mode $mode $source_sdc
set source_variables {}
foreach name [info globals] {
  if {$name ni $before && ![array exists ::$name]} {
    dict set source_variables $name [set ::$name]
  }
}

set file [open $source_sdc]
set entries {}
set pending ""
foreach line [split [string trimright [read $file]] "\n"] {
  if {$pending ne ""} {
    append pending "\n" $line
  } elseif {[string trim $line] eq ""} {
    lappend entries [list blank ""]
    continue
  } elseif {[string index [string trimleft $line] 0] eq "#"} {
    lappend entries [list comment $line]
    continue
  } else {
    set pending $line
  }
  if {[info complete $pending]} {
    lappend entries [list command $pending]
    set pending ""
  }
}
close $file
if {$pending ne ""} {
  error "view_sdc: $source_sdc ends inside a command"
}

# PORTS
set port_objects {}
set bus_width {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  dict set port_objects $name $port
  if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
    dict incr bus_width $base
  }
}

# CLOCK ARRIVAL AT A REFERENCE PIN
# {early late} in ps for the rising edge, as the timer reports it with derates.
proc reference_arrival {pin clock scene} {
  set key [list [get_full_name $pin] $clock $scene]
  if {![info exists ::arrivals($key)]} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {![regexp "\\([string map {. \\.} $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "view_sdc: no rising arrival of $clock at [get_full_name $pin] in $scene"
    }
    set ::arrivals($key) [list $early $late]
  }
  return $::arrivals($key)
}

# COMMON-PATH CREDIT
# The timer adds this to the required time of a path whose clock reaches both ends through a
# shared part of the tree. An output budget shares that part with its launching register
# through the reference pin, so the credit of the port's worst path moves into the number.
proc path_credit {name direction side scene} {
  set way [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $way [dict get $::port_objects $name] -path_delay $side -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  expr {$worst eq "" ? 0.0 : [$worst crpr] * 1e12}
}

# A budget against a reference pin as a delay against the clock edge at the port, in ps.
# Inputs launch at the reference pin (late arrival for setup, early for hold) and outputs
# capture there (early for setup, late for hold).
proc resolve {direction side budget clock reference name scene} {
  if {$reference eq ""} {
    return $budget
  }
  lassign [reference_arrival $reference $clock $scene] early late
  set launch [expr {$direction eq "input"}]
  set latency [expr {$launch == ($side eq "max") ? $late : $early}]
  expr {$budget + ($launch ? $latency : -$latency) - [path_credit $name $direction $side $scene]}
}

# PORT DELAY RECORDS
# Each delay command of the source runs once more with a recorder in place of the timer's
# command, which gives its ports, clock, budget and the reference pin that at_mean_arrival chose.
proc record_delay {direction words} {
  set clock ""
  set reference ""
  set sides {}
  set add 0
  set values {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock { set clock [get_name [get_clocks [lindex $words [incr index]]]] }
      -reference_pin { set reference [lindex $words [incr index]] }
      -max - -min { lappend sides [string range $word 1 end] }
      -add_delay { set add 1 }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "view_sdc: set_${direction}_delay $word is not handled"
        }
        lappend values $word
      }
    }
  }
  if {[llength $values] != 2 || $clock eq ""} {
    error "view_sdc: a set_${direction}_delay without one clock, one budget and one port list"
  }
  lassign $values budget objects
  if {![llength $sides]} {
    set sides {max min}
  }
  lappend ::recorded [list $direction $clock $reference $sides $add $budget [lmap port $objects {get_full_name $port}]]
}
rename set_input_delay timer_set_input_delay
rename set_output_delay timer_set_output_delay
proc set_input_delay {args} { record_delay input $args }
proc set_output_delay {args} { record_delay output $args }

# VARIABLES
# A variable of the source is written out at each use, and one that holds a reference pin is
# replaced by the resolved numbers.
set definitions {}
set edges {}
proc expand {text} {
  set guard 0
  while {[regexp -indices {(?:^|[\s\["])(\$(\w+))} $text -> whole name]} {
    set name [string range $text {*}$name]
    if {![dict exists $::definitions $name]} {
      error "view_sdc: \$$name has no definition that can be written out"
    }
    set text [string replace $text {*}$whole [dict get $::definitions $name]]
    if {[incr guard] > 1000} {
      error "view_sdc: the definitions of the source refer to each other"
    }
  }
  if {[regexp {(^|[\s\["])\$|\{\*\}} $text]} {
    error "view_sdc: cannot write out: $text"
  }
  return $text
}

# PORT LISTS
# Buses whose every bit shares a number are written as name[*], and long lists are wrapped
# at about 100 characters, the first line after a command of the given length.
proc port_list {names start} {
  set counts {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      dict incr counts $base
    }
  }
  set written {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base] && [dict get $counts $base] == [dict get $::bus_width $base]} {
      set name "$base\[*\]"
    }
    if {$name ni $written} {
      lappend written $name
    }
  }
  if {[llength $written] == 1 && ![regexp {[][*?]} $written]} {
    return "\[get_ports $written\]"
  }
  set lines {}
  set line ""
  set width [expr {$start + 12}]
  foreach name $written {
    if {$line ne "" && $width + [string length $name] > 100} {
      lappend lines $line
      set line ""
      set width 2
    }
    append line [expr {$line eq "" ? "" : " "}] $name
    incr width [expr {[string length $name] + 1}]
  }
  lappend lines $line
  return "\[get_ports {[join $lines "\n  "]}\]"
}

# RESOLVED PORT DELAYS
set hold_corners {input {} output {}}
set references {}
proc resolved_lines {record} {
  lassign $record direction clock reference sides add budget names
  if {$reference ne ""} {
    dict set ::references $clock $reference
  }
  set lines {}
  foreach side $sides {
    set groups {}
    foreach name $names {
      if {$side eq "max"} {
        set value [format %.1f [resolve $direction max $budget $clock $reference $name $::scene($::setup_corner)]]
      } else {
        set value ""
        foreach corner $::corners {
          set candidate [resolve $direction min $budget $clock $reference $name $::scene($corner)]
          if {$value eq "" || $candidate < $value} {
            set value $candidate
            set chosen $corner
          }
        }
        # Rounded down, so that the hold check stays no easier than the budget's.
        set value [format %.1f [expr {floor($value * 10.0) / 10.0}]]
        if {$chosen ni [dict get $::hold_corners $direction]} {
          dict lappend ::hold_corners $direction $chosen
        }
      }
      dict lappend groups $value $name
    }
    dict for {value group} $groups {
      set command "set_${direction}_delay -clock $clock -$side $value[expr {$add ? " -add_delay" : ""}]"
      lappend lines "$command [port_list $group [string length $command]]"
    }
  }
  return $lines
}

set body {}
foreach entry $entries {
  lassign $entry kind text
  if {$kind ne "command"} {
    lappend body $text
    continue
  }
  if {[regexp {^source\s} $text]} {
    while {[llength $body] && [string index [lindex $body end] 0] eq "#"} {
      set body [lrange $body 0 end-1]
    }
    lappend body @BUDGET_NOTE@
    continue
  }
  # The source reads its periods from the level's design file with a procedure of its own. The
  # view carries no procedure and opens no file: each period is written out as the number that
  # the source computed.
  if {[regexp {^proc\s} $text]} {
    while {[llength $body] && [string index [lindex $body end] 0] eq "#"} {
      set body [lrange $body 0 end-1]
    }
    lappend body "# CLOCK PERIODS" "# In ps, from the design file of the level that the block was built for."
    continue
  }
  if {[regexp {^set\s+(\w+)\s+(.*)$} $text -> name value]} {
    if {[string match *at_mean_arrival* $value]} {
      lappend edges $name
    } elseif {[string match {\[design_period_ps *} $value]} {
      set period [dict get $source_variables $name]
      if {![string is integer -strict $period]} {
        error "view_sdc: \$$name is not a whole number of ps: $period"
      }
      dict set definitions $name $period
    } else {
      dict set definitions $name [regsub -all {\s*\n\s*} $value " "]
    }
    continue
  }
  if {[regexp {^if\s} $text]} {
    if {![string match *clock_tree_built* $text]} {
      error "view_sdc: cannot write out a condition: $text"
    }
    lappend body "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^set_(input|output)_delay\s} $text] && [regexp {\{\*\}\$(\w+)} $text -> edge] && $edge in $edges} {
    set recorded {}
    apply [list {} "[list dict with ::source_variables {}]\n$text"]
    foreach record $recorded {
      lappend body {*}[resolved_lines $record]
    }
    continue
  }
  lappend body [expand $text]
}
rename set_input_delay {}
rename set_output_delay {}
rename timer_set_input_delay set_input_delay
rename timer_set_output_delay set_output_delay

# BUDGET NOTE
set hold_words {}
foreach direction {input output} {
  if {[llength [dict get $hold_corners $direction]]} {
    lappend hold_words "at [join [lsort [dict get $hold_corners $direction]] { and }] for ${direction}s"
  }
}
set note [list \
  "# Port delays in ps from the clock edge at the port, with the reference register's latency and the" \
  "# common-path credit of each port's worst path folded in. Every -max is taken at $setup_corner and every" \
  "# -min [join $hold_words { and }] (earliest launch, latest capture), so no hold check is easier."]
set index [lsearch -exact $body @BUDGET_NOTE@]
if {$index >= 0} {
  set body [lreplace $body $index $index {*}$note]
}

# WRITTEN FILE
# A top's timer reads the view alone, so it may open, read or source no file.
set text [regsub -all {\n{3,}} [string trim [join $body "\n"]] "\n\n"]
foreach line [split $text "\n"] {
  if {[string index [string trimleft $line] 0] ne "#" && [regexp {(^|[\s\[])(open|read|source|proc|exec)\s} $line]} {
    error "view_sdc: the view would still run a file or procedure command: $line"
  }
}
set file [open $::env(VIEW_SDC) w]
puts $file "# Generated by scripts/view_sdc.tcl from $::env(STAGE_INPUT) with $::env(VIEWS)/cbuf_SS.spef and $::env(VIEWS)/cbuf_FF.spef"
puts $file ""
puts $file $text
close $file

dict for {clock pin} $references {
  set figures [lmap corner $corners {
    lassign [reference_arrival $pin $clock $scene($corner)] early late
    format "%s %.1f to %.1f ps" $corner $early $late
  }]
  puts "view_sdc: $mode $clock reference [get_full_name $pin], [join $figures {, }]"
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_sdc_check: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    puts "handoff_sdc_check: cannot read $path"
    exit 2
  }
  return $path
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# SETTINGS
set top [require_env CHECK_TOP]
set mode [require_env CHECK_MODE]
set corner [require_env CHECK_CORNER]
set sdc [require_file [require_env CHECK_SDC]]
set netlist [require_file [require_env CHECK_NETLIST]]
set spef [require_file [require_env CHECK_SPEF]]
set judged [require_file [require_env CHECK_JUDGED]]
set tolerance_ps 0.5
set label "$top $mode $corner"
if {$corner ni {SS TT FF}} {
  puts "handoff_sdc_check: CHECK_CORNER is $corner, not SS, TT or FF"
  exit 2
}

# PLAIN SDC
# The view must load in any timer, so every command is a plain SDC command, every bracket an
# object query, and nothing reads a variable, a file or a procedure of its own.
set commands {
  current_design set_units set_operating_conditions create_clock create_generated_clock
  set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
  set_clock_groups set_clock_gating_check set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing
  set_timing_derate set_load set_driving_cell set_input_transition set_max_transition
  set_max_capacitance set_max_fanout
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins list}
set faults {}
set command ""
set line_number 0
set first_line 0
foreach line [split [read_text $sdc] \n] {
  incr line_number
  if {$command eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
    continue
  }
  if {$command eq ""} {
    set first_line $line_number
  }
  append command $line \n
  if {![info complete $command] || [string match {*\\} [string trimright $line]]} {
    continue
  }
  set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
  if {$name ni $commands} {
    lappend faults "line $first_line: $name is not a plain SDC command"
  }
  set bare [regsub -all {\{[^\{\}]*\}} $command {}]
  foreach {match query} [regexp -all -inline {\[\s*(\S+)} $bare] {
    if {$query ni $queries} {
      lappend faults "line $first_line: \[$query\] is not an object query"
    }
  }
  if {[string first "\$" $bare] >= 0} {
    lappend faults "line $first_line: reads a variable"
  }
  if {[string first ";" $bare] >= 0} {
    lappend faults "line $first_line: holds more than one command"
  }
  set command ""
}
if {$command ne ""} {
  lappend faults "line $first_line: the command is never closed"
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 9] {
    puts "handoff_sdc_check: $sdc $fault"
  }
  puts "HANDOFF SDC FAIL: $label, plain SDC faults: [llength $faults]"
  exit 1
}

# LIBRARIES
# The kit's own Liberty of the corner, the memories' typical views and any views given.
set platform $::env(FLOW_HOME)/platforms/asap7
if {[catch {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {RVT LVT SLVT} {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      if {[llength $found] == 0} {
        error "no $group $vt library at $corner"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach memory {fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$memory.lib
  }
  if {[info exists ::env(CHECK_VIEWS)]} {
    foreach view $::env(CHECK_VIEWS) {
      read_liberty [require_file $view]
    }
  }
} message]} {
  puts "handoff_sdc_check: cannot read the libraries: $message"
  exit 2
}

# DESIGN
if {[catch {
  read_verilog $netlist
  link_design $top
  read_spef $spef
} message]} {
  puts "handoff_sdc_check: cannot read the design: $message"
  exit 2
}

# CONSTRAINTS
if {[catch {read_sdc $sdc} message]} {
  puts "handoff_sdc_check: cannot read $sdc: $message"
  puts "HANDOFF SDC FAIL: $label, the view does not load"
  exit 1
}

# SIGN-OFF SLACKS
# Sign-off's table holds each endpoint's worst slack in each path group, with that path's
# startpoint, in ns. A port path starts at an input port or ends at an output port. For each
# bus and check the worst such path is timed again here, so every budget is seen once.
set worst {}
set handle [open $judged]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack" || [llength $fields] < 7} continue
  lassign $fields - kind check - slack endpoint startpoint
  if {$check ni {setup hold {output setup} {output hold}}} continue
  if {[string first / $startpoint] < 0 && $startpoint ne ""} {
    set port $startpoint
  } elseif {[string first / $endpoint] < 0} {
    set port $endpoint
  } else {
    continue
  }
  set key [list $kind [regsub {\[\d+\]$} $port {}]]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $endpoint $startpoint]
  }
}
close $handle
if {![dict size $worst]} {
  puts "handoff_sdc_check: $judged holds no port paths"
  exit 2
}

set compared 0
set misses 0
set largest 0.0
dict for {key found} $worst {
  lassign $key kind bus
  lassign $found slack endpoint startpoint
  set to [get_pins -quiet $endpoint]
  if {![llength $to]} {
    set to [get_ports -quiet $endpoint]
  }
  set from [get_ports -quiet $startpoint]
  set through {}
  if {![llength $from]} {
    set through [get_pins -quiet $startpoint]
  }
  if {![llength $to] || ![llength $from] && ![llength $through]} {
    puts "handoff_sdc_check: $startpoint to $endpoint of $judged is not in $netlist"
    incr misses
    continue
  }
  # One path a group comes back, and the worst of them is the endpoint's slack.
  set ends [find_timing_paths {*}[expr {[llength $from] ? [list -from $from] : [list -through $through]}] \
    -to $to -path_delay $kind -group_path_count 1]
  set judged_ps [expr {$slack * 1000.0}]
  set here {}
  foreach end $ends {
    set path_slack [get_property $end slack]
    if {$here eq "" || $path_slack < $here} {
      set here $path_slack
    }
  }
  if {![string is double -strict $here]} {
    puts [format "%-5s %-24s %-48s sign-off %9.1f ps  here untimed" $kind $bus $endpoint $judged_ps]
    incr misses
    continue
  }
  set gap [expr {abs($here - $judged_ps)}]
  set largest [expr {max($largest, $gap)}]
  puts [format "%-5s %-24s %-48s sign-off %9.1f ps  here %9.1f ps" $kind $bus $endpoint $judged_ps $here]
  incr compared
  if {$gap > $tolerance_ps} {
    incr misses
  }
}

if {$misses} {
  puts "HANDOFF SDC FAIL: $label, $misses of [dict size $worst] port paths differ from sign-off by more than $tolerance_ps ps"
  exit 1
}
puts [format "HANDOFF SDC PASS: %s, %d port paths within %.1f ps of sign-off (largest gap %.2f ps)" \
  $label $compared $tolerance_ps $largest]
exit 0

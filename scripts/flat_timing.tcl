proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    puts "flat_timing: cannot read $path"
    exit 2
  }
  return $path
}

# SETTINGS
set mode [require_env FLAT_MODE]
set corner [require_env FLAT_CORNER]
set port_netlist [require_file [require_env FLAT_PORT_NETLIST]]
set top_netlist [require_file [require_env FLAT_TOP_NETLIST]]
set sdc [require_file [require_env FLAT_SDC]]
set report_dir [require_env FLAT_REPORT_DIR]
set partitions {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}
if {$corner ni {SS FF}} {
  puts "flat_timing: FLAT_CORNER is $corner, not SS or FF"
  exit 2
}

# Without SPEF the run is only a rehearsal of the script on unrouted netlists.
set without_parasitics [expr {[info exists ::env(FLAT_WITHOUT_PARASITICS)] && $::env(FLAT_WITHOUT_PARASITICS)}]
if {!$without_parasitics} {
  set port_spef [require_file [require_env FLAT_PORT_SPEF]]
  set top_spef [require_file [require_env FLAT_TOP_SPEF]]
}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32}
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory $memories {
    read_lef $platform/lef/$memory.lef
  }

  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach vt {RVT LVT SLVT} {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      if {[llength $found] == 0} {
        error "no $group $vt library at $corner"
      }
      read_liberty [lindex $found 0]
    }
  }
  # The memories have a typical view only, which both corners take.
  foreach memory $memories {
    read_liberty $platform/lib/NLDM/$memory.lib
  }
} message]} {
  puts "flat_timing: cannot read the libraries: $message"
  exit 2
}

# DESIGN
# The partition's netlist defines ipp_port, so the top links to it and not to an abstract.
if {[catch {
  read_verilog $port_netlist
  read_verilog $top_netlist
  link_design -hier ipp_cluster
} message]} {
  puts "flat_timing: cannot link the two levels: $message"
  exit 2
}
set linked [llength [get_cells -hierarchical *]]
foreach partition $partitions {
  if {[llength [get_cells $partition]] != 1} {
    puts "flat_timing: $partition is missing from the linked top"
    exit 2
  }
}

# PARASITICS
if {$without_parasitics} {
  puts "flat_timing: note: no parasitics are read, so wires and clocks are ideal"
} else {
  if {[catch {
    foreach partition $partitions {
      read_spef -path $partition $port_spef
    }
    read_spef $top_spef
  } message]} {
    puts "flat_timing: cannot read the parasitics: $message"
    exit 2
  }
}

# REFERENCE PINS
# The port budgets count from the pins that the cluster's own sign-off took in the same mode
# and corner, read from the constraints that it ran.
if {!$without_parasitics} {
  set reference_sdc [require_file [require_env FLAT_REFERENCE_SDC]]
  set handle [open $reference_sdc]
  set effective [read $handle]
  close $handle
  foreach {clock variable} {clk SDC_CORE_REFERENCE ring_clk SDC_RING_REFERENCE} {
    set pattern [string map [list CLOCK $clock] {-clock \[get_clocks \{CLOCK\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}]
    if {![regexp -- $pattern $effective -> pin]} {
      puts "flat_timing: $reference_sdc names no reference pin for $clock"
      exit 2
    }
    set ::env($variable) $pin
  }
}

# CONSTRAINTS
# Routed levels have their clock trees, so clocks are propagated and the SDC's port
# budgets take the mean clock arrival. Unrouted netlists keep ideal clocks.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {!$without_parasitics}]
if {[catch {
  read_sdc $sdc
  if {!$without_parasitics} {
    set_propagated_clock [all_clocks]
  }
} message]} {
  puts "flat_timing: cannot read $sdc: $message"
  exit 2
}

# The arrival at each reference pin, beside that of the pin that the mean over the
# registers of both levels would give.
proc clock_arrival_ps {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
    return [format %.1f [expr {($early + $late) / 2.0}]]
  }
  return unknown
}
if {!$without_parasitics} {
  foreach {clock variable} {clk SDC_CORE_REFERENCE ring_clk SDC_RING_REFERENCE} {
    set reference [get_pins $::env($variable)]
    set flat_mean [lindex [at_mean_arrival $clock] 3]
    puts "flat_timing: $clock counts from [get_full_name $reference] at [clock_arrival_ps $reference] ps;\
      the mean of both levels would give [get_full_name $flat_mean] at [clock_arrival_ps $flat_mean] ps"
  }
}

# REPORTS
file mkdir $report_dir
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_ns [format %.3f [expr {$setup * 1e9}]]
set hold_ns [format %.3f [expr {$hold * 1e9}]]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $report_dir/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $report_dir/${mode}_${corner}_hold.rpt
report_tns > $report_dir/${mode}_${corner}_tns.rpt

# PARTITION PIN SLACKS
# Worst slack through every signal pin of every partition, in the libraries' time unit, for
# the port budget table.
set pin_file [open $report_dir/${mode}_${corner}_pins.tsv w]
puts $pin_file "partition\tpin\tdirection\tsetup\thold"
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    set slacks [list [get_property $pin slack_max] [get_property $pin slack_min]]
    puts $pin_file [join [list $partition [get_name $pin] [get_property $pin direction] {*}$slacks] \t]
  }
}
close $pin_file

if {![string is double -strict $setup_ns] || ![string is double -strict $hold_ns] || abs($setup) > 1.0} {
  puts "flat_timing: no timed paths in $mode at $corner"
  exit 2
}
puts "FLAT $mode $corner cells $linked setup_ns $setup_ns hold_ns $hold_ns"
exit 0

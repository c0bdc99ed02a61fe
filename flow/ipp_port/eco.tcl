source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb

# MODE
# Each session times one mode with the constraints read afresh, as the sign-off does. The
# layout's own constraints leave scan_en free and drop some of the resets' hold checks.
set mode $::env(ECO_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# EXTRACTION
# The technology LEF gives the cuts no resistance, so extraction takes the kit's values for
# the duration of this step, as the sign-off's extraction does.
set ::cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set ::eco_spef $::env(OBJECTS_DIR)/5_4_eco_$mode.spef
proc extract_with_cuts {} {
  set tech [ord::get_db_tech]
  set saved {}
  foreach {layer ohms} $::cut_ohms {
    lappend saved $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach {layer ohms} $saved {
    [$tech findLayer $layer] setResistance $ohms
  }
  write_spef $::eco_spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::eco_spef
  }
}

proc worst_slack_at {delay corner} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

define_process_corner -ext_model_index 0 X
extract_with_cuts
set hold_before [worst_slack_at min fast]
set setup_before [worst_slack_at max slow]
puts [format "eco: mode %s before, hold at FF %.1f ps, setup at SS %.1f ps" $mode $hold_before $setup_before]

# HOLD CHOICE
# Slacks and delays are in ps. A delay cell adds about 12 ps at FF and up to 35 ps at SS.
# The floor sits a little above zero because the sign-off's extraction read the same hold
# paths up to 2.6 ps lower than this one.
set hold_floor 5
set hold_target $::env(HOLD_SLACK_MARGIN)
set setup_target 5
set hold_cell HB1xp67_ASAP7_75t_R
set short [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $hold_floor]
set insertions {}
foreach path $short {
  set endpoint [get_property $path endpoint]
  set name [get_full_name $endpoint]
  set hold [get_property $path slack]
  if {[llength [get_ports -quiet $name]]} {
    puts [format "eco: output %s holds %.1f ps at FF, left as it is" $name $hold]
    continue
  }

  set setup 1e6
  set setup_paths [find_timing_paths -path_delay max -corner slow -to $endpoint]
  if {[llength $setup_paths]} {
    set setup [get_property [lindex $setup_paths 0] slack]
  }
  set cells [expr {int(ceil(($hold_target - $hold) / 12.0))}]
  if {$setup - $cells * 35.0 < $setup_target} {
    puts [format "eco: %s holds %.1f ps at FF and has %.1f ps of setup, left as it is" $name $hold $setup]
    continue
  }
  lappend insertions [list $name $cells]
  puts [format "eco: %s holds %.1f ps at FF, setup %.1f ps, %d delay cells" $name $hold $setup $cells]
}

# ROUTING MARKERS
# Markers between a net and a routing blockage are where edge pins meet the edge blockages,
# which the sign-off does not see, and are left out. Every other marker has its nets routed
# again.
proc marker_nets {report} {
  set nets {}
  set blockage 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    set names {}
    set others {}
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> net_name]} {
        lappend names $net_name
      } else {
        lappend others $source
      }
    }
    if {[llength $others] && [lsort -unique $others] eq "obstruction:"} {
      incr blockage
    } else {
      lappend nets {*}$names
    }
  }
  close $channel
  return [list [lsort -unique $nets] $blockage]
}

lassign [marker_nets $::env(ECO_DRC_REPORT)] marked blockage_markers
puts "eco: [llength $marked] nets under router markers ([join $marked { }]), $blockage_markers markers at blockages left out"

# EDIT AND ROUTE
set block [ord::get_db_block]
if {[llength $insertions] || [llength $marked]} {
  remove_fillers

  # Only the new cells may move when they are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set reroute {}
  set added 0
  foreach insertion $insertions {
    lassign $insertion pin_name cells
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set iterm [[$block findInst $inst_name] findITerm [string range $pin_name [expr {$split + 1}] end]]
    lappend reroute [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set loads [get_pins $pin_name]
    for {set cell 0} {$cell < $cells} {incr cell} {
      set inst [insert_buffer -buffer_cell $hold_cell -load_pins $loads -location $location \
        -buffer_name eco_hold_$mode -net_name eco_hold_${mode}_net]
      set loads [get_pins [$inst getName]/A]
      lappend reroute [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
      incr added
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach net_name $marked {
    lappend reroute [$block findNet $net_name]
  }
  foreach net [lsort -unique $reroute] {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/5_4_eco_${mode}_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  puts "eco: $added delay cells placed, [llength [lsort -unique $reroute]] nets routed again"

  # CHECK
  # A marker between nets that the route leaves, or a hold or setup miss in this mode, stops
  # the step before the database is written.
  extract_with_cuts
  lassign [marker_nets $drc_report] left blockage_markers
  if {[llength $left]} {
    error "eco: router markers left on [join $left { }]"
  }
  puts "eco: no router marker on nets but at blockages, $blockage_markers markers there"
} else {
  puts "eco: nothing to change in mode $mode"
}

set hold_after [worst_slack_at min fast]
set setup_after [worst_slack_at max slow]
puts [format "eco: mode %s after, hold at FF %.1f ps, setup at SS %.1f ps" $mode $hold_after $setup_after]
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators
if {$hold_after < 0 || $setup_after < 0} {
  error [format "eco: mode %s still misses, hold at FF %.1f ps, setup at SS %.1f ps" $mode $hold_after $setup_after]
}
if {[llength $insertions] || [llength $marked]} {
  write_db $::env(RESULTS_DIR)/5_route.odb
}
puts "eco: done"

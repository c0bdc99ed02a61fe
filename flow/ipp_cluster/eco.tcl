# HOLD CELLS THAT COST SETUP
# Hold repair after the tree counts the clock from estimated wires, and at the top's inputs it
# left up to six delay cells in series. A delay cell is about three times slower at SS than
# at FF, so on the routed layout some mac_rx_ and sched_gnt_ inputs missed setup at SS while
# holding 80 ps of hold slack at FF. Here delay cells on a path under the setup target are taken
# out while the path keeps its hold margin at FF, judged in the functional mode on extracted
# parasitics. The target leaves room for the sign-off's own extraction, which read a few ps
# apart. Where the extraction shows hold under the floor at FF, delay cells go ahead of the pin
# if setup allows. The changed nets are then routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# The technology LEF gives the cuts no resistance, so extraction takes the kit's values for
# the duration of this step, as the sign-off's extraction does.
set ::cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
proc extract_with_cuts {spef} {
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
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
set eco_spef $::env(OBJECTS_DIR)/5_4_eco.spef
extract_with_cuts $eco_spef

# Slacks and delays are in ps, the constraints' unit.
set hold_margin 10
set setup_target 5

proc cell_delays {path} {
  set delays {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_full_name [$pin instance]] eq [lindex $previous 0]} {
      dict set delays [lindex $previous 0] [expr {$arrival - [lindex $previous 1]}]
    }
    set previous [list [get_full_name [$pin instance]] $arrival]
  }
  return $delays
}

# CHOICE
set failing [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $setup_target]
set removals {}
foreach path $failing {
  set endpoint [get_property $path endpoint]
  set setup [get_property $path slack]
  set hold_path [find_timing_paths -path_delay min -corner fast -to $endpoint]
  if {[llength $hold_path] == 0} continue
  set hold [get_property [lindex $hold_path 0] slack]
  set slow_delays [cell_delays $path]
  set fast_delays [cell_delays [lindex $hold_path 0]]

  set candidates {}
  dict for {name delay} $slow_delays {
    if {![string match hold* $name] || ![dict exists $fast_delays $name]} continue
    set inst [[ord::get_db_block] findInst $name]
    set out_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
    }
    if {$out_net eq "" || [llength [$out_net getITerms]] != 2} continue
    lappend candidates [list $name $delay [dict get $fast_delays $name]]
  }

  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name slow_delay fast_delay
    if {$setup >= $setup_target} break
    if {$hold - $fast_delay < $hold_margin || $name in $removals} continue
    lappend removals $name
    set setup [expr {$setup + $slow_delay}]
    set hold [expr {$hold - $fast_delay}]
  }
  puts [format "eco: %s setup %.1f ps, hold at FF %.1f ps after the choice" \
    [get_full_name $endpoint] $setup $hold]
}
puts "eco: [llength $failing] endpoints under the setup target, [llength $removals] delay cells taken out"

# A delay cell adds about 12 ps at FF and up to 35 ps at SS.
set hold_cell HB1xp67_ASAP7_75t_R
set hold_floor 3
set short [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $hold_floor]
set insertions {}
foreach path $short {
  set endpoint [get_property $path endpoint]
  set hold [get_property $path slack]

  set setup_paths [find_timing_paths -path_delay max -corner slow -to $endpoint]
  set setup 1e6
  if {[llength $setup_paths]} {
    set setup [get_property [lindex $setup_paths 0] slack]
  }

  # An output gets only the cells that bring it to the floor, since each costs setup that flat
  # timing reads against the same reference pin.
  if {[llength [get_ports -quiet [get_full_name $endpoint]]]} {
    set cells [expr {int(ceil(($hold_floor - $hold) / 12.0))}]
    if {$setup - $cells * 35.0 < $setup_target} {
      if {$hold < 0} {
        error [format "eco: output %s misses hold by %.1f ps at FF with %.1f ps of setup" \
          [get_full_name $endpoint] [expr {-$hold}] $setup]
      }
      puts [format "eco: output %s holds %.1f ps at FF and has %.1f ps of setup, left as it is" \
        [get_full_name $endpoint] $hold $setup]
      continue
    }
    lappend insertions [list [get_full_name $endpoint] $cells]
    puts [format "eco: output %s holds %.1f ps at FF, %d delay cells" [get_full_name $endpoint] $hold $cells]
    continue
  }
  set cells [expr {int(ceil(($hold_margin - $hold) / 12.0))}]
  if {$setup - $cells * 35.0 < $setup_target} {
    puts [format "eco: %s holds %.1f ps at FF and has %.1f ps of setup, left as it is" \
      [get_full_name $endpoint] $hold $setup]
    continue
  }
  lappend insertions [list [get_full_name $endpoint] $cells]
  puts [format "eco: %s holds %.1f ps at FF, %d delay cells" [get_full_name $endpoint] \
    $hold $cells]
}

# SLEW ON TEST MODE
# The layout holds test_mode low, so its slew repair sees no transition on the wires that
# test_mode drives, while the sign-off judges their slew. Here the constant is lifted and timing
# from the port is cut instead, and a buffer or delay cell whose routed net is over the limit
# at SS becomes a stronger buffer. The other choices above are already made in func mode.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
set slew_pattern {^(HB[1-4]xp67|BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$}
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set resizes {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $resizes $name]} continue
    if {![regexp $slew_pattern [get_property $cell ref_name] -> family vt]} {
      puts "eco: slew at $pin_name, driven by $name ([get_property $cell ref_name]), left as it is"
      continue
    }
    dict set resizes $name BUFx6f_ASAP7_75t_$vt
    puts "eco: slew at $pin_name, $name becomes BUFx6f_ASAP7_75t_$vt"
  }
}
set_case_analysis 0 [get_ports test_mode]

# EDIT AND ROUTE
if {[llength $removals] || [llength $insertions] || [dict size $resizes]} {
  set block [ord::get_db_block]
  set reroute {}
  foreach name $removals {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne [$iterm getInst]} {
          lappend reroute [list [[$load getInst] getName] [[$load getMTerm] getName]]
        }
      }
    }
  }

  remove_fillers

  # Only the new and resized cells may move when they are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $removals
        && ![dict exists $resizes [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  if {[llength $removals]} {
    remove_buffers {*}$removals
  }
  dict for {name master} $resizes {
    replace_cell $name $master
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend reroute [list $name [[$iterm getMTerm] getName]]
      }
    }
  }
  foreach insertion $insertions {
    lassign $insertion pin_name cells
    set port [$block findBTerm $pin_name]
    if {$port ne "NULL"} {
      set box [$port getBBox]
      set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      for {set cell 0} {$cell < $cells} {incr cell} {
        set inst [insert_buffer -buffer_cell $hold_cell -net [get_nets [[$port getNet] getName]] \
          -location $location -buffer_name eco_hold]
        lappend reroute [list [$inst getName] A] [list [$inst getName] Y]
      }
      continue
    }
    set split [string last / $pin_name]
    lappend reroute [list [string range $pin_name 0 [expr {$split - 1}]] [string range $pin_name [expr {$split + 1}] end]]
    set loads [get_pins $pin_name]
    set origin [[$block findInst [lindex [lindex $reroute end] 0]] getOrigin]
    set location [lmap coordinate $origin {ord::dbu_to_microns $coordinate}]
    for {set cell 0} {$cell < $cells} {incr cell} {
      set inst [insert_buffer -buffer_cell $hold_cell -load_pins $loads -location $location \
        -buffer_name eco_hold]
      set loads [get_pins [$inst getName]/A]
      lappend reroute [list [$inst getName] A] [list [$inst getName] Y]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach load $reroute {
    if {[lindex $load 0] in $removals} continue
    set net [[[$block findInst [lindex $load 0]] findITerm [lindex $load 1]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement

  # CHECK
  extract_with_cuts $eco_spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  unset_case_analysis [get_ports test_mode]
  puts "eco: [sta::max_slew_violation_count] pins over the slew limit, test_mode free"
  write_db $::env(RESULTS_DIR)/5_route.odb
}
puts "eco: done"

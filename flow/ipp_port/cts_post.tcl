set block [ord::get_db_block]
set db [ord::get_db]

# LEAF BUFFERS
# The free-running part of each tree is followed from its port through buffers only, so that
# no SRAM lands behind a clock gate. A leaf buffer drives register clock pins.
proc leaf_buffers {clock_port} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![string match BUF* $master_name]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend nets $output
      foreach load [$output getITerms] {
        if {[string match {*DF*} [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

# SRAM CLOCK PINS
# Each SRAM gets a copy of the nearest leaf buffer beside its clock pins, driven from the
# same net, so that it is clocked with the registers around it.
set core [$block getCoreArea]
set gap [ord::microns_to_dbu 3.0]
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name clock_port
  dict lappend sram_pins [list $inst_name $clock_port] $pin_name
}
set leaves_by_clock {}
set added 0
dict for {key pin_names} $sram_pins {
  lassign $key inst_name clock_port
  if {![dict exists $leaves_by_clock $clock_port]} {
    dict set leaves_by_clock $clock_port [leaf_buffers $clock_port]
  }
  set leaves [dict get $leaves_by_clock $clock_port]
  if {[llength $leaves] == 0} {
    error "no leaf buffer on $clock_port for $inst_name"
  }
  set sram [$block findInst $inst_name]
  lassign [[$sram findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y

  set nearest ""
  set best_distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $leaf
    }
  }

  set box [$sram getBBox]
  set master [$nearest getMaster]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min(int($pin_y), [$core yMax] - [$master getHeight]))}]

  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$added"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_$added"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$sram findITerm $pin_name] connect $net
  }
  incr added
}
global_connect
puts "Clock tree: $added SRAMs hung on leaf nets of the register tree"

# PORT BUDGETS AND REPAIR
# The constraints are read again now that the tree stands, so that port delays count from the
# mean arrival at the registers.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

# Hold repair drives the loads that miss from one delay cell, which is too weak for a wire to
# two macro write-data pins. Slew is repaired after it with the delay cells left untouched, so
# that the repair buffers behind them instead of sizing them into plain buffers.
set hold_cells [get_cells -filter "ref_name =~ HB*"]
set_dont_touch $hold_cells
repair_design_helper
unset_dont_touch $hold_cells
source [file join [file dirname $::env(POST_CTS_TCL)] reset_removal.tcl]
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns

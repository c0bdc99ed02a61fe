lassign $argv netlist limit partition_netlist

proc count_cells {netlist} {
  set counts [dict create R 0 L 0 SL 0]
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\w+_ASAP7_75t_(R|L|SL)\s} $line -> flavour]} {
      dict incr counts $flavour
    }
  }
  close $channel
  if {[tcl::mathop::+ {*}[dict values $counts]] == 0} {
    puts "no ASAP7 cells in $netlist"
    exit 1
  }
  return $counts
}

proc print_share {title counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts $title
  dict for {flavour count} $counts {
    puts [format "  %-3s %8d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  return [expr {100.0 * [dict get $counts SL] / $total}]
}

set counts [count_cells $netlist]
set shares [list $netlist [print_share $netlist $counts]]

# HARDENED PARTITION
# Every placed copy of the partition counts with its own cells.
if {$partition_netlist ne ""} {
  set channel [open $partition_netlist]
  set text [read $channel]
  close $channel
  if {![regexp {module\s+(\w+)} $text -> partition]} {
    puts "no module in $partition_netlist"
    exit 1
  }
  set copies 0
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp "^\\s*$partition\\s+\\S+\\s*\\(" $line]} {
      incr copies
    }
  }
  close $channel
  if {$copies == 0} {
    puts "no copy of $partition in $netlist"
    exit 1
  }
  set partition_counts [count_cells $partition_netlist]
  lappend shares $partition_netlist [print_share $partition_netlist $partition_counts]
  dict for {flavour count} $partition_counts {
    dict incr counts $flavour [expr {$copies * $count}]
  }
  lappend shares "whole design" [print_share "whole design, $copies copies of $partition" $counts]
}

set status 0
foreach {title share} $shares {
  if {$limit ne "" && $share > $limit} {
    puts [format "SLVT share %.1f%% is over %s%% in %s" $share $limit $title]
    set status 1
  } elseif {$limit ne ""} {
    puts [format "SLVT share %.1f%% is within %s%% in %s" $share $limit $title]
  }
}
exit $status

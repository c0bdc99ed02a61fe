set block [ord::get_db_block]
set faults {}

# CONSTRAINTS THAT MATCH NOTHING
# The SDC is run again in a scratch interpreter in which only object queries do
# anything, so each query that comes back empty is seen. Other commands are no-ops.
set probe [interp create]
$probe eval {proc unknown {args} {return ""}}
proc probe_query {command args} {
  set found [$command {*}$args]
  if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
    lappend ::unmatched_queries "$command $args"
  }
  return $found
}
set ::unmatched_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  $probe alias $command probe_query $command
}
foreach command {all_inputs all_outputs all_clocks all_registers} {
  $probe alias $command $command
}
if {[catch {$probe eval [list source $::env(PROJECT_SDC)]} message]} {
  lappend faults "the SDC could not be probed: $message"
}
interp delete $probe
foreach query $::unmatched_queries {
  lappend faults "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
set endpoint_report $::env(REPORTS_DIR)/3_3_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $endpoint_report
set report [open $endpoint_report]
set unconstrained [regexp -all -line {^\s+\S} [read $report]]
close $report
if {$unconstrained > 0} {
  lappend faults "$unconstrained unconstrained endpoints, listed in $endpoint_report"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# CLOCK GATE TEST ENABLES
# Every SE pin of a clock gate must reach scan_en through buffers (delay cells
# too) and an even number of inverters, clock inverters among them.
proc scan_enable_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      return [expr {$inversions % 2 == 0 ? $port : "inverted $port"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "nothing"
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master_name]} {
      incr inversions
    } elseif {![string match BUF* $master_name] && ![string match HB* $master_name]} {
      return $master_name
    }
    set net [[$driver findITerm A] getNet]
  }
  return "nothing"
}
set stray_enables {}
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    set source [scan_enable_source [[$inst findITerm SE] getNet]]
    if {$source ne "scan_en"} {
      dict lappend stray_enables $source [$inst getName]
    }
  }
}
dict for {source gates} $stray_enables {
  lappend faults "[llength $gates] clock gates have SE on $source, not scan_en, such as [lindex $gates 0]"
}

# SUPPLIES
# Port buffers from this step still need their supply pins joined.
global_connect
foreach net_name {VDD VSS} {
  set pinless [expr {[llength [[$block findNet $net_name] getBTerms]] == 0}]
  if {[catch {check_power_grid -net $net_name -floorplanning {*}[expr {$pinless ? "-dont_require_terminals" : ""}]} message]} {
    lappend faults "supply $net_name: $message"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend faults "$unconnected supply pins are not on a supply net"
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "Placement check: $fault"
  }
  error "global placement failed [llength $faults] checks"
}
puts "Placement checks passed"

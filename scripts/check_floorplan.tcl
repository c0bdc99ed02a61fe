# FINDINGS
set faults {}
set notes {}

proc fault {message} {
  lappend ::faults $message
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan: $name is not set"
    exit 2
  }
  return $::env($name)
}

# SETTINGS
set config_file [require_env CHECK_CONFIG]
set def_file [require_env CHECK_DEF]
set stage [require_env CHECK_STAGE]
if {$stage ni {floorplan placed}} {
  puts "check_floorplan: CHECK_STAGE is $stage, not floorplan or placed"
  exit 2
}
if {[catch {open $config_file} channel]} {
  puts "check_floorplan: cannot read $config_file"
  exit 2
}
set settings {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
proc setting {name} {
  if {![dict exists $::settings $name]} {
    puts "check_floorplan: $::config_file does not set $name"
    exit 2
  }
  return [dict get $::settings $name]
}

# TARGETS
set target_utilization 52.0
set utilization_tolerance 2.0
set least_row_length 14.0
set macro_halo 2.0
set lookup_channel {25.0 35.0}
# Chains hold about 1,500 flops. The core chains of the partition carry 1,578 since the
# drop walker keeps a map of waiting cut packets.
set longest_chain 1600
set chain_clocks {clk clk clk clk clk clk clk clk ring_clk}
set top_routing_layer M6
set synchronizer_first_stage [setting SCAN_SYNC_FIRST_STAGE]

# DESIGN
if {![file readable $def_file]} {
  puts "check_floorplan: cannot read $def_file"
  exit 2
}
set platform $::env(FLOW_HOME)/platforms/asap7/lef
if {[catch {
  read_lef $platform/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32} {
    read_lef $platform/$macro.lef
  }
  read_def $def_file
} message]} {
  puts "check_floorplan: cannot read the design: $message"
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "check_floorplan: $def_file holds no placed design"
  exit 2
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# ROUTING LAYERS
# The partition routes M1 to M6. The flow starts signal routing at M2 above the rails.
if {[setting MIN_ROUTING_LAYER] ni {M1 M2} || [setting MAX_ROUTING_LAYER] ne $top_routing_layer} {
  fault "routing layers are [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER], not M1-$top_routing_layer"
}
set highest [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest} {
        fault "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $highest} {
        fault "[$net getName] has a strap on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}

# UTILIZATION
if {$stage eq "floorplan"} {
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  lappend notes [format "utilization %.1f%% of a %.2f x %.2f um core" $utilization [um [$core dx]] [um [$core dy]]]
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fault [format "utilization %.1f%%, target %.0f%% within %.0f points" $utilization $target_utilization $utilization_tolerance]
  }
}

# MACROS
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
      lappend found [list $numbers $inst]
    }
  }
  if {[llength $found] < 2} {
    return [lmap entry $found {lindex $entry 1}]
  }
  set first_numbers [lindex $found 0 0]
  for {set field 0} {$field < [llength $first_numbers]} {incr field} {
    set values [lsort -unique -integer [lmap entry $found {lindex $entry 0 $field}]]
    if {[llength $values] == [llength $found]} {
      return [lmap entry [lsort -integer -index [list 0 $field] $found] {lindex $entry 1}]
    }
  }
  fault "no index tells the $master_name instances apart"
  return {}
}

proc expect_orientation {inst orientation} {
  if {[$inst getOrient] ne $orientation} {
    fault "[$inst getName] is [$inst getOrient], expected $orientation"
  }
}

set banks [macros_of fakeram7_64x256]
set regfiles [macros_of fakeregfile_128x64]
set next_hop [macros_of fakeram7_256x32]
foreach {name list count} [list "trie banks" $banks 8 "regfiles" $regfiles 8 "next-hop tables" $next_hop 1] {
  if {[llength $list] != $count} {
    fault "found [llength $list] $name, expected $count"
  }
}

foreach inst [concat $banks $regfiles $next_hop] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "[$inst getName] lies outside the core"
  }
}

if {[llength $banks] == 8} {
  for {set bank 0} {$bank < 8} {incr bank} {
    expect_orientation [lindex $banks $bank] [expr {$bank < 4 ? "MY" : "R0"}]
  }
  set west_x [[[lindex $banks 0] getBBox] xMin]
  set east_x [[[lindex $banks 4] getBBox] xMin]
  for {set bank 1} {$bank < 8} {incr bank} {
    set box [[lindex $banks $bank] getBBox]
    set column_x [expr {$bank < 4 ? $west_x : $east_x}]
    set below [lindex $banks [expr {$bank < 4 ? $bank - 1 : $bank + 1}]]
    if {$bank == 7} {
      set below ""
    }
    if {[$box xMin] != $column_x} {
      fault "bank $bank is out of its column"
    }
    if {$below ne "" && $bank != 4 && [$box yMin] < [[$below getBBox] yMax]} {
      fault "bank $bank is not north of the bank before it in the ring"
    }
  }
  if {[[[lindex $banks 0] getBBox] yMin] != [[[lindex $banks 7] getBBox] yMin]} {
    fault "banks 0 and 7 do not meet at the south end"
  }
  if {[[[lindex $banks 3] getBBox] yMin] != [[[lindex $banks 4] getBBox] yMin]} {
    fault "banks 3 and 4 do not meet at the north end"
  }
  set channel [um [expr {$east_x - [[[lindex $banks 0] getBBox] xMax]}]]
  if {$channel < [lindex $lookup_channel 0] || $channel > [lindex $lookup_channel 1]} {
    fault "lookup channel is $channel um wide"
  }
  if {[[[lindex $banks 4] getBBox] xMin] > [$die xCenter]} {
    fault "the east bank column starts past the middle of the die"
  }
}
if {[llength $regfiles] == 8} {
  for {set regfile 0} {$regfile < 8} {incr regfile} {
    set inst [lindex $regfiles $regfile]
    expect_orientation $inst [expr {$regfile < 4 ? "MY" : "R0"}]
    if {[[$inst getBBox] xMin] < [$die xCenter]} {
      fault "[$inst getName] is not on the east half"
    }
  }
}
if {[llength $next_hop] == 1} {
  expect_orientation [lindex $next_hop 0] MY
}

# KEEP-OUTS AND SHORT ROWS
set halo [ord::microns_to_dbu [expr {$macro_halo * 0.99}]]
set placement_blockages [$block getBlockages]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst [concat $banks $regfiles $next_hop] {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] && [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      fault "row [$row getName] is inside the halo of [$inst getName]"
    }
  }
  if {[um [$row_box dx]] < $least_row_length} {
    set covered 0
    foreach blockage $placement_blockages {
      set blocked [$blockage getBBox]
      if {[$blocked xMin] <= [$row_box xMin] && [$blocked xMax] >= [$row_box xMax] && [$blocked yMin] <= [$row_box yMin] && [$blocked yMax] >= [$row_box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      fault "row [$row getName] is [um [$row_box dx]] um long and not blocked"
    }
  }
}

# M6 BANDS
set band_pitch [setting M6_BAND_PITCH]
set band_own [setting M6_BAND_OWN]
proc in_own_band {low high} {
  set start [expr {floor($low / $::band_pitch) * $::band_pitch}]
  return [expr {$high <= $start + $::band_own + 1e-6}]
}
set m6_blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    lappend m6_blocked [list [um [$box yMin]] [um [$box yMax]]]
  }
}
for {set y 0} {$y + $band_own < $die_height} {set y [expr {$y + $band_pitch}]} {
  set low [expr {$y + $band_own}]
  set high [expr {min($y + $band_pitch, $die_height)}]
  set covered 0
  foreach span $m6_blocked {
    if {[lindex $span 0] <= $low + 1e-6 && [lindex $span 1] >= $high - 1e-6} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "M6 from $low to $high um is not blocked for the top"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
        continue
      }
      if {![in_own_band [um [$wire yMin]] [um [$wire yMax]]]} {
        fault "[$net getName] strap at y [um [$wire yMin]] on M6 lies in the top's band"
      }
    }
  }
}

# PINS
set pin_rules {
  {mac_rx_*    top    M5 east}
  {mac_cred_*  top    M5 east}
  {xbar_tx_*   bottom M5 east}
  {sched_*     bottom M5 any}
  {ring_in_*   left   M6 band}
  {tw_*        left   M6 band}
  {clk         left   M6 band}
  {ring_clk    left   M6 band}
  {rst_n       left   M6 band}
  {ring_rst_n  left   M6 band}
  {scan_en     left   M6 band}
  {test_mode   left   M6 band}
  {scan_in*    left   M6 band}
  {scan_out*   left   M6 band}
  {ring_out_*  right  M6 band}
}
if {$stage eq "placed"} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set rule ""
    foreach candidate $pin_rules {
      if {[string match [lindex $candidate 0] $name]} {
        set rule $candidate
        break
      }
    }
    if {$rule eq ""} {
      fault "port $name has no pin rule"
      continue
    }
    lassign $rule pattern side layer extra
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      fault "port $name has no pin"
      continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
      set pin_layer [[$box getTechLayer] getName]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set low [um [$box yMin]]
      set high [um [$box yMax]]
      switch $side {
        top    { set on_side [expr {[$box yMax] == [$die yMax]}] }
        bottom { set on_side [expr {[$box yMin] == [$die yMin]}] }
        left   { set on_side [expr {[$box xMin] == [$die xMin]}] }
        right  { set on_side [expr {[$box xMax] == [$die xMax]}] }
      }
      if {!$on_side} {
        fault "port $name is not on the $side edge"
      }
      if {$pin_layer ne $layer} {
        fault "port $name is on $pin_layer, expected $layer"
      }
      if {$extra eq "east" && $x < $die_width / 2} {
        fault "port $name is not over the east half"
      }
      if {$extra eq "band" && ![in_own_band $low $high]} {
        fault "port $name at y $low um is in the top's M6 band"
      }
    }
  }
}

# SCAN CHAINS
# A chain is followed from scan_in through buffers and inverters to each SI pin,
# and from each flop's QN to the next SI pin or to scan_out.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}
proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
# Returns the next flop or the scan_out port reached from a net, and the number of inversions.
proc next_in_chain {net} {
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst $inversions]
      }
      if {[is_repeater $inst]} {
        set flips [expr {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]] ? 1 : 0}]
        lappend pending [list [repeater_output $inst] [expr {$inversions + $flips}]]
      }
    }
  }
  return [list none "" 0]
}
# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

if {$stage eq "placed"} {
  set scan_flops 0
  set plain_flops 0
  set clock_gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan_flops
    } elseif {[string match DFFHQN* $master]} {
      incr plain_flops
    } elseif {[string match ICG* $master]} {
      incr clock_gates
    }
  }
  if {$plain_flops > 0} {
    fault "$plain_flops flops were not swapped for scan flops"
  }

  set stitched 0
  for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
      fault "scan_in\[$chain\] is missing"
      continue
    }
    set length 0
    set clocks {}
    set last ""
    lassign [next_in_chain [$scan_in getNet]] kind item inversions
    while {$kind eq "flop" && $length <= $scan_flops} {
      incr length
      set last $item
      dict set clocks [clock_source $item] 1
      lassign [next_in_chain [[$item findITerm QN] getNet]] kind item inversions
    }
    if {$kind ne "port" || $item ne "scan_out\[$chain\]"} {
      fault "chain $chain does not reach scan_out\[$chain\] after $length flops"
    }
    if {$length > $longest_chain} {
      fault "chain $chain holds $length flops, over $longest_chain"
    }
    if {[dict keys $clocks] ne [list [lindex $chain_clocks $chain]]} {
      fault "chain $chain is clocked by [dict keys $clocks], expected [lindex $chain_clocks $chain]"
    }
    if {$last ne "" && [string match $synchronizer_first_stage [$last getName]]} {
      fault "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend notes "chain $chain: $length flops on [dict keys $clocks]"
    incr stitched $length
  }
  if {$stitched != $scan_flops} {
    fault "chains hold $stitched of $scan_flops scan flops"
  }

  # SCAN ENABLE TREE
  set enable_loads 0
  set widest_fanout 0
  set wrong_polarity 0
  set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr enable_loads
        if {$inversions % 2} {
          incr wrong_polarity
        }
      } elseif {[is_repeater $inst]} {
        set flips [expr {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]] ? 1 : 0}]
        lappend pending [list [repeater_output $inst] [expr {$inversions + $flips}]]
      }
    }
    set widest_fanout [expr {max($widest_fanout, $fanout)}]
  }
  # Every scan flop and every clock gate has an SE pin that scan_en must reach.
  set enable_pins [expr {$scan_flops + $clock_gates}]
  lappend notes "scan_en reaches $enable_loads SE pins ($scan_flops scan flops, $clock_gates clock gates), widest fanout $widest_fanout"
  if {$enable_loads != $enable_pins} {
    fault "scan_en reaches $enable_loads of $enable_pins SE pins"
  }
  if {$wrong_polarity > 0} {
    fault "$wrong_polarity SE pins see scan_en inverted"
  }
  if {$widest_fanout > 64} {
    fault "scan_en has no buffer tree: a net of it drives $widest_fanout pins"
  }
}

# VERDICT
foreach note $notes {
  puts "check_floorplan: $note"
}
foreach message $faults {
  puts "check_floorplan: FAIL $message"
}
if {[llength $faults] > 0} {
  puts "check_floorplan: $stage check of $def_file FAILED ([llength $faults] faults)"
  exit 1
}
puts "check_floorplan: $stage check of $def_file passed"
exit 0

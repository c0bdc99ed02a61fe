# Order a list of {x y inst} so that the chain runs east along the southern half
# of its band and back west along the northern half, starting and ending west.
proc serpentine {flops} {
  set by_y [lsort -real -index 1 $flops]
  set half [expr {[llength $by_y] / 2}]
  set outward [lsort -real -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
  set homeward [lsort -real -decreasing -index 0 [lrange $by_y $half end]]
  return [concat $outward $homeward]
}

# A chain must not end on the first stage of a synchronizer, so such a flop
# trades places with the nearest earlier flop that is not one.
proc keep_end_off_synchronizer {chain} {
  set last [expr {[llength $chain] - 1}]
  if {![string match $::synchronizer_first_stage [[lindex $chain $last 2] getName]]} {
    return $chain
  }
  for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
    if {![string match $::synchronizer_first_stage [[lindex $chain $i 2] getName]]} {
      set swapped [lindex $chain $i]
      lset chain $i [lindex $chain $last]
      lset chain $last $swapped
      return $chain
    }
  }
  error "every flop of a chain is a synchronizer's first stage"
}

proc stitch {chain index} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan port $index is missing"
  }

  set previous [$scan_in getNet]
  foreach entry $chain {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low. Take the port off the tie net and drive it from the chain.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie_cell [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie_cell
  }
  $scan_out connect $previous
}

# DOMAINS
set ::synchronizer_first_stage $::env(SCAN_SYNC_FIRST_STAGE)
set chains_per_clock {clk 8 ring_clk 1}
# Chains hold about 1,500 flops. The core chains of the partition carry 1,578 since the
# drop walker keeps a map of waiting cut packets.
set longest_chain 1600

set first_chain $::env(SCAN_FIRST_CHAIN)
foreach {clock chain_count} $chains_per_clock {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
  if {$per_chain > $longest_chain} {
    error "$clock needs $per_chain flops a chain, over $longest_chain"
  }

  # Each chain takes one horizontal band of the partition, south to north.
  set by_y [lsort -real -index 1 $flops]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $by_y [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set ordered [keep_end_off_synchronizer [serpentine $members]]
    stitch $ordered [expr {$first_chain + $chain}]
    puts "Scan chain [expr {$first_chain + $chain}]: $clock, [llength $ordered] flops"
  }
  incr first_chain $chain_count
}

# RESET AND TEST MODE DISTRIBUTION
# Both resets reach the partitions' synchronizers through a planned tree, built ahead of
# repair so that repair does not string its own chain across the die (30 small buffers and
# 590 ps to the far partition on the first layout). test_mode takes the same tree, because
# the layout holds it constant and so never repairs the slew of its wires: one layout left a
# single buffer at the west edge driving 700 um to partition 3 (1.4 ns at SS). A trunk runs
# along the channel between the rows with a repeater about every 58 um, and at each column's
# west channel a branch buffer feeds the north partition and two repeaters on the way down
# to the south one. The tree's wires keep the layers' own width and spacing.
set block [ord::get_db_block]
set ::tree_cell BUFx12f_ASAP7_75t_L
set channel $::env(PARTITION_CHANNEL)

proc reset_tree_buffer {loads x y name} {
  set inst [insert_buffer -buffer_cell $::tree_cell -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  set net [get_nets -of_objects [get_pins [$inst getName]/Y]]
  set_dont_touch $net
  return [get_pins [$inst getName]/A]
}

proc reset_tree_pin {port pin} {
  set iterm [[[ord::get_db_block] findInst u_port$port] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "u_port$port/$pin is not connected"
  }
  set box [$iterm getBBox]
  return [list [get_pins u_port$port/$pin] [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Placement may already have buffered the resets. Those buffers are taken out, and every
# partition pin is joined to the port's own net before the tree is built.
proc reset_tree_clear {reset} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $reset] getNet]
  set buffers {}
  set frontier [list $port_net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend frontier [$out getNet]
          }
        }
      }
    }
  }
  for {set port 0} {$port < 8} {incr port} {
    set iterm [[$block findInst u_port$port] findITerm $reset]
    $iterm disconnect
    $iterm connect $port_net
  }
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $buffers {
      set out_net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
      }
      if {$out_net ne "" && $out_net ne "NULL" && ([llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 0)} continue
      set buffers [lsearch -all -inline -not -exact $buffers $inst]
      odb::dbInst_destroy $inst
      if {$out_net ne "" && $out_net ne "NULL"} { odb::dbNet_destroy $out_net }
      incr removed
      set changed 1
    }
  }
  return $removed
}

set south_top [ord::dbu_to_microns [[[$block findInst u_port4] getBBox] yMax]]
set trunk_y [expr {$south_top + $channel / 2.0}]

foreach reset {rst_n ring_rst_n test_mode} {
  set removed [reset_tree_clear $reset]
  set branch_x {}
  set branch_loads {}
  for {set column 0} {$column < 4} {incr column} {
    lassign [reset_tree_pin $column $reset] north_pin north_x north_y
    lassign [reset_tree_pin [expr {$column + 4}] $reset] south_pin south_x south_y
    set x [expr {$north_x - $channel / 2.0}]
    lappend branch_x $x
    set south_loads $south_pin
    foreach part {1 2} {
      set south_loads [reset_tree_buffer $south_loads $x [expr {$south_y + ($trunk_y - $south_y) * $part / 3.0}] \
        ${reset}_tree_south${column}_$part]
    }
    lappend branch_loads [list $north_pin $south_loads]
  }

  # The trunk is built from its east end, each repeater ahead of the part already built.
  set downstream {}
  for {set column 3} {$column >= 0} {incr column -1} {
    set x [lindex $branch_x $column]
    set downstream [reset_tree_buffer [concat [lindex $branch_loads $column] $downstream] \
      $x $trunk_y ${reset}_tree_branch$column]
    if {$column > 0} {
      set west [lindex $branch_x [expr {$column - 1}]]
      foreach part {3 2 1} {
        set downstream [reset_tree_buffer $downstream \
          [expr {$west + ($x - $west) * $part / 4.0}] $trunk_y ${reset}_tree_trunk${column}_$part]
      }
    }
  }
  puts "reset tree: $reset, $removed placement buffers removed, trunk at y $trunk_y, branches at x [join $branch_x {, }]"
}

# SCAN ENABLE DISTRIBUTION
# scan_en reaches every scan flop, clock gate and, at the top, partition pin of the level.
# Placement leaves it to repair, which strung the top's 10,380 loads through about 40
# buffers, each feeding a few dozen loads and the next one (3.8 ns at SS, over the shift
# budget), and left a net of 65 loads in the partition. It is built here instead as a tree by
# recursive bisection of its loads: leaf buffers drive up to 24 loads, and each level above
# drives up to 12 buffers of the level below. Each buffer stands at the load of its group
# nearest the group's centre, which is always a legal place, and detailed placement then
# moves it only to the next free site. The layout times no setup from scan_en, so repair
# would shrink the tree's buffers to its smallest cells: they are kept as built, and repair
# only adds repeaters on the long nets.
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_net [$scan_port getNet]
set leaf_cell [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set branch_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc scan_tree_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LOADS AND OLD BUFFERS
# Repair may already have buffered scan_en with buffers and pairs of inverters. Every load
# must see scan_en itself, so a load behind an odd number of inverters stops the script.
set loads {}
set buffers {}
set frontier [list [list $scan_net 0]]
while {[llength $frontier]} {
  lassign [lindex $frontier 0] net inversions
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend buffers $inst
      set flips [expr {[regexp {^(INV|CKINV)} $master] ? 1 : 0}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend frontier [list [$out getNet] [expr {$inversions + $flips}]]
        }
      }
    } elseif {$inversions % 2} {
      error "scan enable tree: [$inst getName] sees scan_en inverted"
    } else {
      lappend loads [concat [list $iterm] [scan_tree_centre [$iterm getBBox]]]
    }
  }
}

foreach load $loads {
  [lindex $load 0] disconnect
}
set old_nets {}
foreach inst $buffers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# BISECTION
# Each group is split across its longer side at the median until it is small enough.
proc scan_tree_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [scan_tree_groups [lrange $sorted $half end] $size]]
}

# One buffer for each group, at the member nearest the group's centre. It returns the
# buffers' inputs as the next level's items.
proc scan_tree_level {items size master prefix} {
  set block [ord::get_db_block]
  set next {}
  set index 0
  foreach group [scan_tree_groups $items $size] {
    set cx [expr {[tcl::mathfunc::round [::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]] / [llength $group]}]
    set cy [expr {[tcl::mathfunc::round [::tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]]] / [llength $group]}]
    set best ""
    foreach item $group {
      set distance [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $item
        set best_distance $distance
      }
    }
    set name ${prefix}_$index
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [lindex $best 1] [lindex $best 2]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType SIGNAL
    foreach item $group {
      [lindex $item 0] connect $net
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    lappend next [list $input [lindex $best 1] [lindex $best 2]]
    incr index
  }
  return $next
}

set items [scan_tree_level $loads 24 $leaf_cell scan_en_tree_leaf]
set level 1
while {[llength $items] > 12} {
  set items [scan_tree_level $items 12 $branch_cell scan_en_tree_level$level]
  incr level
}

# ROOT
# The root stands at the port and drives the top level.
lassign [scan_tree_centre [$scan_port getBBox]] port_x port_y
set items [scan_tree_level [concat $items] 12 $branch_cell scan_en_tree_root]
foreach item $items {
  set inst [[lindex $item 0] getInst]
  $inst setLocation $port_x $port_y
  [lindex $item 0] connect $scan_net
}
global_connect
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "scan enable tree: [llength $loads] loads, [llength $buffers] placement buffers removed, [expr {$level + 1}] levels"

# EDGE POCKETS
# The top reaches each edge pin through an opening in the partition's abstract, and
# that opening shows none of the partition's own metal. Wires that leave an edge pin
# therefore run straight along the pin's own track until they are clear of the
# opening, and no other wire of the partition enters it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set reach [ord::microns_to_dbu 0.45]
set edge_layers {left M6 right M6 bottom M5 top M5}
set cross_layers {left {M5} right {M5} bottom {M6} top {M6}}

foreach {edge layer_name} $edge_layers {
  set layer [$tech findLayer $layer_name]
  set spacing [$layer getSpacing]
  set margin [expr {5 * $spacing / 2}]
  set free {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        set on_edge [expr {
          ($edge eq "left" && [$box xMin] <= [$die xMin]) ||
          ($edge eq "right" && [$box xMax] >= [$die xMax]) ||
          ($edge eq "bottom" && [$box yMin] <= [$die yMin]) ||
          ($edge eq "top" && [$box yMax] >= [$die yMax])}]
        if {!$on_edge} {
          continue
        }
        if {$edge in {left right}} {
          lappend free [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
        } else {
          lappend free [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        }
      }
    }
  }
  set free [lsort -integer -index 0 $free]

  # Strip of the edge, as a box from a position along the edge to another
  switch $edge {
    left   { set across [list [$die xMin] [expr {[$die xMin] + $reach}]] }
    right  { set across [list [expr {[$die xMax] - $reach}] [$die xMax]] }
    bottom { set across [list [$die yMin] [expr {[$die yMin] + $reach}]] }
    top    { set across [list [expr {[$die yMax] - $reach}] [$die yMax]] }
  }
  if {$edge in {left right}} {
    set along [list [$die yMin] [$die yMax]]
  } else {
    set along [list [$die xMin] [$die xMax]]
  }
  set count 0
  set start [lindex $along 0]
  foreach interval [concat $free [list [list [lindex $along 1] [lindex $along 1]]]] {
    lassign $interval low high
    if {$low > $start} {
      if {$edge in {left right}} {
        odb::dbObstruction_create $block $layer [lindex $across 0] $start [lindex $across 1] $low
      } else {
        odb::dbObstruction_create $block $layer $start [lindex $across 0] $low [lindex $across 1]
      }
      incr count
    }
    set start [expr {max($start, $high)}]
  }

  # Layers beside the pin's layer are closed along the whole edge
  foreach cross_name [dict get $cross_layers $edge] {
    set cross [$tech findLayer $cross_name]
    if {$edge in {left right}} {
      odb::dbObstruction_create $block $cross [lindex $across 0] [lindex $along 0] [lindex $across 1] [lindex $along 1]
    } else {
      odb::dbObstruction_create $block $cross [lindex $along 0] [lindex $across 0] [lindex $along 1] [lindex $across 1]
    }
  }
  puts "Edge $edge: [llength $free] pins kept open on $layer_name, $count blockages"
}

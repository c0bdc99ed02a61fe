set block [ord::get_db_block]
set core [$block getCoreArea]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# FLOORPLAN FEATURES
foreach port {0 1 2 3 4 5 6 7} {
  set box [[$block findInst u_port$port] getBBox]
  dict set partition_box $port [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set first_column [lindex [dict get $partition_box 0] 0]
set south_row_bottom [lindex [dict get $partition_box 4] 1]
set south_row_top [lindex [dict get $partition_box 4] 3]
set north_row_bottom [lindex [dict get $partition_box 0] 1]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set band $::env(STATION_BAND)

# The placer keeps every other cell out of a region, port and repair buffers and the
# stations' own inverters too. The regions are therefore bands no wider than their
# stations need, and only stations that could settle on the far side of a partition get one.
proc station_region {name box prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $plain] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "station region $name matches no cells"
  }
  puts "Station region $name: $members cells"
}

# BUSES THAT CROSS A PARTITION
# A south-row MAC bus has its pin station on the north edge and its second station at the
# foot of the channel. A north-row crossbar bus and its scheduler fields have their second
# station at the head of the channel and the pin station on the south edge.
for {set column 0} {$column < 4} {incr column} {
  lassign [dict get $partition_box $column] left bottom right top
  set middle [expr {($left + $right) / 2}]
  set quarter [expr {$left + ($right - $left) / 4}]
  set north "g_port\[$column\]"
  set south "g_port\[[expr {$column + 4}]\]"

  station_region mac_pin_[expr {$column + 4}] [list $middle [expr {$core_top - $band}] $right $core_top] \
    [list $south.u_mac_rx_pin $south.u_mac_cred_pin]
  station_region mac_part_[expr {$column + 4}] [list $middle [expr {$south_row_top + $halo}] $right [expr {$south_row_top + $halo + $band}]] \
    [list $south.u_mac_rx_part $south.u_mac_cred_part]
  station_region xbar_part_$column [list $middle [expr {$north_row_bottom - $halo - $band}] $right [expr {$north_row_bottom - $halo}]] \
    [list $north.u_xbar_tx_part]
  station_region sched_part_$column [list $quarter [expr {$north_row_bottom - $halo - $band}] $middle [expr {$north_row_bottom - $halo}]] \
    [list $north.u_sched_req_part $north.u_sched_gnt_part]
  station_region xbar_pin_$column [list $middle $core_bottom $right [expr {$core_bottom + $band}]] \
    [list $north.u_xbar_tx_pin]
}

# REQUEST LANES
# Lanes 0 and 1 serve the north row, so they too could settle in the channel. Each sits on
# the south edge under the west half of its odd port's column, where its pins are, clear of
# the crossbar stations in the east halves. The slot registers of the grant fan-out stay out
# of the band, because each drives a partition pin directly and must settle beside it.
for {set lane 0} {$lane < 2} {incr lane} {
  lassign [dict get $partition_box [expr {2 * $lane + 1}]] left bottom right top
  station_region lane_$lane [list $left [expr {$core_bottom + $band}] [expr {($left + $right) / 2}] \
    [expr {$south_row_bottom - $halo}]] \
    [list "g_lane\[$lane\].u_req_merge" "g_lane\[$lane\].u_sched_gnt_pin"]
}

# TABLE-WRITE STATIONS
# Each sits in the west half of the channel or strip to the west of its partition, so that
# the east half stays open for the ring between neighbours.
for {set port 0} {$port < 8} {incr port} {
  lassign [dict get $partition_box $port] left bottom right top
  set west_edge [expr {$port % 4 == 0 ? $left - 2 * $band : [lindex [dict get $partition_box [expr {$port - 1}]] 2] + $halo}]
  station_region tw_part_$port [list $west_edge $bottom [expr {$west_edge + $band}] $top] [list "g_port\[$port\].u_tw_part"]
}

# MIDDLE OF THE DIE
# The core reset synchronizer drives synchronous resets all over the die, and the
# table-write distributor sends to and takes credits from all eight partitions, so both sit
# where the horizontal channel crosses the middle vertical channel.
set crossing_left [expr {[lindex [dict get $partition_box 1] 2] + $halo}]
set crossing_right [expr {[lindex [dict get $partition_box 2] 0] - $halo}]
station_region middle [list $crossing_left [expr {$south_row_top + $halo}] $crossing_right [expr {$north_row_bottom - $halo}]] \
  {u_rst_core u_tw_dist}

# WEST STRIP
# The ring head, the table-write source and the ring reset synchronizer keep clear of the
# band along the die edge, where the port buffers of the west pins go.
station_region west_strip [list [expr {$core_left + 2 * $band}] $core_bottom [expr {$first_column - 3 * $band}] $core_top] \
  {u_ring_head u_tw_head u_rst_ring}

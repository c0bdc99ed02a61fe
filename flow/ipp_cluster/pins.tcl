set block [ord::get_db_block]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc slice {name width index} {
  set ports {}
  for {set bit [expr {$width * $index}]} {$bit < $width * ($index + 1)} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}
proc column_span {port} {
  set box [[[ord::get_db_block] findInst u_port$port] getBBox]
  return "[um [$box xMin]]-[um [$box xMax]]"
}
proc west_half {port} {
  set box [[[ord::get_db_block] findInst u_port$port] getBBox]
  return "[um [$box xMin]]-[um [expr {([$box xMin] + [$box xMax]) / 2}]]"
}
proc east_half {port} {
  set box [[[ord::get_db_block] findInst u_port$port] getBBox]
  return "[um [expr {([$box xMin] + [$box xMax]) / 2}]]-[um [$box xMax]]"
}

# NORTH: MAC BUSES
# Port p enters above column p mod 4, so each column carries two ports. The pins stay over
# the east half, above the partitions' own pins and the stations, so that the strip carries
# few wires along it.
for {set port 0} {$port < 8} {incr port} {
  set names [concat [slice mac_rx_data 256 $port] [slice mac_rx_empty 4 $port] [slice mac_rx_par 8 $port] \
    [slice mac_cred_vl 3 $port] [slice mac_cred_limit 12 $port]]
  foreach bus {mac_rx_valid mac_rx_sop mac_rx_eop mac_rx_err mac_cred_valid} {
    lappend names "$bus\[$port\]"
  }
  set_io_pin_constraint -region top:[east_half [expr {$port % 4}]] -pin_names [get_ports $names]
}

# SOUTH: CROSSBAR AND SCHEDULER
for {set port 0} {$port < 8} {incr port} {
  set names [concat [slice xbar_tx_data 256 $port] [slice xbar_tx_empty 4 $port] [slice xbar_tx_par 8 $port]]
  foreach bus {xbar_tx_valid xbar_tx_sop xbar_tx_eop xbar_tx_bad} {
    lappend names "$bus\[$port\]"
  }
  set_io_pin_constraint -region bottom:[east_half [expr {$port % 4}]] -pin_names [get_ports $names]
}
for {set lane 0} {$lane < 4} {incr lane} {
  set names [concat [slice sched_req_vl 3 $lane] [slice sched_req_oport 5 $lane] [slice sched_req_sl 4 $lane] \
    [slice sched_req_beats 8 $lane] [slice sched_req_tag 6 $lane] [slice sched_gnt_vl 3 $lane] [slice sched_gnt_tag 6 $lane]]
  foreach bus {sched_req_valid sched_req_port sched_gnt_valid sched_gnt_port} {
    lappend names "$bus\[$lane\]"
  }
  set_io_pin_constraint -region bottom:[west_half [expr {(2 * $lane + 1) % 4}]] -pin_names [get_ports $names]
}

# WEST: RING, SCAN, CLOCKS AND RESETS
set_io_pin_constraint -region left:* \
  -pin_names [get_ports {ring_in_* ring_out_* scan_in* scan_out* scan_en test_mode clk ring_clk rst_n ring_rst_n}]

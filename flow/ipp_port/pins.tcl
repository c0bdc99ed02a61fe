set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# NORTH: INGRESS AND CREDITS
set east_half "[expr {$die_width / 2}]-$die_width"
set_io_pin_constraint -region top:$east_half -pin_names [get_ports {mac_rx_* mac_cred_*}]

# SOUTH: EGRESS AND SCHEDULER
set_io_pin_constraint -region bottom:$east_half -pin_names [get_ports xbar_tx_*]
set_io_pin_constraint -region bottom:[expr {$die_width / 4}]-[expr {$die_width / 2}] \
  -pin_names [get_ports sched_*]

# WEST: RING INPUT, TABLE WRITES, CLOCKS, RESETS AND SCAN
set west_ports [get_ports {ring_in_* tw_* clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -region left:* -pin_names $west_ports

# EAST: RING OUTPUT
set_io_pin_constraint -region right:* -pin_names [get_ports ring_out_*]

# M6 BANDS
# East and west pins are on M6, so they keep 0.5 um clear of the top's part of
# each band.
set band_pitch $::env(M6_BAND_PITCH)
set band_own $::env(M6_BAND_OWN)
set exclusions {}
for {set y 0} {$y + $band_own < $die_height} {set y [expr {$y + $band_pitch}]} {
  set top_band_end [expr {min($y + $band_pitch + 0.5, $die_height)}]
  foreach edge {left right} {
    lappend exclusions -exclude $edge:[expr {$y + $band_own - 0.5}]-$top_band_end
  }
}
# Pins stand five tracks apart, so that each 272-bit bus spans the east half of its edge
# and the openings in front of neighbouring pins stay apart in the abstract.
# Packed as closely as the tracks allow, a bus took the last 26 um of the edge, and the
# top's stations had to funnel their wires into that corner.
set ::env(PLACE_PINS_ARGS) "$exclusions -min_distance 5 -min_distance_in_tracks"

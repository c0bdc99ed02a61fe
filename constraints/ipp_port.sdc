# Times in ps, loads in fF.

# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The layout may set SDC_MODE to layout, which
# times func with test_mode held at 0 and scan_en free, so that shift paths get hold repair too.
if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode func
}

if {$mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 941
  set ring_period 4000
}

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

if {$mode eq "shift"} {
  set_clock_uncertainty -setup 300 [get_clocks {clk ring_clk}]
} else {
  set_clock_uncertainty -setup 28 [get_clocks clk]
  set_clock_uncertainty -setup 120 [get_clocks ring_clk]
}
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry twice the usual derate.
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# TEST CONTROLS
if {$mode eq "shift"} {
  # Test mode passes the reset pins straight to every register. Scan enable stays free in
  # shift and is timed as data from its input delay, so that its tree to every scan flop and
  # clock gate is checked at the shift period. The functional paths are then timed at that
  # period too.
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
  # Functional mode runs with scan enable low.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode takes resets from the synchronizers.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # The layout holds test mode low as well, since it only picks the reset source and would
  # otherwise be timed into ring_clk as a crossing at the core period.
  set_case_analysis 0 [get_ports test_mode]
  # Shift mode times setup from scan_en against the 10 ns shift period. The enable tree cannot
  # meet the core period that the layout times, so the layout repairs only hold from scan_en.
  # The timing views keep that setup. With the exception in place the view writer left out
  # every arc of scan_en, and the level above needs them to time scan_en in shift.
  if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
    set_false_path -setup -from [get_ports scan_en]
  }
}

# PORT ELECTRICAL
set_load 10 [all_outputs]

# Timing views of the partition are written with this variable set, because a driving cell
# on the clock port would be counted into every arc of the view.
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
# Each budget is the top's share of a boundary path between a top station and a port register
# beside the partition's pin, in either direction.
if {$mode eq "shift"} {
  set core_budget 6000
} else {
  set core_budget 450
}
set core_at [at_mean_arrival clk]
set core_inputs [get_ports {mac_rx_* sched_gnt_* tw_valid tw_target* tw_addr* tw_part* tw_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set core_outputs [get_ports {mac_cred_* xbar_tx_* sched_req_* tw_credit scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_at -max $core_budget $core_inputs
set_input_delay {*}$core_at -min 0 $core_inputs
set_output_delay {*}$core_at -max $core_budget $core_outputs
set_output_delay {*}$core_at -min 0 $core_outputs

# RING CLOCK PORTS
# The ring runs from one partition straight into the next, up to a millimetre apart, so the
# budget leaves each partition a short share and the wire the rest.
if {$mode eq "shift"} {
  set ring_budget 6000
} else {
  set ring_budget 2400
}
set ring_at [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* scan_in[8]}]
set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set_input_delay {*}$ring_at -max $ring_budget $ring_inputs
set_input_delay {*}$ring_at -min 0 $ring_inputs
set_output_delay {*}$ring_at -max $ring_budget $ring_outputs
set_output_delay {*}$ring_at -min 0 $ring_outputs

# The ring chain's scan flops take scan_en as well. In shift it gets a second delay on
# ring_clk, so that their SE pins have setup and hold in their own clock, where the delay on
# clk meets only the crossing bound and no hold check.
if {$mode eq "shift"} {
  set_input_delay {*}$ring_at -max $ring_budget -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_at -min 0 -add_delay [get_ports scan_en]
}

# RESETS
if {$mode eq "shift"} {
  set_input_delay {*}$core_at -max $core_budget [get_ports rst_n]
  set_input_delay {*}$core_at -min 0 [get_ports rst_n]
  set_input_delay {*}$ring_at -max $ring_budget [get_ports ring_rst_n]
  set_input_delay {*}$ring_at -min 0 [get_ports ring_rst_n]
} else {
  # Both resets assert asynchronously, and through the synchronizers' clear arcs they reach
  # every register's synchronous reset. Registers may take it a cycle late, so the bound is
  # two core periods, and there is no hold check.
  set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  if {$mode eq "layout"} {
    # Shift mode checks removal at the synchronizers' set pins, so the layout keeps those
    # checks and repairs them. Every other hold check from the resets stays out.
    set_input_delay {*}$core_at -min 0 [get_ports rst_n]
    set_input_delay {*}$ring_at -min 0 [get_ports ring_rst_n]
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [all_registers -data_pins]
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [all_outputs]
  } else {
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
  }
}

# CLOCK CROSSINGS
# Every path between clk and ring_clk passes a synchronizer or is held by a handshake whose
# request is synchronized, so it gets one core period as a bound and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

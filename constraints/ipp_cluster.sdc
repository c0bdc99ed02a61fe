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

# Timing views of the cluster are written with this variable set, because a driving cell
# on the clock port would be counted into every arc of the view.
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl

# SCAN CHAINS
# Chain 8 of each partition and chain 80 of the top run on ring_clk, the others on clk.
set ring_chains {8 17 26 35 44 53 62 71 80}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 81} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in [get_ports "scan_in\[$chain\]"]
    lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
  } else {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  }
}

# CORE CLOCK PORTS
# Flat timing across both levels names the reference pins that the cluster's sign-off took
# from the top's registers. The mean over the partitions' registers as well lies about 11 ps
# earlier, and the budgets would then no longer be those of the cluster's pins.
if {[info exists ::env(SDC_CORE_REFERENCE)]} {
  set core_at [list -clock clk -reference_pin [get_pins $::env(SDC_CORE_REFERENCE)]]
} else {
  set core_at [at_mean_arrival clk]
}
if {$mode eq "shift"} {
  set_input_delay {*}$core_at -max 6000 [get_ports {mac_rx_* sched_gnt_* scan_en test_mode}]
  set_output_delay {*}$core_at -max 6000 [get_ports {mac_cred_* xbar_tx_* sched_req_*}]
  set_input_delay {*}$core_at -max 6000 $core_scan_in
  set_output_delay {*}$core_at -max 6000 $core_scan_out
} else {
  set_input_delay {*}$core_at -max 425 [get_ports mac_rx_*]
  set_input_delay {*}$core_at -max 470 [get_ports sched_gnt_*]
  set_input_delay {*}$core_at -max 450 [get_ports {scan_en test_mode}]
  set_output_delay {*}$core_at -max 375 [get_ports mac_cred_*]
  set_output_delay {*}$core_at -max 515 [get_ports xbar_tx_*]
  set_output_delay {*}$core_at -max 470 [get_ports sched_req_*]
  set_input_delay {*}$core_at -max 450 $core_scan_in
  set_output_delay {*}$core_at -max 450 $core_scan_out
}
set_input_delay {*}$core_at -min 0 [get_ports {mac_rx_* sched_gnt_* scan_en test_mode}]
set_input_delay {*}$core_at -min 0 $core_scan_in
set_output_delay {*}$core_at -min 0 [get_ports {mac_cred_* xbar_tx_* sched_req_*}]
set_output_delay {*}$core_at -min 0 $core_scan_out

# Outside shift, scan_en is low and nothing on the chains' ports is sampled. The partitions'
# chains come up to 700 um from their pins to the west edge, which no core cycle covers, so
# the core chains' setup is timed in shift alone. Their hold checks stay in every mode. The
# equivalence check of the placed partition against its RTL, with scan_en held at 0, proves
# that no scan input reaches any register there.
if {$mode ne "shift"} {
  set_false_path -setup -from $core_scan_in
  set_false_path -setup -to $core_scan_out
}

# RING CLOCK PORTS
if {[info exists ::env(SDC_RING_REFERENCE)]} {
  set ring_at [list -clock ring_clk -reference_pin [get_pins $::env(SDC_RING_REFERENCE)]]
} else {
  set ring_at [at_mean_arrival ring_clk]
}
if {$mode eq "shift"} {
  set ring_budget 6000
} else {
  set ring_budget 1600
}
set_input_delay {*}$ring_at -max $ring_budget [get_ports ring_in_*]
set_input_delay {*}$ring_at -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_at -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring_at -min 0 [get_ports ring_out_*]
set_input_delay {*}$ring_at -max $ring_budget $ring_scan_in
set_input_delay {*}$ring_at -min 0 $ring_scan_in
set_output_delay {*}$ring_at -max $ring_budget $ring_scan_out
set_output_delay {*}$ring_at -min 0 $ring_scan_out

# The ring chain's scan flops take scan_en as well. In shift it gets a second delay on
# ring_clk, so that their SE pins have setup and hold in their own clock, where the delay on
# clk meets only the crossing bound and no hold check.
if {$mode eq "shift"} {
  set_input_delay {*}$ring_at -max $ring_budget -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_at -min 0 -add_delay [get_ports scan_en]
  # The delay on ring_clk serves the ring chain's flops alone. The clk registers' enable pins
  # are timed from the delay on clk, and the crossing from the ring_clk delay to them keeps a
  # bound of two shift periods, since the 6 ns delay and the enable's path across the top do
  # not fit in one.
  set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_clocks ring_clk] \
    -through [get_ports scan_en] -to [get_clocks clk]
}

# RESETS
if {$mode eq "shift"} {
  set_input_delay {*}$core_at -max 6000 [get_ports rst_n]
  set_input_delay {*}$core_at -min 0 [get_ports rst_n]
  set_input_delay {*}$ring_at -max 6000 [get_ports ring_rst_n]
  set_input_delay {*}$ring_at -min 0 [get_ports ring_rst_n]
} else {
  # Both resets assert asynchronously and reach every partition and, through the top's own
  # synchronizers' clear arcs, every register's synchronous reset. Registers may take it a
  # cycle late, so the bound is two core periods, and there is no hold check.
  set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  if {$mode eq "layout"} {
    # Shift mode checks removal at the synchronizers' set pins, so the layout keeps those
    # checks and repairs them. Every other hold check from the resets stays out.
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [all_registers -data_pins]
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [all_outputs]
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [get_pins {u_port*/rst_n u_port*/ring_rst_n}]
  } else {
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
  }

  # A partition's view checks its reset pins against its own clocks, with its internal reset
  # delay as the setup time, and such a check counts only when the arrival is clocked. Each
  # reset therefore gets a zero input delay on the clock of its domain, and the two core periods
  # are named up to the partition pins, so that they cover the flat path into the partitions.
  # The bound counts the reference arrival (739 ps at SS on the first layout), because the
  # router releases the reset from a register of the core clock at the cluster's own insertion
  # delay, and its arrival is counted from that edge like any input's. The synchronizers' own
  # clock latency is left out of the bound.
  set_input_delay {*}$core_at 0 [get_ports rst_n]
  set_input_delay {*}$ring_at 0 [get_ports ring_rst_n]
  set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] \
    -to [get_pins {u_port*/rst_n u_port*/ring_rst_n}]
}


# CLOCK CROSSINGS
# Every path between clk and ring_clk passes a synchronizer or is held by a handshake whose
# request is synchronized, so it gets one core period as a bound and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

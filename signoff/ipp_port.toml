include = "signoff/ipp_port.limits.toml"
design = "designs/ipp_port.json"

[vars]
layout = "build/ipp_port/pnr/results/asap7/ipp_port/base"

# The finish, DEF and GDS are made from the database that the layout's ECO step wrote.
[files]
synth = "build/ipp_port/synth/ipp_port.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ipp_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipp_port.sdc"]

# PORT BUDGETS
# Each boundary path runs from a top station to a port register beside the partition's pin, or back.
[[timing.port]]
name = "mac_rx_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "sched_gnt_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "tw_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "mac_cred_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "xbar_tx_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "sched_req_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.4]

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 2.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["models/fakeram7_256x32.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, each released by the ipp_reset_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.apply_req", "u_ring.snap_req", "u_ring.apply_ack", "u_ring.snap_ack", "u_ring.drained_core", "u_ring.cfg_enable",
        "u_ring.snap_valid"]
reason = "handshake requests and acknowledges, the drained status, the core's enable and the snapshot-valid flag, each through an ipp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow_*", "u_ring.apply_reject"]
reason = "held in their own domain while the request or acknowledge that the other side takes through an ipp_sync is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot*"]
reason = "counter snapshots change only at the core's take, while snapshot busy is set in the ring domain, and a core reset leaves them alone; the read multiplexer passes them only while busy is clear and the synchronized snapshot-valid flag is set"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains to pins that the RTL only reserves"

# MORE RUNS
# The design's bench is at the twelve runs that the bench check allows, so these runs of the same
# testbench count for coverage and mutants only, and neither at a release nor in the bench and
# gate-level checks.
[[extra_bench]]
top = "ipp_port_tb"
files = ["tb/ipp_model_pkg.sv", "tb/ipp_port_tb.sv"]
plusargs = ["+test=descfull +verilator+quiet", "+test=linkcut +verilator+quiet", "+test=desccut +verilator+quiet",
            "+test=late +seed=1 +verilator+quiet", "+test=late +seed=2 +verilator+quiet",
            "+test=late +seed=3 +verilator+quiet", "+test=ringwait +verilator+quiet",
            "+test=applycredit +verilator+quiet", "+test=openhold +verilator+quiet",
            "+test=grantlate +verilator+quiet", "+test=idlebeats +verilator+quiet",
            "+test=bytelen +verilator+quiet", "+test=openfirst +verilator+quiet",
            "+test=vlwait +verilator+quiet", "+test=heldcut +verilator+quiet"]

# COVERAGE
[[coverage.exclude]]
module = "ipp_rx"
text = ["packet_beats <= (pkt_last == 8'hFF) ? 8'hFF : pkt_last + 8'd1;"]
reason = "only a kept packet loads packet_beats, and keeping it needs PktLen below 1056 (the limit of the largest MTU), so pkt_last is at most 131 and the 8'hFF arm is never taken; the exclusion holds the whole line, whose other arm is then the only one"

include = ["signoff/ipp_cluster.limits.toml", "signoff/ipp_cluster.bumps.toml"]
design = "design.json"

[vars]
layout = "build/ipp_cluster/pnr/results/asap7/ipp_cluster/base"
port_views = "build/ipp_port/abstract"
port_layout = "build/ipp_port/pnr/results/asap7/ipp_port/base"

[files]
synth = "build/ipp_cluster/synth/ipp_cluster.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ipp_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipp_cluster.sdc"]

# PORT BUDGETS
# The bus budgets are the specification's. Scan ports of either clock get the core figure in func.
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

# PARTITION
[[macro]]
name = "ipp_port"
lef = "$port_views/ipp_port.lef"
gds = "$port_layout/6_final.gds"
lib = { slow = "$port_views/ipp_port_slow.lib", typical = "$port_views/ipp_port_typical.lib", fast = "$port_views/ipp_port_fast.lib" }

# MEMORIES INSIDE THE PARTITION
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
# Each partition takes both raw resets into its own ipp_reset_sync, which the partition's
# sign-off judges. Sign-off does not look inside the partition, so these come first.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_port*.rst_n", "u_port*.ring_rst_n"]
modes = ["func"]
reason = "each partition synchronizes both resets itself, in the ipp_reset_sync of each domain, checked by the partition's own crossings check"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "scan inputs are sampled only while scan_en is high, and func holds scan_en low, so the partitions never capture them in this mode"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, each released by the ipp_reset_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.tw_req", "u_tw_dist.tw_ack"]
reason = "table-write request and acknowledge, each through an ipp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.tw_beat"]
reason = "held from TW_GO until the acknowledge returns, and sent only while the synchronized request is high"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains to pins that the RTL only reserves"

# COVERAGE
[[coverage.exclude]]
module = "ipp_rx"
text = ["packet_beats <= (pkt_last == 8'hFF) ? 8'hFF : pkt_last + 8'd1;"]
reason = "only a kept packet loads packet_beats, and keeping it needs PktLen below 1056 (the limit of the largest MTU), so pkt_last is at most 131 and the 8'hFF arm is never taken; the exclusion holds the whole line, whose other arm is then the only one"

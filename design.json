{
  "top": "ipp_cluster",
  "file_lists": "python3 designs/refresh.py",
  "files": [
    "rtl/ipp_pkg.sv",
    "rtl/ipp_cluster.sv",
    "rtl/ipp_credit.sv",
    "rtl/ipp_desc.sv",
    "rtl/ipp_desc_store.sv",
    "rtl/ipp_drop_walker.sv",
    "rtl/ipp_egress.sv",
    "rtl/ipp_gnt_fanout.sv",
    "rtl/ipp_icg.sv",
    "rtl/ipp_lookup.sv",
    "rtl/ipp_lookup_gap.sv",
    "rtl/ipp_lookup_reorder.sv",
    "rtl/ipp_lookup_stage.sv",
    "rtl/ipp_lookup_window.sv",
    "rtl/ipp_nexthop.sv",
    "rtl/ipp_pktbuf.sv",
    "rtl/ipp_port.sv",
    "rtl/ipp_regfile_128x64.sv",
    "rtl/ipp_req_merge.sv",
    "rtl/ipp_reset_sync.sv",
    "rtl/ipp_ring_head.sv",
    "rtl/ipp_ring_node.sv",
    "rtl/ipp_rx.sv",
    "rtl/ipp_sram_256x32.sv",
    "rtl/ipp_sram_64x256.sv",
    "rtl/ipp_station.sv",
    "rtl/ipp_sync.sv",
    "rtl/ipp_tw_dist.sv",
    "rtl/ipp_tw_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipp_cluster_tb",
    "files": [
      "tb/ipp_model_pkg.sv",
      "tb/ipp_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+quiet",
      "+test=latency +verilator+quiet",
      "+test=lanes +verilator+quiet",
      "+test=ring +verilator+quiet",
      "+test=resets +verilator+quiet",
      "+test=errors +verilator+quiet",
      "+test=mtu +verilator+quiet",
      "+test=linkcut +verilator+quiet"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ipp_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "ipp_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipp_cluster/config.mk",
    "sdc": [
      "constraints/ipp_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

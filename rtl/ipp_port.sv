// One ingress port of the cluster, hardened and placed eight times.
module ipp_port
  import ipp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out,

  input  logic [255:0]           mac_rx_data,
  input  logic                   mac_rx_valid,
  input  logic                   mac_rx_sop,
  input  logic                   mac_rx_eop,
  input  logic                   mac_rx_err,
  input  logic [3:0]             mac_rx_empty,
  input  logic [7:0]             mac_rx_par,

  output logic                   mac_cred_valid,
  output logic [2:0]             mac_cred_vl,
  output logic [11:0]            mac_cred_limit,

  output logic [255:0]           xbar_tx_data,
  output logic                   xbar_tx_valid,
  output logic                   xbar_tx_sop,
  output logic                   xbar_tx_eop,
  output logic                   xbar_tx_bad,
  output logic [3:0]             xbar_tx_empty,
  output logic [7:0]             xbar_tx_par,

  output logic                   sched_req_valid,
  output logic [2:0]             sched_req_vl,
  output logic [4:0]             sched_req_oport,
  output logic [3:0]             sched_req_sl,
  output logic [7:0]             sched_req_beats,
  output logic [5:0]             sched_req_tag,

  input  logic                   sched_gnt_valid,
  input  logic [2:0]             sched_gnt_vl,
  input  logic [5:0]             sched_gnt_tag,
  input  logic                   sched_gnt_slot,

  input  logic                   tw_valid,
  input  logic [1:0]             tw_target,
  input  logic [8:0]             tw_addr,
  input  logic [1:0]             tw_part,
  input  logic [63:0]            tw_data,
  output logic                   tw_credit,

  input  logic                   ring_in_valid,
  input  logic                   ring_in_last,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_last,
  output logic [15:0]            ring_out_data
);

  // RESETS
  logic rst;
  logic ring_rst;

  ipp_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  ipp_reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // Scan chains are stitched in the layout, so the RTL only reserves the pins.
  assign scan_out = '0;

  // CORE COPIES OF THE RING REGISTERS
  logic                 cfg_enable;
  logic [5:0]           cfg_start_offset;
  logic [2:0]           cfg_mtu;
  logic [DATA_VLS*8-1:0] cfg_vl_max;

  // EVENT COUNTS
  logic ev_rx_packet;
  logic ev_tx_packet;
  logic ev_drop_short;
  logic ev_drop_disabled;
  logic ev_drop_vl;
  logic ev_drop_header;
  logic ev_drop_hop;
  logic ev_drop_unroutable;
  logic ev_bad_packet;
  logic ev_bad_grant;

  // BUFFER: WRITE SIDE
  logic                  alloc;
  logic [BLOCK_BITS-1:0] alloc_block;
  logic [2:0]            alloc_vl;
  logic                  wr_valid;
  logic [BLOCK_BITS-1:0] wr_block;
  logic                  wr_odd;
  logic [255:0]          wr_data;
  logic                  link_valid;
  logic [BLOCK_BITS-1:0] link_from;
  logic [BLOCK_BITS-1:0] link_to;
  logic                  status_valid;
  logic [BLOCK_BITS-1:0] status_block;
  logic                  status_odd;
  logic                  status_tail;
  logic                  status_bad;
  logic [3:0]            status_empty;

  // BUFFER: EGRESS READ
  logic                  rd_valid;
  logic [BLOCK_BITS-1:0] rd_block;
  logic                  rd_odd;
  logic [255:0]          rd_data;
  logic [BLOCK_BITS-1:0] egress_query_block;
  logic [1:0]            egress_query_written;
  logic [1:0]            egress_query_tail;
  logic                  egress_query_bad;
  logic [3:0]            egress_query_empty;
  logic [BLOCK_BITS-1:0] egress_query_next;

  // BUFFER: DROP WALKER READ
  logic [BLOCK_BITS-1:0] drop_query_block;
  logic [1:0]            drop_query_written;
  logic [1:0]            drop_query_tail;
  logic [BLOCK_BITS-1:0] drop_query_next;

  // BUFFER: FREES
  logic                  egress_free;
  logic [BLOCK_BITS-1:0] egress_free_block;
  logic [2:0]            egress_free_vl;
  logic                  drop_free;
  logic [BLOCK_BITS-1:0] drop_free_block;
  logic [2:0]            drop_free_vl;
  logic [BLOCK_BITS:0]   free_blocks;

  // CUT PACKETS
  logic                  cut_valid;
  logic [2:0]            cut_vl;
  logic [BLOCK_BITS-1:0] cut_block;

  // CREDIT EVENTS
  logic                  rx_block;
  logic [2:0]            rx_block_vl;
  logic                  open_tail;
  logic [2:0]            open_tail_vl;
  logic [DATA_VLS*8-1:0] credit_unused;

  // LOOKUP AND PACKET ORDER
  logic                  lookup_valid;
  logic [63:0]           lookup_key;
  logic                  packet_valid;
  logic [2:0]            packet_vl;
  logic [7:0]            packet_beats;
  logic [BLOCK_BITS-1:0] packet_first;
  logic                  packet_two_beats;
  logic                  packet_cut_two;
  logic                  result_valid;
  logic                  result_hit;
  logic [7:0]            result_index;
  logic                  hop_hold;
  logic                  hop_valid;
  logic                  hop_route;
  logic [4:0]            hop_oport;
  logic [15:0]           hop_dlid;
  logic [3:0]            hop_sl;
  logic                  lookup_busy;
  logic                  rx_busy;
  logic                  desc_busy;

  // TABLE WRITES
  logic                  trie_wr_valid;
  logic [2:0]            trie_wr_bank;
  logic [5:0]            trie_wr_word;
  logic [255:0]          trie_wr_data;
  logic                  trie_wr_ready;
  logic                  hop_wr_valid;
  logic [7:0]            hop_wr_index;
  logic [31:0]           hop_wr_data;
  logic                  hop_wr_ready;
  logic                  slid_wr_valid;
  logic [4:0]            slid_wr_port;
  logic [15:0]           slid_wr_data;

  // EGRESS JOBS
  logic                  job_valid;
  logic                  job_ready;
  logic [2:0]            job_vl;
  logic [BLOCK_BITS-1:0] job_first;
  logic [7:0]            job_beats;
  logic [4:0]            job_oport;
  logic [15:0]           job_dlid;
  logic [3:0]            job_sl;
  logic [4:0]            slid_rd_port;
  logic [15:0]           slid_rd_data;
  logic                  egress_busy;

  // RECEIVE
  ipp_rx u_rx (
    .clk                (clk),
    .rst                (rst),
    .mac_rx_data        (mac_rx_data),
    .mac_rx_valid       (mac_rx_valid),
    .mac_rx_sop         (mac_rx_sop),
    .mac_rx_eop         (mac_rx_eop),
    .mac_rx_err         (mac_rx_err),
    .mac_rx_empty       (mac_rx_empty),
    .mac_rx_par         (mac_rx_par),
    .cfg_enable         (cfg_enable),
    .cfg_mtu            (cfg_mtu),
    .alloc              (alloc),
    .alloc_block        (alloc_block),
    .alloc_vl           (alloc_vl),
    .wr_valid           (wr_valid),
    .wr_block           (wr_block),
    .wr_odd             (wr_odd),
    .wr_data            (wr_data),
    .link_valid         (link_valid),
    .link_from          (link_from),
    .link_to            (link_to),
    .status_valid       (status_valid),
    .status_block       (status_block),
    .status_odd         (status_odd),
    .status_tail        (status_tail),
    .status_bad         (status_bad),
    .status_empty       (status_empty),
    .rx_block           (rx_block),
    .rx_block_vl        (rx_block_vl),
    .open_tail          (open_tail),
    .open_tail_vl       (open_tail_vl),
    .lookup_valid       (lookup_valid),
    .lookup_key         (lookup_key),
    .packet_valid       (packet_valid),
    .packet_vl          (packet_vl),
    .packet_beats       (packet_beats),
    .packet_first       (packet_first),
    .packet_two_beats   (packet_two_beats),
    .packet_cut_two     (packet_cut_two),
    .ev_rx_packet       (ev_rx_packet),
    .ev_drop_short      (ev_drop_short),
    .ev_drop_disabled   (ev_drop_disabled),
    .ev_drop_vl         (ev_drop_vl),
    .ev_drop_header     (ev_drop_header),
    .ev_drop_hop        (ev_drop_hop),
    .ev_bad_packet      (ev_bad_packet),
    .busy               (rx_busy)
  );

  // PACKET BUFFER
  ipp_pktbuf u_buf (
    .clk                  (clk),
    .rst                  (rst),
    .alloc                (alloc),
    .alloc_block          (alloc_block),
    .wr_valid             (wr_valid),
    .wr_block             (wr_block),
    .wr_odd               (wr_odd),
    .wr_data              (wr_data),
    .link_valid           (link_valid),
    .link_from            (link_from),
    .link_to              (link_to),
    .status_valid         (status_valid),
    .status_block         (status_block),
    .status_odd           (status_odd),
    .status_tail          (status_tail),
    .status_bad           (status_bad),
    .status_empty         (status_empty),
    .rd_valid             (rd_valid),
    .rd_block             (rd_block),
    .rd_odd               (rd_odd),
    .rd_data              (rd_data),
    .egress_query_block   (egress_query_block),
    .egress_query_written (egress_query_written),
    .egress_query_tail    (egress_query_tail),
    .egress_query_bad     (egress_query_bad),
    .egress_query_empty   (egress_query_empty),
    .egress_query_next    (egress_query_next),
    .drop_query_block     (drop_query_block),
    .drop_query_written   (drop_query_written),
    .drop_query_tail      (drop_query_tail),
    .drop_query_next      (drop_query_next),
    .egress_free          (egress_free),
    .egress_free_block    (egress_free_block),
    .drop_free            (drop_free),
    .drop_free_block      (drop_free_block),
    .free_blocks          (free_blocks)
  );

  // CREDITS
  ipp_credit u_credit (
    .clk               (clk),
    .rst               (rst),
    .cfg_enable        (cfg_enable),
    .cfg_vl_max        (cfg_vl_max),
    .rx_block          (rx_block),
    .rx_block_vl       (rx_block_vl),
    .alloc             (alloc),
    .alloc_vl          (alloc_vl),
    .egress_free       (egress_free),
    .egress_free_vl    (egress_free_vl),
    .drop_free         (drop_free),
    .drop_free_vl      (drop_free_vl),
    .free_blocks       (free_blocks),
    .open_tail         (open_tail),
    .open_tail_vl      (open_tail_vl),
    .mac_cred_valid    (mac_cred_valid),
    .mac_cred_vl       (mac_cred_vl),
    .mac_cred_limit    (mac_cred_limit),
    .unused_flat       (credit_unused)
  );

  // LOOKUP RING
  ipp_lookup u_lookup (
    .clk               (clk),
    .rst               (rst),
    .cfg_start_offset  (cfg_start_offset),
    .lookup_valid      (lookup_valid),
    .lookup_key        (lookup_key),
    .trie_wr_valid     (trie_wr_valid),
    .trie_wr_bank      (trie_wr_bank),
    .trie_wr_word      (trie_wr_word),
    .trie_wr_data      (trie_wr_data),
    .trie_wr_ready     (trie_wr_ready),
    .result_valid      (result_valid),
    .result_hit        (result_hit),
    .result_index      (result_index),
    .busy              (lookup_busy)
  );

  // NEXT HOP AND SLID TABLES
  ipp_nexthop u_nexthop (
    .clk               (clk),
    .rst               (rst),
    .result_valid      (result_valid),
    .result_hit        (result_hit),
    .result_index      (result_index),
    .hop_wr_valid      (hop_wr_valid),
    .hop_wr_index      (hop_wr_index),
    .hop_wr_data       (hop_wr_data),
    .hop_wr_ready      (hop_wr_ready),
    .slid_wr_valid     (slid_wr_valid),
    .slid_wr_port      (slid_wr_port),
    .slid_wr_data      (slid_wr_data),
    .slid_rd_port      (slid_rd_port),
    .slid_rd_data      (slid_rd_data),
    .hop_hold          (hop_hold),
    .hop_valid         (hop_valid),
    .hop_route         (hop_route),
    .hop_oport         (hop_oport),
    .hop_dlid          (hop_dlid),
    .hop_sl            (hop_sl)
  );

  // TABLE-WRITE RECEIVER
  ipp_tw_rx u_tw (
    .clk               (clk),
    .rst               (rst),
    .tw_valid          (tw_valid),
    .tw_target         (tw_target),
    .tw_addr           (tw_addr),
    .tw_part           (tw_part),
    .tw_data           (tw_data),
    .tw_credit         (tw_credit),
    .trie_wr_valid     (trie_wr_valid),
    .trie_wr_bank      (trie_wr_bank),
    .trie_wr_word      (trie_wr_word),
    .trie_wr_data      (trie_wr_data),
    .trie_wr_ready     (trie_wr_ready),
    .hop_wr_valid      (hop_wr_valid),
    .hop_wr_index      (hop_wr_index),
    .hop_wr_data       (hop_wr_data),
    .hop_wr_ready      (hop_wr_ready),
    .slid_wr_valid     (slid_wr_valid),
    .slid_wr_port      (slid_wr_port),
    .slid_wr_data      (slid_wr_data)
  );

  // DESCRIPTORS, REQUESTS AND GRANTS
  ipp_desc u_desc (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .packet_valid       (packet_valid),
    .packet_vl          (packet_vl),
    .packet_beats       (packet_beats),
    .packet_first       (packet_first),
    .packet_two_beats   (packet_two_beats),
    .packet_cut_two     (packet_cut_two),
    .hop_hold           (hop_hold),
    .hop_valid          (hop_valid),
    .hop_route          (hop_route),
    .hop_oport          (hop_oport),
    .hop_dlid           (hop_dlid),
    .hop_sl             (hop_sl),
    .sched_req_valid    (sched_req_valid),
    .sched_req_vl       (sched_req_vl),
    .sched_req_oport    (sched_req_oport),
    .sched_req_sl       (sched_req_sl),
    .sched_req_beats    (sched_req_beats),
    .sched_req_tag      (sched_req_tag),
    .sched_gnt_valid    (sched_gnt_valid),
    .sched_gnt_vl       (sched_gnt_vl),
    .sched_gnt_tag      (sched_gnt_tag),
    .sched_gnt_slot     (sched_gnt_slot),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_vl             (job_vl),
    .job_first          (job_first),
    .job_beats          (job_beats),
    .job_oport          (job_oport),
    .job_dlid           (job_dlid),
    .job_sl             (job_sl),
    .drop_query_block   (drop_query_block),
    .drop_query_written (drop_query_written),
    .drop_query_tail    (drop_query_tail),
    .drop_query_next    (drop_query_next),
    .drop_free          (drop_free),
    .drop_free_block    (drop_free_block),
    .drop_free_vl       (drop_free_vl),
    .cut_valid          (cut_valid),
    .cut_vl             (cut_vl),
    .cut_block          (cut_block),
    .ev_drop_unroutable (ev_drop_unroutable),
    .ev_bad_grant       (ev_bad_grant),
    .busy               (desc_busy)
  );

  // EGRESS
  ipp_egress u_egress (
    .clk                  (clk),
    .rst                  (rst),
    .job_valid            (job_valid),
    .job_ready            (job_ready),
    .job_vl               (job_vl),
    .job_first            (job_first),
    .job_beats            (job_beats),
    .job_oport            (job_oport),
    .job_dlid             (job_dlid),
    .job_sl               (job_sl),
    .slid_rd_port         (slid_rd_port),
    .slid_rd_data         (slid_rd_data),
    .rd_valid             (rd_valid),
    .rd_block             (rd_block),
    .rd_odd               (rd_odd),
    .rd_data              (rd_data),
    .egress_query_block   (egress_query_block),
    .egress_query_written (egress_query_written),
    .egress_query_tail    (egress_query_tail),
    .egress_query_bad     (egress_query_bad),
    .egress_query_empty   (egress_query_empty),
    .egress_query_next    (egress_query_next),
    .egress_free          (egress_free),
    .egress_free_block    (egress_free_block),
    .egress_free_vl       (egress_free_vl),
    .cut_valid            (cut_valid),
    .cut_vl               (cut_vl),
    .cut_block            (cut_block),
    .xbar_tx_data         (xbar_tx_data),
    .xbar_tx_valid        (xbar_tx_valid),
    .xbar_tx_sop          (xbar_tx_sop),
    .xbar_tx_eop          (xbar_tx_eop),
    .xbar_tx_bad          (xbar_tx_bad),
    .xbar_tx_empty        (xbar_tx_empty),
    .xbar_tx_par          (xbar_tx_par),
    .ev_tx_packet         (ev_tx_packet),
    .busy                 (egress_busy)
  );

  // RING NODE
  ipp_ring_node u_ring (
    .clk                (clk),
    .rst                (rst),
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .ring_in_valid      (ring_in_valid),
    .ring_in_last       (ring_in_last),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_last      (ring_out_last),
    .ring_out_data      (ring_out_data),
    .drained            (~(rx_busy | lookup_busy | desc_busy | egress_busy)),
    .cfg_enable         (cfg_enable),
    .cfg_start_offset   (cfg_start_offset),
    .cfg_mtu            (cfg_mtu),
    .cfg_vl_max         (cfg_vl_max),
    .credit_unused      (credit_unused),
    .ev_rx_packet       (ev_rx_packet),
    .ev_tx_packet       (ev_tx_packet),
    .ev_drop_short      (ev_drop_short),
    .ev_drop_disabled   (ev_drop_disabled),
    .ev_drop_vl         (ev_drop_vl),
    .ev_drop_header     (ev_drop_header),
    .ev_drop_hop        (ev_drop_hop),
    .ev_drop_unroutable (ev_drop_unroutable),
    .ev_bad_packet      (ev_bad_packet),
    .ev_bad_grant       (ev_bad_grant)
  );

endmodule

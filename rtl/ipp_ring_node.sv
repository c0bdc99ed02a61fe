// Ring node of a partition, with its registers, core copies and event counters.
module ipp_ring_node
  import ipp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  ring_clk,
  input  logic                  ring_rst,

  input  logic                  ring_in_valid,
  input  logic                  ring_in_last,
  input  logic [15:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_last,
  output logic [15:0]           ring_out_data,

  input  logic                  drained,
  output logic                  cfg_enable,
  output logic [5:0]            cfg_start_offset,
  output logic [2:0]            cfg_mtu,
  output logic [DATA_VLS*8-1:0] cfg_vl_max,
  input  logic [DATA_VLS*8-1:0] credit_unused,

  input  logic                  ev_rx_packet,
  input  logic                  ev_tx_packet,
  input  logic                  ev_drop_short,
  input  logic                  ev_drop_disabled,
  input  logic                  ev_drop_vl,
  input  logic                  ev_drop_header,
  input  logic                  ev_drop_hop,
  input  logic                  ev_drop_unroutable,
  input  logic                  ev_bad_packet,
  input  logic                  ev_bad_grant
);

  localparam int COUNTERS = 10;

  localparam logic [7:0] ADDR_CTRL         = 8'h00;
  localparam logic [7:0] ADDR_STATUS       = 8'h01;
  localparam logic [7:0] ADDR_START_OFFSET = 8'h02;
  localparam logic [7:0] ADDR_MTU          = 8'h03;
  localparam logic [7:0] ADDR_VL_MAX       = 8'h08;
  localparam logic [7:0] ADDR_COUNTER      = 8'h10;

  // RING REGISTERS
  logic                  reg_enable;
  logic [5:0]            reg_start_offset;
  logic [2:0]            reg_mtu;
  logic [7:0]            reg_vl_max [DATA_VLS];

  // HANDSHAKES, RING SIDE
  logic                  apply_req;
  logic                  apply_ack_ring;
  logic                  apply_busy;
  logic                  apply_rejected;
  logic                  snap_req;
  logic                  snap_ack_ring;
  logic                  snap_busy;
  logic                  shadow_enable;
  logic [5:0]            shadow_start_offset;
  logic [2:0]            shadow_mtu;
  logic [DATA_VLS*8-1:0] shadow_vl_max;
  logic                  shadow_over;
  logic [10:0]           maxima_sum;

  // HANDSHAKES, CORE SIDE
  logic                  apply_req_core;
  logic                  apply_ack;
  logic                  apply_reject;
  logic                  snap_req_core;
  logic                  snap_ack;

  // STATUS INPUTS
  logic                  drained_core;
  logic                  drained_ring;
  logic                  enabled_ring;

  // COUNTERS
  logic [COUNTERS-1:0]   events;
  logic [15:0]           count    [COUNTERS];
  logic [15:0]           snapshot [COUNTERS];
  logic                  snap_valid;        // snapshot taken since the core reset
  logic                  snap_valid_ring;
  logic                  snap_readable;

  // FRAMES
  logic                  word0;
  logic                  word1;
  logic                  serve;
  logic                  pend_serve;
  logic                  pend_write;
  logic [7:0]            pend_addr;
  logic                  write_now;
  logic [15:0]           read_data;

  // FRAME DECODE
  // This node serves frames for node 0 and passes every frame on with its node
  // field one lower. Identical partitions then need no number of their own.
  assign word0 = ring_in_valid & ~ring_in_last;
  assign word1 = ring_in_valid & ring_in_last;
  assign serve = word0 & ~ring_in_data[14] & (ring_in_data[13:10] == 4'd0);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pend_serve <= 1'b0;
    end else if (word0) begin
      pend_serve <= serve;
    end else if (word1) begin
      pend_serve <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (word0) begin
      pend_write <= ring_in_data[15];
      pend_addr  <= ring_in_data[7:0];
    end
  end

  assign write_now = word1 & pend_serve & pend_write;

  // READ MUX
  // The snapshot registers belong to clk. They change only at the core's take,
  // which falls while snapshot busy is set here, and a core reset leaves them
  // alone and clears snap_valid instead. They are passed on only while busy is
  // clear and the synchronized snap_valid is set, so a read is never taken
  // from a register that is changing, and reads 0 after a core reset.
  assign snap_readable = snap_valid_ring & ~snap_busy;

  always_comb begin
    read_data = '0;
    if (pend_addr == ADDR_CTRL) begin
      read_data[0] = reg_enable;
    end
    if (pend_addr == ADDR_STATUS) begin
      read_data[4:0] = {apply_rejected, enabled_ring, snap_busy, apply_busy, drained_ring};
    end
    if (pend_addr == ADDR_START_OFFSET) begin
      read_data[5:0] = reg_start_offset;
    end
    if (pend_addr == ADDR_MTU) begin
      read_data[2:0] = reg_mtu;
    end
    for (int v = 0; v < DATA_VLS; v++) begin
      if (pend_addr == ADDR_VL_MAX + 8'(v)) begin
        read_data[7:0] = reg_vl_max[v];
      end
    end
    for (int c = 0; c < COUNTERS; c++) begin
      if (pend_addr == ADDR_COUNTER + 8'(c) && snap_readable) begin
        read_data = snapshot[c];
      end
    end
  end

  // RING OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_last  <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_last  <= ring_in_valid & ring_in_last;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (word0) begin
      ring_out_data <= {ring_in_data[15], ring_in_data[14] | serve, ring_in_data[13:10] - 4'd1, ring_in_data[9:0]};
    end else if (word1 && pend_serve && !pend_write) begin
      ring_out_data <= read_data;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // REGISTER WRITES
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      reg_enable       <= 1'b0;
      reg_start_offset <= '0;
      reg_mtu          <= '0;
      for (int v = 0; v < DATA_VLS; v++) begin
        reg_vl_max[v] <= '0;
      end
    end else if (write_now) begin
      if (pend_addr == ADDR_CTRL) begin
        reg_enable <= ring_in_data[0];
      end
      if (pend_addr == ADDR_START_OFFSET) begin
        reg_start_offset <= ring_in_data[5:0];
      end
      if (pend_addr == ADDR_MTU) begin
        reg_mtu <= ring_in_data[2:0];
      end
      for (int v = 0; v < DATA_VLS; v++) begin
        if (pend_addr == ADDR_VL_MAX + 8'(v)) begin
          reg_vl_max[v] <= ring_in_data[7:0];
        end
      end
    end
  end

  // APPLY, RING SIDE
  logic apply_start;

  assign apply_start = write_now & (pend_addr == ADDR_CTRL) & ring_in_data[1] & ~apply_busy;
  assign apply_busy  = apply_req | apply_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      apply_req      <= 1'b0;
      apply_rejected <= 1'b0;
    end else if (apply_start) begin
      apply_req <= 1'b1;
    end else if (apply_req && apply_ack_ring) begin
      apply_req      <= 1'b0;
      apply_rejected <= apply_reject;
    end
  end

  // The shadow has no reset, so that a ring reset cannot change it while the
  // core may still be taking it.
  always_ff @(posedge ring_clk) begin
    if (apply_start) begin
      shadow_enable       <= ring_in_data[0];
      shadow_start_offset <= reg_start_offset;
      shadow_mtu          <= reg_mtu;
      shadow_over         <= maxima_sum > 11'(MAXIMA_LIMIT);
      for (int v = 0; v < DATA_VLS; v++) begin
        shadow_vl_max[8*v +: 8] <= reg_vl_max[v];
      end
    end
  end

  // MAXIMA AGAINST THE BUFFER
  // Credits once advertised cannot be taken back, so maxima that add up to more
  // than the 128 blocks could leave two VLs each short of a whole packet for good.
  // Each data VL can hold one block over its maximum, left by a raise while one
  // of its packets was open, so one block stays free for each data VL.
  localparam int MAXIMA_LIMIT = BLOCKS - DATA_VLS;

  always_comb begin
    maxima_sum = '0;
    for (int v = 0; v < DATA_VLS; v++) begin
      maxima_sum = maxima_sum + 11'(reg_vl_max[v]);
    end
  end

  ipp_sync u_apply_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (apply_ack),
    .q   (apply_ack_ring)
  );

  // SNAPSHOT, RING SIDE
  logic snap_start;

  assign snap_start = write_now & (pend_addr == ADDR_CTRL) & ring_in_data[2] & ~snap_busy;
  assign snap_busy  = snap_req | snap_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snap_req <= 1'b0;
    end else if (snap_start) begin
      snap_req <= 1'b1;
    end else if (snap_ack_ring) begin
      snap_req <= 1'b0;
    end
  end

  ipp_sync u_snap_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (snap_ack),
    .q   (snap_ack_ring)
  );

  // STATUS INTO THE RING DOMAIN
  always_ff @(posedge clk) begin
    drained_core <= drained;
  end

  ipp_sync u_drained_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (drained_core),
    .q   (drained_ring)
  );

  ipp_sync u_enabled_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (cfg_enable),
    .q   (enabled_ring)
  );

  // APPLY, CORE SIDE
  ipp_sync u_apply_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (apply_req),
    .q   (apply_req_core)
  );

  logic apply_take;
  logic apply_full;
  logic apply_changes;
  logic apply_allowed;
  logic credit_over;

  // Unused credit above a VL's new maximum would hold the other VLs below
  // theirs for good, since it cannot be taken back.
  always_comb begin
    credit_over = 1'b0;
    for (int v = 0; v < DATA_VLS; v++) begin
      if (credit_unused[8*v +: 8] > shadow_vl_max[8*v +: 8]) begin
        credit_over = 1'b1;
      end
    end
  end

  assign apply_take    = apply_req_core & ~apply_ack;
  assign apply_full    = ~cfg_enable & drained;
  assign apply_allowed = ~(apply_full & (shadow_over | credit_over));
  assign apply_changes = (shadow_start_offset != cfg_start_offset)
                       | (shadow_mtu != cfg_mtu)
                       | (shadow_vl_max != cfg_vl_max);

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_ack <= 1'b0;
    end else if (apply_take) begin
      apply_ack <= 1'b1;
    end else if (!apply_req_core) begin
      apply_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable       <= 1'b0;
      cfg_start_offset <= '0;
      cfg_mtu          <= '0;
      cfg_vl_max       <= '0;
    end else if (apply_take && apply_allowed) begin
      cfg_enable <= shadow_enable;
      if (apply_full) begin
        cfg_start_offset <= shadow_start_offset;
        cfg_mtu          <= shadow_mtu;
        cfg_vl_max       <= shadow_vl_max;
      end
    end
  end

  // The reject flag is read by the ring only while the acknowledge is high,
  // and keeps its value through a core reset for that reason.
  always_ff @(posedge clk) begin
    if (apply_take) begin
      apply_reject <= (~apply_full & apply_changes) | ~apply_allowed;
    end
  end

  // EVENT COUNTERS
  // Events are registered first because they arrive late from the units.
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events <= {ev_bad_grant, ev_bad_packet, ev_drop_unroutable, ev_drop_hop, ev_drop_header,
                 ev_drop_vl, ev_drop_disabled, ev_drop_short, ev_tx_packet, ev_rx_packet};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (rst) begin
        count[c] <= '0;
      end else if (events[c]) begin
        count[c] <= count[c] + 16'd1;
      end
    end
  end

  // SNAPSHOT, CORE SIDE
  ipp_sync u_snap_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (snap_req),
    .q   (snap_req_core)
  );

  logic snap_take;

  assign snap_take = snap_req_core & ~snap_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_ack <= 1'b0;
    end else if (snap_take) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_core) begin
      snap_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (snap_take) begin
        snapshot[c] <= count[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_valid <= 1'b0;
    end else if (snap_take) begin
      snap_valid <= 1'b1;
    end
  end

  ipp_sync u_snap_valid_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (snap_valid),
    .q   (snap_valid_ring)
  );

endmodule

// Per-VL credit limits sent to the MAC.
module ipp_credit
  import ipp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  cfg_enable,
  input  logic [DATA_VLS*8-1:0] cfg_vl_max,

  input  logic                  rx_block,
  input  logic [2:0]            rx_block_vl,
  input  logic                  alloc,
  input  logic [2:0]            alloc_vl,
  input  logic                  egress_free,
  input  logic [2:0]            egress_free_vl,
  input  logic                  drop_free,
  input  logic [2:0]            drop_free_vl,
  input  logic [BLOCK_BITS:0]   free_blocks,
  input  logic                  open_tail,
  input  logic [2:0]            open_tail_vl,

  output logic                  mac_cred_valid,
  output logic [2:0]            mac_cred_vl,
  output logic [CREDIT_BITS-1:0] mac_cred_limit,
  output logic [DATA_VLS*8-1:0] unused_flat
);

  // The limit of VL v is kept as abr[v] + unused[v]. The unused count stops at
  // zero, so a block that arrives without a credit moves the limit up with abr.
  logic [CREDIT_BITS-1:0] abr [DATA_VLS];
  logic [7:0]             unused [DATA_VLS];
  logic [7:0]             held [DATA_VLS];
  logic [DATA_VLS-1:0]    open_hold;           // VL of a packet still open that holds a block
  logic [DATA_VLS-1:0]    first;               // first limit after enable still owed
  logic signed [8:0]      slack;               // free blocks minus every unused credit
  logic [2:0]             enable_q;            // cfg_enable one to three cycles ago
  logic                   enabled;

  // The maxima change with the enable, and the room stages take three cycles
  // to see them, so raises and first limits wait as long.
  assign enabled = cfg_enable && (&enable_q);

  // EVENT REGISTERS
  // rx_block comes one cycle after the alloc of the same block, so alloc is
  // registered here to pair them in held. Frees are registered for timing.
  logic                alloc_q;
  logic [2:0]          alloc_vl_q;
  logic                egress_free_q;
  logic [2:0]          egress_free_vl_q;
  logic                drop_free_q;
  logic [2:0]          drop_free_vl_q;
  logic [DATA_VLS-1:0] rx_taken;
  logic                rx_taken_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q <= 1'b0;
      egress_free_q <= 1'b0;
      drop_free_q <= 1'b0;
      rx_taken_q <= 1'b0;
      enable_q <= '0;
    end else begin
      alloc_q <= alloc;
      egress_free_q <= egress_free;
      drop_free_q <= drop_free;
      rx_taken_q <= |rx_taken;
      enable_q <= {enable_q[1:0], cfg_enable};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !open_tail) begin
      open_hold <= '0;
    end else begin
      open_hold <= DATA_VLS'(1) << open_tail_vl;
    end
  end

  always_ff @(posedge clk) begin
    alloc_vl_q <= alloc_vl;
    egress_free_vl_q <= egress_free_vl;
    drop_free_vl_q <= drop_free_vl;
  end

  always_comb begin
    for (int vl = 0; vl < DATA_VLS; vl++) begin
      rx_taken[vl] = rx_block && rx_block_vl == 3'(vl) && unused[vl] != 8'd0;
    end
  end

  // SLACK GAIN
  // Frees and taken credits of a cycle are summed into one register before
  // they reach the slack, which can only keep the slack lower for a cycle.
  // The alloc is not delayed and enters the slack sums directly, as their carry.
  logic [1:0] gain;
  logic [1:0] gain_q;

  assign gain = 2'(egress_free_q) + 2'(drop_free_q) + 2'(rx_taken_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_q <= '0;
    end else begin
      gain_q <= gain;
    end
  end

  // ROOM UNDER THE MAXIMUM
  // One VL a cycle in turn, in three stages: the headroom over held with a
  // snapshot of unused, the room, and the room less the gain that meets it at
  // the raise. The snapshot is three cycles old at the raise. Events on the VL
  // in that time only add room, because a credited block moves held and unused
  // in the same cycle, and the VL's own last raise reached unused before it.
  // While a packet of the VL is open, one block more is allowed over held: the
  // block of its newest beat, or of its first beat while that waits for its
  // decision, because only the link's next sop may end the packet, and that
  // sop may need the credit. A raise in that time can leave the VL one block
  // over its maximum once the packet has ended, until a block of the VL is
  // freed. The link partner still holds at most the maximum. Maxima up to 120
  // blocks leave the buffer that block for every data VL at once.
  logic [2:0]        turn;
  logic [2:0]        snap_vl;
  logic signed [9:0] snap_headroom;
  logic [7:0]        snap_unused;
  logic [2:0]        room_vl;
  logic signed [9:0] room;
  logic [2:0]        check_vl;
  logic signed [9:0] check_room;
  logic signed [8:0] check_room_net;      // check_room less gain_q

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
    end else begin
      turn <= turn + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    snap_vl <= turn;
    snap_headroom <= $signed({2'b00, cfg_vl_max[8*turn +: 8]}) - $signed({2'b00, held[turn]})
                     + $signed({9'd0, open_hold[turn]});
    snap_unused <= unused[turn];
    room_vl <= snap_vl;
    room <= snap_headroom - $signed({2'b00, snap_unused});
    check_vl <= room_vl;
    check_room <= room;
    check_room_net <= 9'(room - $signed({8'd0, gain}));
  end

  // RAISE
  // The raise is taken off the slack in the same cycle, so the next VL sees it.
  // Each sum is a single adder on registers, and the decision only selects.
  // The slack is the free blocks less the unused credits, give or take the
  // events in flight, so nine bits hold it. A raise of the room has a room
  // between 1 and the slack, so the room enters the compare and the sum in
  // nine bits too.
  logic              can_raise;
  logic              slack_smaller;
  logic signed [8:0] gain_wide;
  logic signed [8:0] slack_kept;
  logic signed [8:0] slack_spent;
  logic signed [8:0] slack_taken;
  logic [7:0]        amount;
  logic              send;
  logic              raise_send;
  logic [2:0]        raise_vl;
  logic [7:0]        raise_amount;

  assign gain_wide = $signed({7'd0, gain_q});
  assign can_raise = enabled && check_room > 10'sd0 && slack > 9'sd0;
  assign slack_smaller = slack <= $signed(check_room[8:0]);
  assign slack_kept = slack + gain_wide - 9'(alloc_q);
  assign slack_taken = slack + ~check_room_net + 9'(!alloc_q);

  // Written as a table, because as a sum it shares one adder with slack_kept
  // in synthesis, which then puts the raise decision in front of the adder.
  always_comb begin
    case ({gain_q, alloc_q})
      3'b001: slack_spent = -9'sd1;
      3'b010: slack_spent = 9'sd1;
      3'b100: slack_spent = 9'sd2;
      3'b101: slack_spent = 9'sd1;
      3'b110: slack_spent = 9'sd3;
      3'b111: slack_spent = 9'sd2;
      default: slack_spent = 9'sd0;
    endcase
  end

  assign amount = !can_raise ? 8'd0 : slack_smaller ? slack[7:0] : check_room[7:0];
  assign send = enabled && (can_raise || first[check_vl]);

  always_ff @(posedge clk) begin
    if (rst) begin
      slack <= 9'(BLOCKS);
    end else if (!can_raise) begin
      slack <= slack_kept;
    end else if (slack_smaller) begin
      slack <= slack_spent;
    end else begin
      slack <= slack_taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int vl = 0; vl < DATA_VLS; vl++) begin
      if (rst || !cfg_enable) begin
        first[vl] <= 1'b0;
      end else if (!(&enable_q)) begin
        first[vl] <= 1'b1;
      end else if (send && check_vl == 3'(vl)) begin
        first[vl] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      raise_send <= 1'b0;
      raise_amount <= '0;
    end else begin
      raise_send <= send;
      raise_amount <= amount;
    end
  end

  always_ff @(posedge clk) begin
    raise_vl <= check_vl;
  end

  // PER-VL COUNTS
  always_ff @(posedge clk) begin
    for (int vl = 0; vl < DATA_VLS; vl++) begin
      if (rst) begin
        abr[vl] <= '0;
        unused[vl] <= '0;
        held[vl] <= '0;
      end else begin
        if (rx_block && rx_block_vl == 3'(vl)) begin
          abr[vl] <= abr[vl] + CREDIT_BITS'(1);
        end
        if (raise_vl == 3'(vl)) begin
          unused[vl] <= unused[vl] - 8'(rx_taken[vl]) + raise_amount;
        end else begin
          unused[vl] <= unused[vl] - 8'(rx_taken[vl]);
        end
        held[vl] <= held[vl] + 8'(alloc_q && alloc_vl_q == 3'(vl))
                    - 8'(egress_free_q && egress_free_vl_q == 3'(vl))
                    - 8'(drop_free_q && drop_free_vl_q == 3'(vl));
      end
    end
  end

  always_comb begin
    for (int vl = 0; vl < DATA_VLS; vl++) begin
      unused_flat[8*vl +: 8] = unused[vl];
    end
  end

  // MESSAGE
  // Sent the cycle after the raise reaches unused, as abr plus unused.
  logic       update_valid;
  logic [2:0] update_vl;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      mac_cred_valid <= 1'b0;
    end else begin
      update_valid <= raise_send;
      mac_cred_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_vl <= raise_vl;
    mac_cred_vl <= update_vl;
    mac_cred_limit <= abr[update_vl] + CREDIT_BITS'(unused[update_vl]);
  end

  // CHECKS
  // The slack always equals the free blocks less the unused credits, once the
  // events still in registers are counted.
  always @(posedge clk) begin
    if (!rst) begin
      assert (int'(slack) + int'(unused[0]) + int'(unused[1]) + int'(unused[2]) + int'(unused[3])
              + int'(unused[4]) + int'(unused[5]) + int'(unused[6]) + int'(unused[7])
              + int'(rx_taken_q) + int'(raise_amount) + int'(egress_free_q) + int'(drop_free_q)
              + int'(gain_q) == int'(free_blocks) + int'(alloc_q));
    end
  end

endmodule

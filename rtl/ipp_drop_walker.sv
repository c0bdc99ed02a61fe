// Frees the blocks of unroutable and short packets and the rest of cut packets, one block a cycle at most.
module ipp_drop_walker
  import ipp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  drop_valid,
  output logic                  drop_ready,
  input  logic [2:0]            drop_vl,
  input  logic [BLOCK_BITS-1:0] drop_first,

  input  logic                  cut_valid,
  input  logic [2:0]            cut_vl,
  input  logic [BLOCK_BITS-1:0] cut_block,

  input  logic                  short_free,         // block of a packet dropped as short
  input  logic [BLOCK_BITS-1:0] short_block,
  input  logic [2:0]            short_vl,

  output logic [BLOCK_BITS-1:0] drop_query_block,
  input  logic [1:0]            drop_query_written,
  input  logic [1:0]            drop_query_tail,
  input  logic [BLOCK_BITS-1:0] drop_query_next,

  output logic                  drop_free,
  output logic [BLOCK_BITS-1:0] drop_free_block,
  output logic [2:0]            drop_free_vl,
  output logic                  busy
);

  // Unroutable packets and cut packets are walked in two separate walks, so
  // a cut packet never waits behind an unroutable one that is still arriving.
  // The walks share the query port and take it in alternate cycles when both
  // are active.
  logic                  drop_walking;
  logic [BLOCK_BITS-1:0] drop_block;
  logic [2:0]            drop_walk_vl;
  logic                  cut_walking;
  logic [BLOCK_BITS-1:0] cut_walk_block;
  logic [2:0]            cut_walk_vl;
  logic                  cut_turn;
  logic                  serve_cut;
  logic                  block_complete;
  logic                  block_step;
  logic                  block_last;
  logic                  cut_done;
  logic                  cut_park;
  logic                  cut_start;

  // WAITING CUTS
  logic [BLOCKS-1:0]     cut_waiting;           // by the first block of the rest
  logic [2:0]            cut_waiting_vl [BLOCKS];
  logic [BLOCKS-1:0]     cut_round;             // waiting cuts of the current round
  logic [BLOCKS-1:0]     cut_pick;              // one-hot
  logic                  pick;
  logic [BLOCK_BITS-1:0] pick_block;
  logic [2:0]            pick_vl;
  logic                  keep;
  logic                  keep_write;
  logic [BLOCK_BITS-1:0] keep_block;
  logic [2:0]            keep_vl;

  // NEXT CUT
  logic                  next_valid;
  logic [BLOCK_BITS-1:0] next_block;
  logic [2:0]            next_vl;

  assign drop_ready = !drop_walking;

  assign serve_cut        = cut_walking && (!drop_walking || cut_turn);
  assign drop_query_block = serve_cut ? cut_walk_block : drop_block;

  // BLOCK STATUS
  // A block is complete when both beats are written or its tail is, and its
  // link is valid by then.
  assign block_complete = drop_query_written[1] || (drop_query_written[0] && drop_query_tail[0]);
  assign block_last     = (drop_query_written[0] && drop_query_tail[0]) ||
                          (drop_query_written[1] && drop_query_tail[1]);

  // A short packet's block takes the free port at once, and the walks wait
  // that cycle without parking.
  assign block_step     = block_complete && !short_free;

  // CUT HAND-OFFS
  // Egress cannot wait, so every hand-off is kept at once, under the first
  // block of the rest. That block stays allocated until its walk has started,
  // so no two waiting cuts ever share an entry and the map cannot overflow,
  // however far the walk falls behind. A walk that meets a block still
  // arriving goes back to the map under that block while another cut is
  // ready, and a hand-off in the same cycle delays it by a cycle.
  assign keep       = cut_valid || cut_park;
  assign keep_block = cut_valid ? cut_block : cut_walk_block;
  assign keep_vl    = cut_valid ? cut_vl : cut_walk_vl;

  // The VL of a walk is written under its block in every cycle of the walk,
  // which keeps the late park decision off the VL enables. No cut waits on
  // that block, so the write touches no entry in use.
  assign keep_write = cut_valid || cut_walking;

  always_ff @(posedge clk) begin
    if (rst) begin
      cut_waiting <= '0;
    end else begin
      cut_waiting <= (cut_waiting & ~(pick ? cut_pick : '0)) | (keep ? BLOCKS'(1) << keep_block : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (keep_write) begin
      cut_waiting_vl[keep_block] <= keep_vl;
    end
  end

  // ROUNDS
  // A round takes every cut waiting when it starts, lowest block first, and
  // cuts kept during it wait for the next, so none is passed over for good.
  // The pick goes to a register ahead of the walk, which keeps the search
  // off the paths of the query.
  assign pick     = !next_valid && cut_round != '0;
  assign cut_pick = cut_round & (~cut_round + 1'b1);

  always_comb begin
    pick_block = '0;
    pick_vl    = '0;
    for (int block = 0; block < BLOCKS; block++) begin
      pick_block = pick_block | (cut_pick[block] ? BLOCK_BITS'(block) : '0);
      pick_vl    = pick_vl | (cut_pick[block] ? cut_waiting_vl[block] : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cut_round  <= '0;
      next_valid <= 1'b0;
    end else begin
      if (cut_round == '0) begin
        cut_round <= cut_waiting;
      end else if (pick) begin
        cut_round <= cut_round & ~cut_pick;
      end

      if (pick) begin
        next_valid <= 1'b1;
      end else if (cut_start) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      next_block <= pick_block;
      next_vl    <= pick_vl;
    end
  end

  // The next walk starts in the cycle after the last block of the one before.
  assign cut_done  = serve_cut && block_step && block_last;
  assign cut_park  = serve_cut && !block_complete && !cut_valid && next_valid;
  assign cut_start = (!cut_walking || cut_done || cut_park) && next_valid;

  // WALKS
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_walking <= 1'b0;
      cut_walking  <= 1'b0;
      cut_turn     <= 1'b0;
    end else begin
      if (!drop_walking) begin
        drop_walking <= drop_valid;
      end else if (!serve_cut && block_step && block_last) begin
        drop_walking <= 1'b0;
      end

      if (!cut_walking || cut_done) begin
        cut_walking <= next_valid;
      end

      cut_turn <= !cut_turn;
    end
  end

  always_ff @(posedge clk) begin
    if (!drop_walking) begin
      drop_block   <= drop_first;
      drop_walk_vl <= drop_vl;
    end else if (!serve_cut && block_step) begin
      drop_block <= drop_query_next;
    end

    if (cut_start) begin
      cut_walk_block <= next_block;
      cut_walk_vl    <= next_vl;
    end else if (serve_cut && block_step) begin
      cut_walk_block <= drop_query_next;
    end
  end

  // FREES
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_free <= 1'b0;
    end else begin
      drop_free <= ((drop_walking || cut_walking) && block_step) || short_free;
    end
  end

  always_ff @(posedge clk) begin
    if (short_free) begin
      drop_free_block <= short_block;
      drop_free_vl    <= short_vl;
    end else begin
      drop_free_block <= drop_query_block;
      drop_free_vl    <= serve_cut ? cut_walk_vl : drop_walk_vl;
    end
  end

  assign busy = drop_walking || cut_walking || drop_free || next_valid || cut_waiting != '0;

  // CHECKS
  // A hand-off names a block of the packet just cut, which no walk holds and
  // no cut waits on. A round holds only waiting cuts, and a parked walk
  // stands on a block that no other cut waits on.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(cut_valid && cut_waiting[cut_block]));
      assert (!(cut_valid && next_valid && next_block == cut_block));
      assert (!(cut_valid && cut_walking && cut_walk_block == cut_block));
      assert (!(cut_valid && drop_walking && drop_block == cut_block));
      assert ((cut_round & ~cut_waiting) == '0);
      assert (!(cut_park && cut_waiting[cut_walk_block]));
    end
  end

endmodule

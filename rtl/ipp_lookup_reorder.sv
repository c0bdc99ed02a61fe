// Reorder stage that releases lookup results in arrival order.
module ipp_lookup_reorder
  import ipp_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [BANKS-1:0] exit_valid,
  input  logic [3:0]       exit_seq   [BANKS],
  input  logic [BANKS-1:0] exit_hit,
  input  logic [7:0]       exit_index [BANKS],
  output logic             result_valid,
  output logic             result_hit,
  output logic [7:0]       result_index,
  output logic             busy
);

  // Results held here are younger than the one awaited by at most a few
  // arrivals, so the store is indexed by the low sequence bits.
  localparam int DEPTH = 8;

  logic [3:0]       release_seq;
  logic [DEPTH-1:0] held_valid;
  logic             held_hit   [DEPTH];
  logic [7:0]       held_index [DEPTH];

  // RELEASE
  // The result leaves in the cycle it is released, with no register, so the
  // next-hop read starts in the cycle the ring exit is decoded.
  logic [2:0]       release_slot;
  logic [BANKS-1:0] direct_bank;
  logic             direct;
  logic             direct_hit;
  logic [7:0]       direct_index;
  logic             from_store;

  assign release_slot = release_seq[2:0];

  always_comb begin
    direct_hit   = 1'b0;
    direct_index = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      direct_bank[bank] = exit_valid[bank] & (exit_seq[bank] == release_seq);
      direct_hit       |= direct_bank[bank] & exit_hit[bank];
      direct_index     |= {8{direct_bank[bank]}} & exit_index[bank];
    end
  end

  assign direct     = |direct_bank;
  assign from_store = held_valid[release_slot];

  assign result_valid = direct | from_store;
  assign result_hit   = direct ? direct_hit : held_hit[release_slot];
  assign result_index = direct ? direct_index : held_index[release_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      release_seq <= '0;
    end else begin
      release_seq <= release_seq + 4'(result_valid);
    end
  end

  // STORE
  logic [DEPTH-1:0] store;
  logic [DEPTH-1:0] store_hit;
  logic [7:0]       store_index [DEPTH];
  logic [DEPTH-1:0] store_twice;

  always_comb begin
    store       = '0;
    store_hit   = '0;
    store_twice = '0;
    for (int i = 0; i < DEPTH; i++) begin
      store_index[i] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (exit_valid[bank] && !direct_bank[bank] && exit_seq[bank][2:0] == 3'(i)) begin
          store_twice[i]  |= store[i];
          store[i]         = 1'b1;
          store_hit[i]    |= exit_hit[bank];
          store_index[i]  |= exit_index[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (store[i]) begin
          held_valid[i] <= 1'b1;
        end else if (from_store && release_slot == 3'(i)) begin
          held_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (store[i]) begin
        held_hit[i]   <= store_hit[i];
        held_index[i] <= store_index[i];
      end
    end
  end

  assign busy = |held_valid;

  // REORDER CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      assert ((store & held_valid) == '0);
      assert (store_twice == '0);
      assert (!store[release_slot]);
      assert ((direct_bank & (direct_bank - 1'b1)) == '0);
    end
  end

endmodule

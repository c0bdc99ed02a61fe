// One trie bank of the lookup ring with the decode of the slot passing it.
module ipp_lookup_stage #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         slot_valid,
  input  logic         slot_done,
  input  logic         slot_hit,
  input  logic [7:0]   slot_index,
  input  logic [3:0]   slot_level,       // level of the entry decoded here
  input  logic [59:0]  slot_key,         // nibbles still to be read, next one on top
  input  logic [3:0]   slot_seq,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  slot_entry,       // bits 13:8 are not part of the format
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         enter,
  input  logic [63:0]  entry_key,
  input  logic [3:0]   entry_seq,

  input  logic         trie_wr_valid,
  input  logic [2:0]   trie_wr_bank,
  input  logic [5:0]   trie_wr_word,
  input  logic [255:0] trie_wr_data,
  output logic         write_done,

  output logic [255:0] word,

  output logic         next_valid,
  output logic         next_done,
  output logic         next_hit,
  output logic [7:0]   next_index,
  output logic [3:0]   next_level,
  output logic [59:0]  next_key,
  output logic [3:0]   next_nibble,
  output logic [3:0]   next_seq,

  output logic         exit_valid,
  output logic         exit_hit,
  output logic [7:0]   exit_index,
  output logic [3:0]   exit_seq
);

  localparam logic [1:0] LEAF    = 2'd1;
  localparam logic [1:0] POINTER = 2'd2;

  // BANK ACCESS
  logic       last_level;
  logic       reading;
  logic [5:0] addr;

  assign last_level = slot_level == 4'd15;
  assign reading    = slot_valid & ~slot_done & ~last_level;
  assign write_done = trie_wr_valid & (trie_wr_bank == 3'(BANK)) & ~enter & ~reading;

  assign addr = write_done ? trie_wr_word : ({6{~enter}} & slot_entry[5:0]);

  ipp_sram_64x256 u_bank (
    .clk     (clk),
    .en      (enter | reading | write_done),
    .wr_en   (write_done),
    .addr    (addr),
    .wr_data (trie_wr_data),
    .rd_data (word)
  );

  // DECODE
  logic       leaf;
  logic       pointer;
  logic       found_hit;
  logic [7:0] found_index;

  assign leaf        = slot_entry[15:14] == LEAF;
  assign pointer     = slot_entry[15:14] == POINTER;
  assign found_hit   = slot_done ? slot_hit : leaf;
  assign found_index = slot_done ? slot_index : slot_entry[7:0];

  // EXIT AFTER THE LAST LEVEL
  assign exit_valid = slot_valid & last_level;
  assign exit_hit   = found_hit;
  assign exit_index = found_index;
  assign exit_seq   = slot_seq;

  // SLOT TO THE NEXT STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= enter | (slot_valid & ~last_level);
    end
  end

  // Hit and index of a new lookup are ignored until it is done.
  always_ff @(posedge clk) begin
    next_hit   <= found_hit;
    next_index <= found_index;
    if (enter) begin
      next_done   <= 1'b0;
      next_level  <= 4'd0;
      next_key    <= entry_key[59:0];
      next_nibble <= entry_key[63:60];
      next_seq    <= entry_seq;
    end else begin
      next_done   <= slot_done | ~pointer;
      next_level  <= slot_level + 4'd1;
      next_key    <= {slot_key[55:0], 4'h0};
      next_nibble <= slot_key[59:56];
      next_seq    <= slot_seq;
    end
  end

  // STAGE CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(enter && slot_valid && !last_level));
    end
  end

endmodule

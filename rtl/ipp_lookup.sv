// Trie lookup on a slotted ring of eight banks and a gap register.
module ipp_lookup
  import ipp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [5:0]   cfg_start_offset,

  input  logic         lookup_valid,
  input  logic [63:0]  lookup_key,

  input  logic         trie_wr_valid,
  input  logic [2:0]   trie_wr_bank,
  input  logic [5:0]   trie_wr_word,
  input  logic [255:0] trie_wr_data,
  output logic         trie_wr_ready,

  output logic         result_valid,
  output logic         result_hit,
  output logic [7:0]   result_index,
  output logic         busy
);

  localparam int GAP = BANKS;

  // ENTRY WINDOW
  logic [BANKS-1:0] entry_valid;
  logic [63:0]      entry_key [BANKS];
  logic [3:0]       entry_seq [BANKS];
  logic             window_busy;

  ipp_lookup_window u_window (
    .clk              (clk),
    .rst              (rst),
    .cfg_start_offset (cfg_start_offset),
    .lookup_valid     (lookup_valid),
    .lookup_key       (lookup_key),
    .entry_valid      (entry_valid),
    .entry_key        (entry_key),
    .entry_seq        (entry_seq),
    .busy             (window_busy)
  );

  // RING POSITIONS
  // Position p holds the slot whose entry is decoded at bank p in this cycle,
  // and position GAP the slot in the gap.
  logic [RING_STAGES-1:0] slot_valid;
  logic [RING_STAGES-1:0] slot_done;
  logic [RING_STAGES-1:0] slot_hit;
  logic [7:0]             slot_index  [RING_STAGES];
  logic [3:0]             slot_level  [RING_STAGES];
  logic [59:0]            slot_key    [RING_STAGES];
  logic [3:0]             slot_seq    [RING_STAGES];
  logic [3:0]             slot_nibble [1:GAP];
  logic [15:0]            slot_entry  [BANKS];
  logic [255:0]           word        [BANKS];

  // BANK STAGES
  logic [BANKS-1:0] write_done;
  logic [BANKS-1:0] exit_valid;
  logic [BANKS-1:0] exit_hit;
  logic [7:0]       exit_index [BANKS];
  logic [3:0]       exit_seq   [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    if (bank > 0) begin : g_select
      assign slot_entry[bank] = word[bank-1][16*slot_nibble[bank] +: 16];
    end

    ipp_lookup_stage #(
      .BANK (bank)
    ) u_stage (
      .clk           (clk),
      .rst           (rst),
      .slot_valid    (slot_valid[bank]),
      .slot_done     (slot_done[bank]),
      .slot_hit      (slot_hit[bank]),
      .slot_index    (slot_index[bank]),
      .slot_level    (slot_level[bank]),
      .slot_key      (slot_key[bank]),
      .slot_seq      (slot_seq[bank]),
      .slot_entry    (slot_entry[bank]),
      .enter         (entry_valid[bank]),
      .entry_key     (entry_key[bank]),
      .entry_seq     (entry_seq[bank]),
      .trie_wr_valid (trie_wr_valid),
      .trie_wr_bank  (trie_wr_bank),
      .trie_wr_word  (trie_wr_word),
      .trie_wr_data  (trie_wr_data),
      .write_done    (write_done[bank]),
      .word          (word[bank]),
      .next_valid    (slot_valid[bank+1]),
      .next_done     (slot_done[bank+1]),
      .next_hit      (slot_hit[bank+1]),
      .next_index    (slot_index[bank+1]),
      .next_level    (slot_level[bank+1]),
      .next_key      (slot_key[bank+1]),
      .next_nibble   (slot_nibble[bank+1]),
      .next_seq      (slot_seq[bank+1]),
      .exit_valid    (exit_valid[bank]),
      .exit_hit      (exit_hit[bank]),
      .exit_index    (exit_index[bank]),
      .exit_seq      (exit_seq[bank])
    );
  end

  assign trie_wr_ready = |write_done;

  // GAP STAGE
  ipp_lookup_gap u_gap (
    .clk         (clk),
    .rst         (rst),
    .slot_valid  (slot_valid[GAP]),
    .slot_done   (slot_done[GAP]),
    .slot_hit    (slot_hit[GAP]),
    .slot_index  (slot_index[GAP]),
    .slot_level  (slot_level[GAP]),
    .slot_key    (slot_key[GAP]),
    .slot_nibble (slot_nibble[GAP]),
    .slot_seq    (slot_seq[GAP]),
    .word        (word[BANKS-1]),
    .next_valid  (slot_valid[0]),
    .next_done   (slot_done[0]),
    .next_hit    (slot_hit[0]),
    .next_index  (slot_index[0]),
    .next_level  (slot_level[0]),
    .next_key    (slot_key[0]),
    .next_seq    (slot_seq[0]),
    .next_entry  (slot_entry[0])
  );

  // RESULTS IN ARRIVAL ORDER
  // Lookups that entered in the same cycle leave the ring together.
  logic reorder_busy;

  ipp_lookup_reorder u_reorder (
    .clk          (clk),
    .rst          (rst),
    .exit_valid   (exit_valid),
    .exit_seq     (exit_seq),
    .exit_hit     (exit_hit),
    .exit_index   (exit_index),
    .result_valid (result_valid),
    .result_hit   (result_hit),
    .result_index (result_index),
    .busy         (reorder_busy)
  );

  assign busy = window_busy | (|slot_valid) | reorder_busy;

  // RING CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      assert ((write_done & (write_done - 1'b1)) == '0);
    end
  end

endmodule

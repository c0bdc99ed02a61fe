// The lookup unit's own assertions, for an exhaustive proof over every state it
// reaches from reset with lookups at least three cycles apart.
module lookup_bound_proof (
  input logic         clk,
  input logic         lookup_valid,
  input logic [63:0]  key,
  input logic [5:0]   offset,
  input logic         trie_wr_valid,
  input logic [2:0]   trie_wr_bank,
  input logic [5:0]   trie_wr_word,
  input logic [255:0] trie_wr_data
);

  logic started = 1'b0;
  logic rst;

  always_ff @(posedge clk) started <= 1'b1;
  assign rst = ~started;

  // ARRIVAL SPACING
  // The spacing proof shows that the receive path keeps lookups three or more
  // cycles apart, so two quiet cycles follow every lookup here.
  logic [1:0] recent = '0;

  always_ff @(posedge clk) recent <= {recent[0], lookup_valid & ~rst};

  always_comb begin
    if (!rst) begin
      spaced: assume (!(lookup_valid && (|recent)));
    end
  end

  // LOOKUP UNIT
  logic       result_valid;
  logic       result_hit;
  logic [7:0] result_index;
  logic       trie_wr_ready;
  logic       busy;

  ipp_lookup u_lookup (
    .clk              (clk),
    .rst              (rst),
    .cfg_start_offset (offset),
    .lookup_valid     (lookup_valid & ~rst),
    .lookup_key       (key),
    .trie_wr_valid    (trie_wr_valid),
    .trie_wr_bank     (trie_wr_bank),
    .trie_wr_word     (trie_wr_word),
    .trie_wr_data     (trie_wr_data),
    .trie_wr_ready    (trie_wr_ready),
    .result_valid     (result_valid),
    .result_hit       (result_hit),
    .result_index     (result_index),
    .busy             (busy)
  );

endmodule

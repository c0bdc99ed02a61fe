// The lookup unit against the ring's cycle model (lookup_ring_model), for an
// exhaustive proof: with any arrivals, the RTL's window chooses the same lookup
// as the model in every cycle and holds the same lookups in the same order, so
// a bound on the model's waits holds for the RTL.
module lookup_ring_match (
  input logic         clk,
  input logic         lookup_valid,
  input logic [63:0]  key,
  input logic [5:0]   offset,
  input logic         trie_wr_valid,
  input logic [2:0]   trie_wr_bank,
  input logic [5:0]   trie_wr_word,
  input logic [255:0] trie_wr_data
);

  localparam int WINDOW = 8;

  logic started = 1'b0;
  logic rst;

  always_ff @(posedge clk) started <= 1'b1;
  assign rst = ~started;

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

  // MODEL
  logic             model_entry_valid;
  logic [2:0]       model_entry_class;
  logic [7:0]       model_valid;
  logic [2:0]       model_class [8];
  logic [5:0]       model_age   [8];
  logic [3:0]       tail_class  [1:17];
  logic [5:0]       tail_age    [1:17];
  logic             lost;

  lookup_ring_model u_model (
    .clk           (clk),
    .rst           (rst),
    .lookup_valid  (lookup_valid & ~rst),
    .arrival_class (3'(key >> offset)),
    .entry_valid   (model_entry_valid),
    .entry_class   (model_entry_class),
    .window_valid  (model_valid),
    .window_class  (model_class),
    .window_age    (model_age),
    .tail_class    (tail_class),
    .tail_age      (tail_age),
    .lost          (lost)
  );

  // THE RTL CHOOSES AS THE MODEL DOES
  always_comb begin
    if (!rst) begin
      same_entry: assert (u_lookup.entry_valid == model_entry_valid
                          && (!model_entry_valid || u_lookup.entry_class == model_entry_class));
      same_window: assert (u_lookup.u_window.wait_valid == model_valid);
    end
  end

  for (genvar i = 0; i < WINDOW; i++) begin : g_window
    always_comb begin
      if (!rst && model_valid[i]) begin
        same_class: assert (u_lookup.u_window.wait_class[i] == model_class[i]);
      end
    end
  end

endmodule

// Trie bank for the proofs of the lookup unit: its read data is left undriven,
// and the proofs give it any value in any cycle.
module ipp_sram_64x256 (
  input  logic         clk,
  input  logic         en,
  input  logic         wr_en,
  input  logic [5:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);
endmodule

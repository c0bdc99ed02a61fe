// The receive path's own assertions, for an exhaustive proof over every state
// that it reaches from reset with any input from the MAC and the buffer: among
// them, that lookups leave it at least three cycles apart, which the lookup
// unit's bound proof assumes.
module lookup_spacing_proof
  import ipp_pkg::*;
(
  input logic                  clk,
  input logic [255:0]          mac_rx_data,
  input logic                  mac_rx_valid,
  input logic                  mac_rx_sop,
  input logic                  mac_rx_eop,
  input logic                  mac_rx_err,
  input logic [3:0]            mac_rx_empty,
  input logic [7:0]            mac_rx_par,
  input logic                  cfg_enable,
  input logic [2:0]            cfg_mtu,
  input logic [BLOCK_BITS-1:0] alloc_block
);

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  ipp_rx u_rx (
    .clk          (clk),
    .rst          (~started),
    .mac_rx_data  (mac_rx_data),
    .mac_rx_valid (mac_rx_valid),
    .mac_rx_sop   (mac_rx_sop),
    .mac_rx_eop   (mac_rx_eop),
    .mac_rx_err   (mac_rx_err),
    .mac_rx_empty (mac_rx_empty),
    .mac_rx_par   (mac_rx_par),
    .cfg_enable   (cfg_enable),
    .cfg_mtu      (cfg_mtu),
    .alloc_block  (alloc_block)
  );

endmodule

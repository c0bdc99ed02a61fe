// Next-hop table read for each lookup result, and the SLID table.
module ipp_nexthop (
  input  logic        clk,
  input  logic        rst,

  input  logic        result_valid,
  input  logic        result_hit,
  input  logic [7:0]  result_index,

  input  logic        hop_wr_valid,
  input  logic [7:0]  hop_wr_index,
  input  logic [31:0] hop_wr_data,
  output logic        hop_wr_ready,

  input  logic        slid_wr_valid,
  input  logic [4:0]  slid_wr_port,
  input  logic [15:0] slid_wr_data,
  input  logic [4:0]  slid_rd_port,
  output logic [15:0] slid_rd_data,

  input  logic        hop_hold,
  output logic        hop_valid,
  output logic        hop_route,
  output logic [4:0]  hop_oport,
  output logic [15:0] hop_dlid,
  output logic [3:0]  hop_sl
);

  // NEXT-HOP TABLE
  logic        read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] hop_entry;              // bits 30:29 and 19:16 are not part of the format
  /* verilator lint_on UNUSEDSIGNAL */

  assign read         = result_valid & result_hit;
  assign hop_wr_ready = hop_wr_valid & ~read;

  ipp_sram_256x32 u_table (
    .clk     (clk),
    .en      (read | hop_wr_ready),
    .wr_en   (hop_wr_ready),
    .addr    (hop_wr_ready ? hop_wr_index : result_index),
    .wr_data (hop_wr_data),
    .rd_data (hop_entry)
  );

  // OUTPUT REGISTER
  // A held result keeps its word here, and no other result comes while it
  // waits, because it belongs to the newest packet.
  logic read_valid;
  logic read_hit;
  logic out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      read_valid <= result_valid;
      out_valid  <= read_valid || (out_valid && hop_hold);
    end
  end

  always_ff @(posedge clk) begin
    read_hit <= result_hit;
    if (read_valid) begin
      hop_route <= read_hit & hop_entry[31];
      hop_oport <= hop_entry[28:24];
      hop_sl    <= hop_entry[23:20];
      hop_dlid  <= hop_entry[15:0];
    end
  end

  assign hop_valid = out_valid && !hop_hold;

  // HOLD CHECK
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(read_valid && out_valid && hop_hold));
    end
  end

  // SLID TABLE
  // Kept through a core reset like the SRAM tables.
  logic [15:0] slid [32];

  always_ff @(posedge clk) begin
    if (slid_wr_valid) begin
      slid[slid_wr_port] <= slid_wr_data;
    end
  end

  assign slid_rd_data = slid[slid_rd_port];

endmodule

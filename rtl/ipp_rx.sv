// Receive path: input registers, drop decision, packet checks and buffer writes.
module ipp_rx
  import ipp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [255:0]          mac_rx_data,
  input  logic                  mac_rx_valid,
  input  logic                  mac_rx_sop,
  input  logic                  mac_rx_eop,
  input  logic                  mac_rx_err,
  input  logic [3:0]            mac_rx_empty,
  input  logic [7:0]            mac_rx_par,

  input  logic                  cfg_enable,
  input  logic [2:0]            cfg_mtu,

  output logic                  alloc,
  input  logic [BLOCK_BITS-1:0] alloc_block,        // head of the free list
  output logic [2:0]            alloc_vl,
  output logic                  wr_valid,
  output logic [BLOCK_BITS-1:0] wr_block,
  output logic                  wr_odd,
  output logic [255:0]          wr_data,
  output logic                  link_valid,
  output logic [BLOCK_BITS-1:0] link_from,
  output logic [BLOCK_BITS-1:0] link_to,
  output logic                  status_valid,
  output logic [BLOCK_BITS-1:0] status_block,
  output logic                  status_odd,
  output logic                  status_tail,
  output logic                  status_bad,
  output logic [3:0]            status_empty,

  output logic                  rx_block,
  output logic [2:0]            rx_block_vl,
  output logic                  open_tail,          // a packet whose newest block only its end settles is open
  output logic [2:0]            open_tail_vl,

  output logic                  lookup_valid,
  output logic [63:0]           lookup_key,
  output logic                  packet_valid,
  output logic [2:0]            packet_vl,
  output logic [BEATS_BITS-1:0] packet_beats,
  output logic [BLOCK_BITS-1:0] packet_first,
  output logic                  packet_two_beats,   // the newest kept packet is open at two beats
  output logic                  packet_cut_two,     // and a sop has just cut it there

  output logic                  ev_rx_packet,
  output logic                  ev_drop_short,
  output logic                  ev_drop_disabled,
  output logic                  ev_drop_vl,
  output logic                  ev_drop_header,
  output logic                  ev_drop_hop,
  output logic                  ev_bad_packet,
  output logic                  busy
);

  // VCRC TAPS
  // Bit j of the result is set when data bit j of a beat reaches register bit
  // out_bit, for a zero register and the VCRC polynomial (0x100B). Data bit j is
  // followed by j zero bits, so its column is the register after j more steps.
  function automatic logic [255:0] crc_taps(logic [3:0] out_bit);
    logic [15:0]  column;
    logic [255:0] taps;
    column = 16'h100B;
    for (int data_bit = 0; data_bit < 256; data_bit++) begin
      taps[data_bit] = column[out_bit];
      column = {column[14:0], 1'b0} ^ (column[15] ? 16'h100B : 16'h0000);
    end
    return taps;
  endfunction

  // INPUT REGISTERS
  logic         in_valid;
  logic         in_sop;
  logic         in_eop;
  logic         in_err;
  logic [3:0]   in_empty;
  logic [7:0]   in_par;
  logic [255:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= mac_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_sop <= mac_rx_sop;
    in_eop <= mac_rx_eop;
    in_err <= mac_rx_err;
    in_empty <= mac_rx_empty;
    in_par <= mac_rx_par;
    in_data <= mac_rx_data;
  end

  // FRAMING
  logic       open;             // a packet has started and not ended
  logic       accept;
  logic       next_beat;
  logic       interrupt;
  logic [8:0] count;            // index of the next beat, saturating
  logic       odd_next;
  logic [8:0] in_index;
  logic       in_odd;

  assign accept = in_valid && (in_sop || open);
  assign next_beat = in_valid && !in_sop && open;
  assign interrupt = in_valid && in_sop && open;
  assign in_index = in_sop ? 9'd0 : count;
  assign in_odd = in_sop ? 1'b0 : odd_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
    end else if (accept) begin
      open <= !in_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      count <= (in_index == 9'h1FF) ? in_index : in_index + 9'd1;
      odd_next <= !in_odd;
    end
  end

  // HEADER FIELDS
  logic [1:0]  in_lnh;
  logic [10:0] in_pkt_len;
  logic [7:0]  in_hop_limit;
  logic [10:0] len_limit;

  assign in_lnh = in_data[241:240];
  assign in_pkt_len = in_data[218:208];
  assign in_hop_limit = in_data[135:128];

  // 4*PktLen+2 exceeds the MTU plus 128 bytes exactly when PktLen reaches MTU/4+32.
  // MTU codes outside 1 to 5 are taken as the nearest end of the range.
  always_comb begin
    case (cfg_mtu)
      3'd0, 3'd1: len_limit = 11'd96;
      3'd2: len_limit = 11'd160;
      3'd3: len_limit = 11'd288;
      3'd4: len_limit = 11'd544;
      default: len_limit = 11'd1056;
    endcase
  end

  // PACKET REGISTERS
  // ceil((4*PktLen+2)/32) is PktLen/8+1, so the last beat index is PktLen[10:3],
  // and the eop beat holds 2*PktLen[2:0]+1 units of 16 bits.
  // A packet that cuts another after exactly two beats is dropped as short.
  // The cut packet was decided at its second beat, so a lookup decided at the
  // second beat of this one would follow it by only two cycles.
  logic [3:0] pkt_vl;
  logic       pkt_header_bad;
  logic       pkt_hop_bad;
  logic       pkt_after_two;    // this packet cut another after two beats
  logic [7:0] pkt_last;
  logic [3:0] pkt_empty;        // empty units of the eop beat from PktLen
  logic       bad_acc;          // parity error in an earlier beat
  logic       kept;

  always_ff @(posedge clk) begin
    if (accept && in_sop) begin
      pkt_vl <= in_data[255:252];
      pkt_header_bad <= in_lnh != 2'd3 || in_pkt_len < 11'd16 || in_pkt_len >= len_limit;
      pkt_hop_bad <= in_hop_limit <= 8'd1;
      pkt_after_two <= open && count == 9'd2;
      pkt_last <= in_pkt_len[10:3];
      pkt_empty <= 4'd15 - {in_pkt_len[2:0], 1'b0};
    end
  end

  // BEAT CHECKS
  // The VCRC is run over every beat in full, with the units after the VCRC
  // cleared. A good packet then leaves the register at a constant that depends
  // only on the empty units of its eop beat.
  logic [7:0]   lane_bad;
  logic [255:0] in_masked;
  logic [15:0]  in_crc;         // VCRC of this beat alone, from a zero register

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_bad[lane] = ^{in_data[32*lane +: 32], in_par[lane]};
    end
  end

  always_comb begin
    for (int unit = 0; unit < 16; unit++) begin
      if (in_eop && unit > 15 - int'(in_empty)) begin
        in_masked[255-16*unit -: 16] = 16'h0000;
      end else begin
        in_masked[255-16*unit -: 16] = in_data[255-16*unit -: 16];
      end
    end
  end

  for (genvar out_bit = 0; out_bit < 16; out_bit++) begin : g_beat_crc
    localparam logic [255:0] TAPS = crc_taps(4'(out_bit));

    assign in_crc[out_bit] = ^(in_masked & TAPS);
  end

  // HOLD STAGE
  // Beat 0 waits here until beat 1, a new sop or its own eop decides the packet.
  // Every later beat stays one cycle.
  logic         d_valid;
  logic         d_first;
  logic         d_odd;
  logic         d_eop;
  logic         d_err;
  logic [3:0]   d_empty;
  logic         d_par_bad;
  logic         d_len_ok;
  logic [15:0]  d_crc;          // VCRC of this beat alone, from a zero register
  logic [255:0] d_data;
  logic         decide;
  logic         d_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= accept || (d_valid && !d_advance);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      d_first <= in_sop;
      d_odd <= in_odd;
      d_eop <= in_eop;
      d_err <= in_err;
      d_empty <= in_empty;
      d_par_bad <= |lane_bad;
      d_len_ok <= in_index == {1'b0, pkt_last} && in_empty == pkt_empty;
      d_crc <= in_crc;
      d_data <= in_data;
    end
  end

  // DROP DECISION
  logic short_packet;
  logic keep;
  logic cut_two;

  assign decide = d_valid && d_first && (d_eop || accept);
  assign d_advance = d_valid && (!d_first || decide);
  assign short_packet = d_eop || in_sop || in_eop || pkt_after_two;
  assign keep = decide && !short_packet && cfg_enable && !pkt_vl[3] && !pkt_header_bad && !pkt_hop_bad;

  always_ff @(posedge clk) begin
    if (decide) begin
      kept <= keep;
    end
  end

  // A kept packet cut after exactly two beats is dropped as short although it
  // is written and looked up, and its lookup result frees its block.
  assign cut_two = packet_two_beats && interrupt;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_two_beats <= 1'b0;
      packet_cut_two <= 1'b0;
    end else begin
      if (keep) begin
        packet_two_beats <= 1'b1;
      end else if (accept) begin
        packet_two_beats <= 1'b0;
      end
      packet_cut_two <= cut_two;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_rx_packet <= 1'b0;
      ev_drop_short <= 1'b0;
      ev_drop_disabled <= 1'b0;
      ev_drop_vl <= 1'b0;
      ev_drop_header <= 1'b0;
      ev_drop_hop <= 1'b0;
    end else begin
      ev_rx_packet <= in_valid && in_sop;
      ev_drop_short <= (decide && short_packet) || cut_two;
      ev_drop_disabled <= decide && !short_packet && !cfg_enable;
      ev_drop_vl <= decide && !short_packet && cfg_enable && pkt_vl[3];
      ev_drop_header <= decide && !short_packet && cfg_enable && !pkt_vl[3] && pkt_header_bad;
      ev_drop_hop <= decide && !short_packet && cfg_enable && !pkt_vl[3] && !pkt_header_bad
                     && pkt_hop_bad;
    end
  end

  // LOOKUP AND PACKET RECORD
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      packet_valid <= 1'b0;
    end else begin
      lookup_valid <= keep;
      packet_valid <= keep;
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      lookup_key <= in_data[255:192];
      packet_vl <= pkt_vl[2:0];
      packet_beats <= (pkt_last == 8'hFF) ? 8'hFF : pkt_last + 8'd1;
      packet_first <= alloc_block;
    end
  end

  // CREDIT EVENTS
  // One pulse for each block a data-VL packet takes as it arrives, kept or not.
  // It follows the alloc of a kept block by exactly one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_block <= 1'b0;
    end else begin
      rx_block <= d_advance && !d_odd && !pkt_vl[3];
    end
  end

  always_ff @(posedge clk) begin
    rx_block_vl <= pkt_vl[2:0];
  end

  // BUFFER WRITE
  // The beat is written straight from the hold stage, and the even beat of a
  // block pops its block from the free list in the same cycle.
  logic                  write_go;
  logic [BLOCK_BITS-1:0] cur_block;
  logic [BLOCK_BITS-1:0] beat_block;

  assign write_go = d_advance && (d_first ? keep : kept);
  assign beat_block = d_odd ? cur_block : alloc_block;

  assign alloc = write_go && !d_odd;
  assign alloc_vl = pkt_vl[2:0];
  assign wr_valid = write_go;
  assign wr_block = beat_block;
  assign wr_odd = d_odd;
  assign wr_data = d_data;
  assign link_valid = alloc && !d_first;
  assign link_from = cur_block;
  assign link_to = alloc_block;

  always_ff @(posedge clk) begin
    if (alloc) begin
      cur_block <= alloc_block;
    end
  end

  // OPEN PACKET
  // Only the end of a packet, which may need the link's next sop, can free the
  // block that holds the newest beat of a kept packet, or count the block of a
  // first beat that waits in the hold stage for its decision. The credit rule
  // under the maximum leaves that one block out while the packet is open.
  logic kept_open;              // a kept packet has not ended
  logic first_waits;            // a data-VL first beat waits for its decision

  always_ff @(posedge clk) begin
    if (rst) begin
      kept_open <= 1'b0;
    end else if (interrupt || (write_go && d_eop)) begin
      kept_open <= 1'b0;
    end else if (keep) begin
      kept_open <= 1'b1;
    end
  end

  assign first_waits = d_valid && d_first && !pkt_vl[3];
  assign open_tail = kept_open || first_waits;
  assign open_tail_vl = pkt_vl[2:0];

  // VCRC CHECK
  // Starting the register at x is the same as a zero register with x added to
  // the first unit, so the previous beats enter through the taps of unit 0.
  // A good VCRC leaves the register as if 16 one bits had been run from zero,
  // followed by the empty units.
  logic [15:0] crc_run;
  logic [15:0] crc_start;
  logic [15:0] crc_next;
  logic [15:0] residue_match;
  logic        crc_ok;

  assign crc_start = d_first ? 16'hFFFF : crc_run;

  for (genvar out_bit = 0; out_bit < 16; out_bit++) begin : g_run_crc
    localparam logic [255:0] TAPS = crc_taps(4'(out_bit));

    logic [15:0] residue;

    for (genvar empty = 0; empty < 16; empty++) begin : g_residue
      assign residue[empty] = ^TAPS[16*empty +: 16];
    end

    assign crc_next[out_bit] = ^(crc_start & TAPS[255:240]) ^ d_crc[out_bit];
    assign residue_match[out_bit] = crc_next[out_bit] == residue[d_empty];
  end

  assign crc_ok = &residue_match;

  always_ff @(posedge clk) begin
    if (d_advance) begin
      crc_run <= crc_next;
    end
  end

  // TAIL AND BAD
  logic beat_bad;
  logic tail_now;
  logic tail_bad;

  assign beat_bad = (!d_first && bad_acc) || d_par_bad;
  assign tail_now = d_eop || interrupt;
  assign tail_bad = beat_bad || interrupt || (d_eop && (d_err || !d_len_ok || !crc_ok));

  always_ff @(posedge clk) begin
    if (d_advance) begin
      bad_acc <= beat_bad;
    end
  end

  // BLOCK STATUS
  // A beat is published as written once the next beat or the end of its packet
  // shows whether it is the tail. A beat written with neither in sight waits in
  // the pending register, because a later sop can still make it the tail.
  logic                  status_go;
  logic                  pend_valid;
  logic                  pend_go;
  logic [BLOCK_BITS-1:0] pend_block;
  logic                  pend_odd;

  assign status_go = write_go && (tail_now || next_beat);
  assign pend_go = pend_valid && in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
    end else if (write_go && !status_go) begin
      pend_valid <= 1'b1;
    end else if (pend_go) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      pend_block <= beat_block;
      pend_odd <= d_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_valid <= 1'b0;
      ev_bad_packet <= 1'b0;
    end else begin
      status_valid <= status_go || pend_go;
      ev_bad_packet <= ((status_go && tail_now && tail_bad) || (pend_go && interrupt)) && !cut_two;
    end
  end

  always_ff @(posedge clk) begin
    if (status_go) begin
      status_block <= beat_block;
      status_odd <= d_odd;
      status_tail <= tail_now;
      status_bad <= tail_now && tail_bad;
      status_empty <= d_eop ? d_empty : 4'd0;
    end else if (pend_go) begin
      status_block <= pend_block;
      status_odd <= pend_odd;
      status_tail <= interrupt;
      status_bad <= interrupt;
      status_empty <= 4'd0;
    end
  end

  assign busy = accept || open || d_valid || pend_valid || status_valid || lookup_valid;

  // CHECKS
  // Lookups keep three cycles apart. The history register serves this check
  // alone and has no reader in the netlist.
  logic [1:0] lookup_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_history <= '0;
    end else begin
      lookup_history <= {lookup_history[0], lookup_valid};
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(status_go && pend_go));
      assert (!(pend_valid && d_valid));
      assert (!(lookup_valid && (|lookup_history)));
    end
  end

endmodule

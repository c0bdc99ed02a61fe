// Egress: reads granted packets from the buffer, rewrites them and sends them to the crossbar.
module ipp_egress
  import ipp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  job_valid,
  output logic                  job_ready,
  input  logic [2:0]            job_vl,
  input  logic [BLOCK_BITS-1:0] job_first,
  input  logic [7:0]            job_beats,
  input  logic [4:0]            job_oport,
  input  logic [15:0]           job_dlid,
  input  logic [3:0]            job_sl,

  output logic [4:0]            slid_rd_port,
  input  logic [15:0]           slid_rd_data,

  output logic                  rd_valid,
  output logic [BLOCK_BITS-1:0] rd_block,
  output logic                  rd_odd,
  input  logic [255:0]          rd_data,

  output logic [BLOCK_BITS-1:0] egress_query_block,
  input  logic [1:0]            egress_query_written,
  input  logic [1:0]            egress_query_tail,
  input  logic                  egress_query_bad,
  input  logic [3:0]            egress_query_empty,
  input  logic [BLOCK_BITS-1:0] egress_query_next,

  output logic                  egress_free,
  output logic [BLOCK_BITS-1:0] egress_free_block,
  output logic [2:0]            egress_free_vl,

  output logic                  cut_valid,
  output logic [2:0]            cut_vl,
  output logic [BLOCK_BITS-1:0] cut_block,

  output logic [255:0]          xbar_tx_data,
  output logic                  xbar_tx_valid,
  output logic                  xbar_tx_sop,
  output logic                  xbar_tx_eop,
  output logic                  xbar_tx_bad,
  output logic [3:0]            xbar_tx_empty,
  output logic [7:0]            xbar_tx_par,

  output logic                  ev_tx_packet,
  output logic                  busy
);

  localparam logic [15:0] POLY = 16'h100B;
  localparam int UNITS = 16;
  localparam int STALL_BITS = 10;              // a held packet is cut in its 1,024th cycle of waiting

  // VCRC TAPS
  // The VCRC is linear in the register and the data, so each result bit is
  // the parity of fixed taps. Written as stepped loops it maps to a chain of
  // about 65 XOR levels, far beyond the clock.
  function automatic logic [15:0] step_forward(logic [15:0] state);
    return {state[14:0], 1'b0} ^ (state[15] ? POLY : 16'h0000);
  endfunction

  function automatic logic [15:0] step_back(logic [15:0] state);
    return {state[0], state[15:1] ^ (state[0] ? POLY[15:1] : 15'h0000)};
  endfunction

  // data bit j is followed by j zero steps
  function automatic logic [255:0] data_taps(logic [3:0] out_bit);
    logic [15:0]  column;
    logic [255:0] taps;
    column = POLY;
    for (int data_bit = 0; data_bit < 256; data_bit++) begin
      taps[data_bit] = column[out_bit];
      column = step_forward(column);
    end
    return taps;
  endfunction

  // register bit after a whole beat of zero steps
  function automatic logic [15:0] state_taps(logic [3:0] out_bit);
    logic [15:0] taps;
    for (int state_bit = 0; state_bit < 16; state_bit++) begin
      logic [15:0] column;
      column = 16'(1) << state_bit;
      for (int step = 0; step < 256; step++) begin
        column = step_forward(column);
      end
      taps[state_bit] = column[out_bit];
    end
    return taps;
  endfunction

  // all sixteen rows of state_taps, row out_bit at [16*out_bit +: 16]
  function automatic logic [255:0] state_matrix();
    logic [255:0] rows;
    for (int out_bit = 0; out_bit < 16; out_bit++) begin
      rows[16*out_bit +: 16] = state_taps(4'(out_bit));
    end
    return rows;
  endfunction

  localparam logic [255:0] STATE_MATRIX = state_matrix();

  // register bit after a whole beat of zero steps and then the taps given
  function automatic logic [15:0] after_taps(logic [15:0] taps_after);
    logic [15:0] taps;
    taps = '0;
    for (int state_bit = 0; state_bit < 16; state_bit++) begin
      if (taps_after[state_bit]) begin
        taps = taps ^ STATE_MATRIX[16*state_bit +: 16];
      end
    end
    return taps;
  endfunction

  // register bit after stepping back over empty + 1 zero units
  function automatic logic [15:0] unshift_taps(int empty, logic [3:0] out_bit);
    logic [15:0] taps;
    for (int state_bit = 0; state_bit < 16; state_bit++) begin
      logic [15:0] column;
      column = 16'(1) << state_bit;
      for (int step = 0; step < 256; step++) begin
        if (step < 16 * (empty + 1)) begin
          column = step_back(column);
        end
      end
      taps[state_bit] = column[out_bit];
    end
    return taps;
  endfunction

  // parity of all sixteen bits after stepping back over empty + 1 zero units
  function automatic logic [15:0] parity_taps(int empty);
    logic [15:0] taps;
    taps = '0;
    for (int out_bit = 0; out_bit < 16; out_bit++) begin
      taps = taps ^ unshift_taps(empty, 4'(out_bit));
    end
    return taps;
  endfunction

  // NEXT JOB
  logic                  next_valid;
  logic [2:0]            next_vl;
  logic [BLOCK_BITS-1:0] next_first;
  logic [7:0]            next_beats;
  logic [4:0]            next_oport;
  logic [15:0]           next_dlid;
  logic [3:0]            next_sl;

  // CURRENT PACKET
  logic                  cur_active;
  logic                  cur_sop;
  logic [BLOCK_BITS-1:0] cur_block;
  logic                  cur_odd;
  logic [7:0]            cur_left;      // beats left before the cut
  logic [2:0]            cur_vl;
  logic [4:0]            cur_oport;
  logic [15:0]           cur_dlid;
  logic [3:0]            cur_sl;

  // READ DECISION
  logic beat_written;
  logic beat_tail;
  logic beat_cut;
  logic read_beat;
  logic free_block;
  logic finish;
  logic handoff;
  logic cur_free;
  logic take;

  // STALL CUT
  logic                  stall_wait;
  logic                  stall_cut;
  logic [STALL_BITS-1:0] stall_count;

  // FIRST DATA STAGE
  logic                  s1_valid;
  logic                  s1_sop;
  logic                  s1_eop;
  logic                  s1_tail;
  logic                  s1_bad;
  logic [3:0]            s1_empty;
  logic [3:0]            s1_sl;
  logic [15:0]           s1_dlid;
  logic [15:0]           s1_slid;
  logic [7:0]            s1_hop_limit;
  logic [255:0]          s1_beat;
  logic [UNITS-1:0]      s1_cleared;    // units after the VCRC of the tail
  logic [255:0]          s1_masked;
  logic [255:0]          s1_plain;      // the beat as read, with the same units cleared
  logic [43:0]           s1_fix;        // rewritten fields XOR the fields as read
  logic [7:0]            s1_par;
  logic [15:0]           s1_crc;        // VCRC of s1_plain alone, from a zero register

  // SECOND DATA STAGE
  logic                  s2_valid;
  logic                  s2_sop;
  logic                  s2_eop;
  logic                  s2_tail;
  logic                  s2_bad;
  logic [3:0]            s2_empty;
  logic [255:0]          s2_data;
  logic [7:0]            s2_par;
  logic [15:0]           s2_crc;
  logic [43:0]           s2_fix;
  logic [15:0]           crc_base;
  logic [15:0]           crc_next;
  logic [15:0]           crc_state;     // VCRC register before the beat in the second stage
  logic [15:0]           vcrc_options [UNITS];
  logic [UNITS-1:0]      vcrc_parity;
  logic [15:0]           vcrc;
  logic [255:0]          tx_data;
  logic [7:0]            tx_par;

  // JOB INTAKE
  // One job waits beside the packet being sent, so the next packet can
  // start in the cycle after the last beat without a combinational ready.
  assign job_ready = !next_valid;
  assign take      = job_valid && job_ready;

  // BLOCK STATUS
  // The link of a block is followed once its odd beat is published as not
  // the tail, because the receive side writes the link no later than that.
  // A packet cut at its requested length ends on a beat sent as received.
  // The rest of its blocks goes to the drop walker, which takes a hand-off in
  // every cycle, so the next job starts at once.
  assign egress_query_block = cur_block;
  assign beat_written = cur_odd ? egress_query_written[1] : egress_query_written[0];
  assign beat_tail    = cur_odd ? egress_query_tail[1] : egress_query_tail[0];
  assign beat_cut     = cur_left == 8'd1 && !beat_tail;
  assign read_beat    = cur_active && beat_written;

  assign handoff    = (read_beat && beat_cut) || stall_cut;
  assign free_block = read_beat && (cur_odd || beat_tail);
  assign finish     = read_beat && beat_tail;
  assign cur_free   = !cur_active || finish || handoff;

  // STALL CUT
  // A packet that the link leaves open ends only at the link's next sop, and
  // that packet may need credit that only the packets granted behind this one
  // can return. So when the next beat has not been published for 1,024 cycles
  // while a granted packet waits, the packet is cut at the beat it waits on.
  // That beat is in the buffer, since the beat before it was published as not
  // the tail, which the receive side does only once this beat has arrived. Its
  // status is still open, so the block goes to the drop walker unfreed.
  assign stall_wait = cur_active && !beat_written && next_valid;
  assign stall_cut  = stall_wait && &stall_count;

  always_ff @(posedge clk) begin
    if (rst || !stall_wait) begin
      stall_count <= '0;
    end else begin
      stall_count <= stall_count + 1'b1;
    end
  end

  // BUFFER READ
  assign rd_valid     = read_beat || stall_cut;
  assign rd_block     = cur_block;
  assign rd_odd       = cur_odd;
  assign slid_rd_port = cur_oport;

  // CURRENT PACKET
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_active <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (cur_free) begin
        cur_active <= next_valid || take;
      end
      if (cur_free) begin
        next_valid <= 1'b0;
      end else if (take) begin
        next_valid <= 1'b1;
      end
    end
  end

  // The start values are selected by next_valid alone, and the late status
  // bits only pick one of three words for cur_block and cur_left.
  logic [BLOCK_BITS-1:0] start_block;
  logic [7:0]            start_left;
  logic                  step_block;
  logic                  step_beat;

  assign start_block = next_valid ? next_first : job_first;
  assign start_left  = next_valid ? next_beats : job_beats;
  assign step_block  = cur_active && cur_odd && egress_query_written[1] && !egress_query_tail[1];
  assign step_beat   = read_beat && !beat_tail;

  always_ff @(posedge clk) begin
    if (cur_free) begin
      cur_block <= start_block;
    end else if (step_block) begin
      cur_block <= egress_query_next;
    end

    if (cur_free) begin
      cur_left <= start_left;
    end else if (step_beat) begin
      cur_left <= cur_left - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_free) begin
      cur_sop   <= 1'b1;
      cur_odd   <= 1'b0;
      if (next_valid) begin
        cur_vl    <= next_vl;
        cur_oport <= next_oport;
        cur_dlid  <= next_dlid;
        cur_sl    <= next_sl;
      end else begin
        cur_vl    <= job_vl;
        cur_oport <= job_oport;
        cur_dlid  <= job_dlid;
        cur_sl    <= job_sl;
      end
    end else if (read_beat) begin
      cur_sop  <= 1'b0;
      cur_odd  <= !cur_odd;
    end

    if (take && !cur_free) begin
      next_vl    <= job_vl;
      next_first <= job_first;
      next_beats <= job_beats;
      next_oport <= job_oport;
      next_dlid  <= job_dlid;
      next_sl    <= job_sl;
    end
  end

  // CUT HAND-OFF
  // A cut on an odd beat frees its own block here, so the rest starts at the link.
  always_ff @(posedge clk) begin
    if (rst) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= handoff;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      cut_block <= (cur_odd && !stall_cut) ? egress_query_next : cur_block;
      cut_vl    <= cur_vl;
    end
  end

  // BLOCK FREES
  always_ff @(posedge clk) begin
    if (rst) begin
      egress_free <= 1'b0;
    end else begin
      egress_free <= free_block;
    end
  end

  always_ff @(posedge clk) begin
    egress_free_block <= cur_block;
    egress_free_vl    <= cur_vl;
  end

  // FIRST DATA STAGE: REWRITE, MASK, BEAT VCRC
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= read_beat || stall_cut;
    end
  end

  always_ff @(posedge clk) begin
    s1_sop   <= cur_sop;
    s1_eop   <= beat_tail || beat_cut || stall_cut;
    s1_tail  <= beat_tail;
    s1_bad   <= beat_cut || stall_cut || (beat_tail && egress_query_bad);
    s1_empty <= egress_query_empty;
    s1_sl    <= cur_sl;
    s1_dlid  <= cur_dlid;
    s1_slid  <= slid_rd_data;
  end

  assign s1_hop_limit = rd_data[135:128] - 8'd1;

  always_comb begin
    s1_beat = rd_data;
    if (s1_sop) begin
      s1_beat[247:244] = s1_sl;
      s1_beat[239:224] = s1_dlid;
      s1_beat[207:192] = s1_slid;
      s1_beat[135:128] = s1_hop_limit;
    end
  end

  // The tail beat keeps only the units ahead of its VCRC. The VCRC unit and
  // the empty units after it are sent as zero until the new VCRC is added.
  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      s1_cleared[unit] = s1_tail && unit >= 15 - int'(s1_empty);
      if (s1_cleared[unit]) begin
        s1_masked[255-16*unit -: 16] = 16'h0000;
        s1_plain[255-16*unit -: 16] = 16'h0000;
      end else begin
        s1_masked[255-16*unit -: 16] = s1_beat[255-16*unit -: 16];
        s1_plain[255-16*unit -: 16] = rd_data[255-16*unit -: 16];
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      s1_par[lane] = ^s1_masked[32*lane +: 32];
    end
  end

  // The beat VCRC is taken over the beat as read, which keeps the hop limit
  // decrement out of the XOR tree. A first beat, never a tail, has its
  // rewritten fields added in the second stage from their differences.
  assign s1_fix = {s1_beat[247:244] ^ rd_data[247:244], s1_beat[239:224] ^ rd_data[239:224],
                   s1_beat[207:192] ^ rd_data[207:192], s1_beat[135:128] ^ rd_data[135:128]};

  for (genvar out_bit = 0; out_bit < 16; out_bit++) begin : g_beat_crc
    localparam logic [255:0] DATA_TAPS = data_taps(4'(out_bit));

    assign s1_crc[out_bit] = ^(s1_plain & DATA_TAPS);
  end

  // SECOND DATA STAGE: VCRC STEP AND INSERT
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_sop   <= s1_sop;
    s2_eop   <= s1_eop;
    s2_tail  <= s1_tail;
    s2_bad   <= s1_bad;
    s2_empty <= s1_tail ? s1_empty : 4'd0;
    s2_data  <= s1_masked;
    s2_par   <= s1_par;
    s2_crc   <= s1_crc;
    s2_fix   <= s1_fix;
  end

  // The register runs one stage behind the data, so each step is the state
  // taps of the register and the beat VCRC, both taken from registers.
  assign crc_base = s2_sop ? 16'hFFFF : crc_state;

  for (genvar out_bit = 0; out_bit < 16; out_bit++) begin : g_crc_step
    localparam logic [15:0]  STATE_TAPS = STATE_MATRIX[16*out_bit +: 16];
    localparam logic [255:0] DATA_TAPS  = data_taps(4'(out_bit));
    localparam logic [43:0]  FIX_TAPS   = {DATA_TAPS[247:244], DATA_TAPS[239:224],
                                           DATA_TAPS[207:192], DATA_TAPS[135:128]};

    assign crc_next[out_bit] = ^(crc_base & STATE_TAPS) ^ s2_crc[out_bit] ^ (s2_sop && ^(s2_fix & FIX_TAPS));
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      crc_state <= crc_next;
    end
  end

  // The tail is stepped over all 256 bits with its masked units at zero.
  // Stepping back over those zero units (empty + 1 of them) gives the VCRC.
  // The step and the step back are applied together to the register and the
  // beat VCRC, and all sixteen candidates are formed so that the tail only
  // selects. A kept packet has two beats or more, so the register is taken
  // as it is, without the start value of a first beat.
  for (genvar empty = 0; empty < UNITS; empty++) begin : g_vcrc
    for (genvar out_bit = 0; out_bit < 16; out_bit++) begin : g_bit
      localparam logic [15:0] BACK_TAPS  = unshift_taps(empty, 4'(out_bit));
      localparam logic [15:0] AFTER_TAPS = after_taps(BACK_TAPS);

      assign vcrc_options[empty][out_bit] = ~(^(crc_state & AFTER_TAPS) ^ ^(s2_crc & BACK_TAPS));
    end

    // The parity of the candidate is linear too, and is formed beside it.
    localparam logic [15:0] PARITY_BACK_TAPS  = parity_taps(empty);
    localparam logic [15:0] PARITY_AFTER_TAPS = after_taps(PARITY_BACK_TAPS);

    assign vcrc_parity[empty] = ^(crc_state & PARITY_AFTER_TAPS) ^ ^(s2_crc & PARITY_BACK_TAPS);
  end

  assign vcrc = vcrc_options[s2_empty];

  always_comb begin
    tx_data = s2_data;
    tx_par  = s2_par;
    if (s2_tail) begin
      for (int empty = 0; empty < UNITS; empty++) begin
        if (s2_empty == 4'(empty)) begin
          tx_data[255-16*(15-empty) -: 16] = vcrc;
          tx_par[7-(15-empty)/2] = s2_par[7-(15-empty)/2] ^ vcrc_parity[empty];
        end
      end
    end
  end

  // CROSSBAR OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_tx_valid <= 1'b0;
      ev_tx_packet  <= 1'b0;
    end else begin
      xbar_tx_valid <= s2_valid;
      ev_tx_packet  <= s2_valid && s2_eop;
    end
  end

  // The frame bits load only with a beat but are reset, because they are
  // control outputs and must not be unknown before the first packet.
  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_tx_sop <= 1'b0;
      xbar_tx_eop <= 1'b0;
      xbar_tx_bad <= 1'b0;
    end else if (s2_valid) begin
      xbar_tx_sop <= s2_sop;
      xbar_tx_eop <= s2_eop;
      xbar_tx_bad <= s2_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      xbar_tx_data  <= tx_data;
      xbar_tx_empty <= s2_empty;
      xbar_tx_par   <= tx_par;
    end
  end

  assign busy = cur_active || next_valid || s1_valid || s2_valid || egress_free || cut_valid;

endmodule

// Packet descriptors, scheduler requests and grants, and the egress job queue.
module ipp_desc
  import ipp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  packet_valid,
  input  logic [2:0]            packet_vl,
  input  logic [7:0]            packet_beats,
  input  logic [BLOCK_BITS-1:0] packet_first,
  input  logic                  packet_two_beats,
  input  logic                  packet_cut_two,

  output logic                  hop_hold,
  input  logic                  hop_valid,
  input  logic                  hop_route,
  input  logic [4:0]            hop_oport,
  input  logic [15:0]           hop_dlid,
  input  logic [3:0]            hop_sl,

  output logic                  sched_req_valid,
  output logic [2:0]            sched_req_vl,
  output logic [4:0]            sched_req_oport,
  output logic [3:0]            sched_req_sl,
  output logic [7:0]            sched_req_beats,
  output logic [5:0]            sched_req_tag,

  input  logic                  sched_gnt_valid,
  input  logic [2:0]            sched_gnt_vl,
  input  logic [5:0]            sched_gnt_tag,
  input  logic                  sched_gnt_slot,

  output logic                  job_valid,
  input  logic                  job_ready,
  output logic [2:0]            job_vl,
  output logic [BLOCK_BITS-1:0] job_first,
  output logic [7:0]            job_beats,
  output logic [4:0]            job_oport,
  output logic [15:0]           job_dlid,
  output logic [3:0]            job_sl,

  output logic [BLOCK_BITS-1:0] drop_query_block,
  input  logic [1:0]            drop_query_written,
  input  logic [1:0]            drop_query_tail,
  input  logic [BLOCK_BITS-1:0] drop_query_next,
  output logic                  drop_free,
  output logic [BLOCK_BITS-1:0] drop_free_block,
  output logic [2:0]            drop_free_vl,

  input  logic                  cut_valid,
  input  logic [2:0]            cut_vl,
  input  logic [BLOCK_BITS-1:0] cut_block,

  output logic                  ev_drop_unroutable,
  output logic                  ev_bad_grant,
  output logic                  busy
);

  localparam int RECORDS = 16;
  localparam int RECORD_BITS = $clog2(RECORDS);
  localparam int COUNT_BITS = DESC_BITS + 1;

  // PACKET RECORDS
  logic [2:0]             record_vl    [RECORDS];
  logic [7:0]             record_beats [RECORDS];
  logic [BLOCK_BITS-1:0]  record_first [RECORDS];
  logic [RECORDS-1:0]     record_cut;              // cut after exactly two beats
  logic [RECORD_BITS-1:0] record_wr_ptr;
  logic [RECORD_BITS-1:0] record_rd_ptr;
  logic [RECORD_BITS:0]   record_count;
  logic [RECORD_BITS:0]   record_count_next;
  logic                   cut_two_q;

  // PAIRING
  logic                   pair_vl_valid;
  logic                   pair_drop;
  logic                   pair_cut;
  logic                   pair_short;
  logic [2:0]             pair_vl;
  logic [7:0]             pair_beats;
  logic [BLOCK_BITS-1:0]  pair_first;

  // STORE AND LINKS
  logic [DESC_ENTRIES-1:0] free_map;
  logic [DESC_ENTRIES-1:0] alloc_select;
  logic [DESC_BITS-1:0]    alloc_index;
  logic [DESC_BITS-1:0]    desc_next [DESC_ENTRIES];
  logic                    link_pair;
  logic [DESC_BITS-1:0]    link_pair_from;
  logic                    link_job;

  // VL LISTS
  logic [DESC_BITS-1:0]  vl_head     [DATA_VLS];
  logic [DESC_BITS-1:0]  vl_tail     [DATA_VLS];
  logic [2:0]            vl_out      [DATA_VLS];   // requests outstanding
  logic [COUNT_BITS-1:0] vl_unreq    [DATA_VLS];   // descriptors not yet requested
  logic [DESC_BITS-1:0]  req_ptr     [DATA_VLS];   // first descriptor not yet requested
  logic [DESC_BITS-1:0]  req_after   [DATA_VLS];   // the one behind it
  logic [DATA_VLS-1:0]   pend_valid;               // request word staged
  logic [4:0]            pend_oport  [DATA_VLS];
  logic [3:0]            pend_sl     [DATA_VLS];
  logic [7:0]            pend_beats  [DATA_VLS];
  logic                  load_pending;
  logic [2:0]            load_vl;
  logic [DESC_BITS-1:0]  load_index;
  logic [4:0]            load_oport;
  logic [3:0]            load_sl;
  logic [7:0]            load_beats;

  // REQUEST ISSUE
  logic                  slot_q;
  logic [2:0]            shared_used;
  logic [DATA_VLS-1:0]   eligible;
  logic [DATA_VLS-1:0]   eligible_after;
  logic [DATA_VLS-1:0]   pick_after;
  logic [DATA_VLS-1:0]   pick_first;
  logic [DATA_VLS-1:0]   rr_mask;                  // VLs after the last one served
  logic [DATA_VLS-1:0]   issue_select;             // one-hot
  logic                  issue_valid;
  logic [2:0]            issue_vl;
  logic                  issue_shared;
  logic [DATA_VLS-1:0]   out_busy;
  logic [DATA_VLS-1:0]   gnt_select;

  // GRANTS
  logic                  gnt_q_valid;
  logic [2:0]            gnt_q_vl;
  logic [DESC_BITS-1:0]  gnt_q_tag;
  logic                  gnt_match;
  logic                  grant_shared;
  logic [DATA_VLS-1:0]   issue_q;                  // VL issued in the last cycle
  logic [DATA_VLS-1:0]   vl_old;                   // a request that reached the pin before the grant

  // JOB QUEUE
  logic [DESC_BITS-1:0]  job_head;
  logic [DESC_BITS-1:0]  job_tail;
  logic [COUNT_BITS-1:0] job_count;
  logic                  job_from_list;
  logic [DESC_BITS-1:0]  job_index;
  logic                  job_pop;
  logic                  job_append;

  // DROP LIST
  logic [DESC_BITS-1:0]  drop_head;
  logic [DESC_BITS-1:0]  drop_tail;
  logic [COUNT_BITS-1:0] drop_count;
  logic                  drop_take;
  logic                  walker_ready;
  logic                  walker_busy;
  logic [2:0]            walker_vl;
  logic [BLOCK_BITS-1:0] walker_first;

  // PACKET RECORD FIFO
  always_ff @(posedge clk) begin
    if (packet_valid) begin
      record_vl[record_wr_ptr]    <= packet_vl;
      record_beats[record_wr_ptr] <= packet_beats;
      record_first[record_wr_ptr] <= packet_first;
      record_cut[record_wr_ptr]   <= 1'b0;
    end
    if (cut_two_q) begin
      record_cut[record_wr_ptr - 1'b1] <= 1'b1;
    end
  end

  assign record_count_next = record_count + (RECORD_BITS+1)'(packet_valid) - (RECORD_BITS+1)'(hop_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      record_wr_ptr <= '0;
      record_rd_ptr <= '0;
      record_count  <= '0;
    end else begin
      if (packet_valid) begin
        record_wr_ptr <= record_wr_ptr + 1'b1;
      end
      if (hop_valid) begin
        record_rd_ptr <= record_rd_ptr + 1'b1;
      end
      record_count <= record_count_next;
    end
  end

  // SHORT PACKETS
  // A packet still open at two beats can yet be cut there, so the result of
  // the newest packet waits until its third beat or its cut is seen. The cut
  // reaches its record one cycle after the packet leaves two beats, and the
  // hold covers that cycle too.
  always_ff @(posedge clk) begin
    if (rst) begin
      cut_two_q <= 1'b0;
      hop_hold  <= 1'b0;
    end else begin
      cut_two_q <= packet_cut_two;
      hop_hold  <= (packet_two_beats || packet_cut_two) && record_count_next == (RECORD_BITS+1)'(1);
    end
  end

  // PAIRING WITH THE NEXT HOP
  // A short packet takes no descriptor, and its single block is freed at once.
  assign pair_vl     = record_vl[record_rd_ptr];
  assign pair_beats  = record_beats[record_rd_ptr];
  assign pair_first  = record_first[record_rd_ptr];
  assign pair_cut    = record_cut[record_rd_ptr];
  assign pair_short    = hop_valid && pair_cut;
  assign pair_vl_valid = hop_valid && hop_route && !pair_cut;
  assign pair_drop     = hop_valid && !hop_route && !pair_cut;

  // FREE ENTRIES
  // The lowest free entry is isolated as a one-hot vector, which drives the
  // store's clock gates directly. A loop search maps to a 64-stage chain.
  assign alloc_select = free_map & (~free_map + 1'b1);

  always_comb begin
    alloc_index = '0;
    for (int entry = 0; entry < DESC_ENTRIES; entry++) begin
      alloc_index = alloc_index | (alloc_select[entry] ? DESC_BITS'(entry) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
    end else begin
      if (hop_valid && !pair_cut) begin
        free_map[alloc_index] <= 1'b0;
      end
      if (job_valid && job_ready) begin
        free_map[job_index] <= 1'b1;
      end
      if (drop_take) begin
        free_map[drop_head] <= 1'b1;
      end
    end
  end

  ipp_desc_store u_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .wr_valid   (hop_valid && !pair_cut),
    .wr_select  (alloc_select),
    .wr_vl      (pair_vl),
    .wr_first   (pair_first),
    .wr_beats   (pair_beats),
    .wr_oport   (hop_oport),
    .wr_dlid    (hop_dlid),
    .wr_sl      (hop_sl),
    .job_index  (job_index),
    .job_vl     (job_vl),
    .job_first  (job_first),
    .job_beats  (job_beats),
    .job_oport  (job_oport),
    .job_dlid   (job_dlid),
    .job_sl     (job_sl),
    .req_index  (load_index),
    .req_oport  (load_oport),
    .req_sl     (load_sl),
    .req_beats  (load_beats),
    .drop_index (drop_head),
    .drop_vl    (walker_vl),
    .drop_first (walker_first)
  );

  // LINKS
  // A list's tail is linked only while the list holds it, because an empty
  // list's tail may already sit in another list.
  assign link_pair = (pair_vl_valid && (vl_out[pair_vl] != '0 || vl_unreq[pair_vl] != '0)) ||
                     (pair_drop && drop_count != '0);
  assign link_pair_from = pair_drop ? drop_tail : vl_tail[pair_vl];
  assign link_job = job_append && job_count != '0;

  always_ff @(posedge clk) begin
    if (link_pair) begin
      desc_next[link_pair_from] <= alloc_index;
    end
    if (link_job) begin
      desc_next[job_tail] <= gnt_q_tag;
    end
  end

  // SLOT AND GRANT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q      <= 1'b0;
      gnt_q_valid <= 1'b0;
    end else begin
      slot_q      <= sched_gnt_slot;
      gnt_q_valid <= sched_gnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    gnt_q_vl  <= sched_gnt_vl;
    gnt_q_tag <= sched_gnt_tag;
  end

  // REQUEST CHOICE
  always_comb begin
    for (int vl = 0; vl < DATA_VLS; vl++) begin
      out_busy[vl] = vl_out[vl] != '0;
      eligible[vl] = pend_valid[vl] && (!out_busy[vl] || shared_used != 3'(REQ_SHARED));
    end
  end

  assign eligible_after = eligible & rr_mask;
  assign pick_after     = eligible_after & (~eligible_after + 1'b1);
  assign pick_first     = eligible & (~eligible + 1'b1);
  assign issue_select   = eligible_after != '0 ? pick_after : pick_first;
  assign issue_valid    = slot_q && eligible != '0;
  assign issue_shared   = (issue_select & out_busy) != '0;

  always_comb begin
    issue_vl = '0;
    for (int vl = 0; vl < DATA_VLS; vl++) begin
      issue_vl = issue_vl | (issue_select[vl] ? 3'(vl) : 3'd0);
    end
  end

  // GRANT MATCH
  // A grant is taken one cycle after its pin, and the requests of the two
  // cycles before were not yet at the pin when it came, so it may only meet
  // an older one. vl_old is registered ahead for timing, as the outstanding
  // count less the grant and the issues of the last two cycles.
  assign gnt_match    = gnt_q_valid && vl_old[gnt_q_vl] && vl_head[gnt_q_vl] == gnt_q_tag;
  assign grant_shared = vl_out[gnt_q_vl] > 3'd1;
  assign gnt_select   = DATA_VLS'(1) << gnt_q_vl;

  // REQUEST WORD
  always_ff @(posedge clk) begin
    if (rst) begin
      sched_req_valid <= 1'b0;
    end else begin
      sched_req_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      sched_req_vl    <= issue_vl;
      sched_req_oport <= pend_oport[issue_vl];
      sched_req_sl    <= pend_sl[issue_vl];
      sched_req_beats <= pend_beats[issue_vl];
      sched_req_tag   <= req_ptr[issue_vl];
    end
  end

  // REQUEST COUNTS
  // A grant and a request of one VL in the same cycle leave its share of
  // the pool unchanged, so each side counts only without the other.
  always_ff @(posedge clk) begin
    if (rst) begin
      shared_used  <= '0;
      rr_mask      <= '0;
      load_pending <= 1'b0;
    end else begin
      shared_used <= shared_used
                   + 3'(issue_valid && issue_shared && !(gnt_match && (issue_select & gnt_select) != '0))
                   - 3'(gnt_match && grant_shared && !(issue_valid && (issue_select & gnt_select) != '0));
      if (issue_valid) begin
        rr_mask <= ~((issue_select << 1) - 1'b1);
      end
      load_pending <= issue_valid && (vl_unreq[issue_vl] > COUNT_BITS'(1) || (pair_vl_valid && pair_vl == issue_vl));
    end
  end

  // The reload index is taken in the request cycle, where the new request
  // pointer is already known, so the reload reads start from a register.
  always_ff @(posedge clk) begin
    load_vl <= issue_vl;
    if (vl_unreq[issue_vl] > COUNT_BITS'(1)) begin
      load_index <= req_after[issue_vl];
    end else begin
      load_index <= alloc_index;
    end
  end

  // PER-VL STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int vl = 0; vl < DATA_VLS; vl++) begin
        vl_out[vl]     <= '0;
        vl_old[vl]     <= 1'b0;
        issue_q[vl]    <= 1'b0;
        vl_unreq[vl]   <= '0;
        pend_valid[vl] <= 1'b0;
      end
    end else begin
      for (int vl = 0; vl < DATA_VLS; vl++) begin
        logic append;
        logic issue;
        logic grant;
        logic load;
        append = pair_vl_valid && pair_vl == 3'(vl);
        issue  = issue_valid && issue_select[vl];
        grant  = gnt_match && gnt_q_vl == 3'(vl);
        load   = load_pending && load_vl == 3'(vl);

        vl_out[vl]   <= vl_out[vl] + 3'(issue) - 3'(grant);
        vl_old[vl]   <= vl_out[vl] - 3'(grant) - 3'(issue_q[vl]) != '0;
        issue_q[vl]  <= issue;
        vl_unreq[vl] <= vl_unreq[vl] + COUNT_BITS'(append) - COUNT_BITS'(issue);

        if (issue) begin
          pend_valid[vl] <= 1'b0;
        end else if (load || (append && vl_unreq[vl] == '0)) begin
          pend_valid[vl] <= 1'b1;
        end
      end
    end
  end

  // The staged word of a VL is reloaded from the store in the cycle after
  // its request, and the pointer behind it follows from the links then. The
  // request choice is kept out of the word's own multiplexer for timing.
  always_ff @(posedge clk) begin
    for (int vl = 0; vl < DATA_VLS; vl++) begin
      logic append;
      logic issue;
      logic grant;
      logic load;
      logic empty;
      append = pair_vl_valid && pair_vl == 3'(vl);
      issue  = issue_valid && issue_select[vl];
      grant  = gnt_match && gnt_q_vl == 3'(vl);
      load   = load_pending && load_vl == 3'(vl);
      empty  = vl_out[vl] == '0 && vl_unreq[vl] == '0;

      // list ends
      if (grant) begin
        if (vl_out[vl] == 3'd1 && vl_unreq[vl] == '0) begin
          vl_head[vl] <= alloc_index;
        end else begin
          vl_head[vl] <= desc_next[gnt_q_tag];
        end
      end else if (append && empty) begin
        vl_head[vl] <= alloc_index;
      end
      if (append) begin
        vl_tail[vl] <= alloc_index;
      end

      // request pointer and staged word
      if (issue) begin
        if (vl_unreq[vl] > COUNT_BITS'(1)) begin
          req_ptr[vl] <= req_after[vl];
        end else if (append) begin
          req_ptr[vl] <= alloc_index;
        end
      end else if (append && vl_unreq[vl] == '0) begin
        req_ptr[vl] <= alloc_index;
      end

      if (append && vl_unreq[vl] == '0) begin
        pend_oport[vl] <= hop_oport;
        pend_sl[vl]    <= hop_sl;
        pend_beats[vl] <= pair_beats;
      end else if (load) begin
        pend_oport[vl] <= load_oport;
        pend_sl[vl]    <= load_sl;
        pend_beats[vl] <= load_beats;
      end

      if (!issue && append && vl_unreq[vl] == COUNT_BITS'(1)) begin
        req_after[vl] <= alloc_index;
      end else if (load) begin
        req_after[vl] <= desc_next[load_index];
      end
    end
  end

  // JOB QUEUE
  // A grant that finds the queue empty goes to egress in the same cycle.
  assign job_from_list = job_count != '0;
  assign job_valid     = job_from_list || gnt_match;
  assign job_index     = job_from_list ? job_head : gnt_q_tag;
  assign job_pop       = job_from_list && job_ready;
  assign job_append    = gnt_match && (job_from_list || !job_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_count <= '0;
    end else begin
      job_count <= job_count + COUNT_BITS'(job_append) - COUNT_BITS'(job_pop);
    end
  end

  // The ends take the granted tag on any match, also when egress takes the
  // job at once, because the count then stays at zero. This keeps the match
  // off the path through the link read.
  always_ff @(posedge clk) begin
    if (gnt_match && (job_count == '0 || (job_count == COUNT_BITS'(1) && job_pop))) begin
      job_head <= gnt_q_tag;
    end else if (job_pop) begin
      job_head <= desc_next[job_head];
    end
    if (gnt_match) begin
      job_tail <= gnt_q_tag;
    end
  end

  // DROP LIST
  assign drop_take = walker_ready && drop_count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + COUNT_BITS'(pair_drop) - COUNT_BITS'(drop_take);
    end
  end

  always_ff @(posedge clk) begin
    if (drop_take) begin
      drop_head <= desc_next[drop_head];
    end
    if (pair_drop) begin
      drop_tail <= alloc_index;
      if (drop_count == '0 || (drop_count == COUNT_BITS'(1) && drop_take)) begin
        drop_head <= alloc_index;
      end
    end
  end

  ipp_drop_walker u_walker (
    .clk                (clk),
    .rst                (rst),
    .drop_valid         (drop_count != '0),
    .drop_ready         (walker_ready),
    .drop_vl            (walker_vl),
    .drop_first         (walker_first),
    .cut_valid          (cut_valid),
    .cut_vl             (cut_vl),
    .cut_block          (cut_block),
    .short_free         (pair_short),
    .short_block        (pair_first),
    .short_vl           (pair_vl),
    .drop_query_block   (drop_query_block),
    .drop_query_written (drop_query_written),
    .drop_query_tail    (drop_query_tail),
    .drop_query_next    (drop_query_next),
    .drop_free          (drop_free),
    .drop_free_block    (drop_free_block),
    .drop_free_vl       (drop_free_vl),
    .busy               (walker_busy)
  );

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_drop_unroutable <= 1'b0;
      ev_bad_grant       <= 1'b0;
    end else begin
      ev_drop_unroutable <= pair_drop;
      ev_bad_grant       <= gnt_q_valid && !gnt_match;
    end
  end

  assign busy = record_count != '0 || free_map != '1 || walker_busy || sched_req_valid;

  // CHECKS
  // A packet takes a descriptor only once it holds two blocks, and one cut
  // after two beats takes none, so the 128 blocks bound the packets held to
  // the store size. A cut always finds its record still waiting. Lookups
  // come at least three cycles apart and their results within about 35
  // cycles, so the record FIFO holds every lookup in flight.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(hop_valid && free_map == '0));
      assert (!(hop_valid && record_count == '0));
      assert (!(packet_valid && !hop_valid && record_count == (RECORD_BITS+1)'(RECORDS)));
      assert (!(cut_two_q && (record_count == '0 || (hop_valid && record_count == (RECORD_BITS+1)'(1)))));
      for (int vl = 0; vl < DATA_VLS; vl++) begin
        assert (!(vl_old[vl] && vl_out[vl] == '0));
      end
    end
  end

endmodule

module ipp_cluster_tb;
  import ipp_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int LANES = 4;
  localparam int BUS_CYCLES = 2;
  localparam int GRANT_AHEAD = 4;          // cycles a grant may precede its booked start
  localparam real RING_HALF_NS = 2.0;
  localparam real RING_PHASE_NS = 1.337;   // not a multiple of the core period

  // CLOCKS
  logic clk;
  logic ring_clk;
  real  period_ns;

  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // DUT PINS
  logic                 rst_n;
  logic                 ring_rst_n;
  logic [80:0]          scan_out;
  logic [PORTS*256-1:0] mac_rx_data;
  logic [PORTS-1:0]     mac_rx_valid;
  logic [PORTS-1:0]     mac_rx_sop;
  logic [PORTS-1:0]     mac_rx_eop;
  logic [PORTS-1:0]     mac_rx_err;
  logic [PORTS*4-1:0]   mac_rx_empty;
  logic [PORTS*8-1:0]   mac_rx_par;
  logic [PORTS-1:0]     mac_cred_valid;
  logic [PORTS*3-1:0]   mac_cred_vl;
  logic [PORTS*12-1:0]  mac_cred_limit;
  logic [PORTS*256-1:0] xbar_tx_data;
  logic [PORTS-1:0]     xbar_tx_valid;
  logic [PORTS-1:0]     xbar_tx_sop;
  logic [PORTS-1:0]     xbar_tx_eop;
  logic [PORTS-1:0]     xbar_tx_bad;
  logic [PORTS*4-1:0]   xbar_tx_empty;
  logic [PORTS*8-1:0]   xbar_tx_par;
  logic [LANES-1:0]     sched_req_valid;
  logic [LANES-1:0]     sched_req_port;
  logic [LANES*3-1:0]   sched_req_vl;
  logic [LANES*5-1:0]   sched_req_oport;
  logic [LANES*4-1:0]   sched_req_sl;
  logic [LANES*8-1:0]   sched_req_beats;
  logic [LANES*6-1:0]   sched_req_tag;
  logic [LANES-1:0]     sched_gnt_valid;
  logic [LANES-1:0]     sched_gnt_port;
  logic [LANES*3-1:0]   sched_gnt_vl;
  logic [LANES*6-1:0]   sched_gnt_tag;
  logic                 ring_in_valid;
  logic                 ring_in_last;
  logic [15:0]          ring_in_data;
  logic                 ring_out_valid;
  logic                 ring_out_last;
  logic [15:0]          ring_out_data;

  ipp_cluster dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (81'd0),
    .scan_out        (scan_out),
    .mac_rx_data     (mac_rx_data),
    .mac_rx_valid    (mac_rx_valid),
    .mac_rx_sop      (mac_rx_sop),
    .mac_rx_eop      (mac_rx_eop),
    .mac_rx_err      (mac_rx_err),
    .mac_rx_empty    (mac_rx_empty),
    .mac_rx_par      (mac_rx_par),
    .mac_cred_valid  (mac_cred_valid),
    .mac_cred_vl     (mac_cred_vl),
    .mac_cred_limit  (mac_cred_limit),
    .xbar_tx_data    (xbar_tx_data),
    .xbar_tx_valid   (xbar_tx_valid),
    .xbar_tx_sop     (xbar_tx_sop),
    .xbar_tx_eop     (xbar_tx_eop),
    .xbar_tx_bad     (xbar_tx_bad),
    .xbar_tx_empty   (xbar_tx_empty),
    .xbar_tx_par     (xbar_tx_par),
    .sched_req_valid (sched_req_valid),
    .sched_req_port  (sched_req_port),
    .sched_req_vl    (sched_req_vl),
    .sched_req_oport (sched_req_oport),
    .sched_req_sl    (sched_req_sl),
    .sched_req_beats (sched_req_beats),
    .sched_req_tag   (sched_req_tag),
    .sched_gnt_valid (sched_gnt_valid),
    .sched_gnt_port  (sched_gnt_port),
    .sched_gnt_vl    (sched_gnt_vl),
    .sched_gnt_tag   (sched_gnt_tag),
    .ring_in_valid   (ring_in_valid),
    .ring_in_last    (ring_in_last),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_last   (ring_out_last),
    .ring_out_data   (ring_out_data)
  );

  // BENCH STATE
  ipp_random     rng;
  ipp_tables     tables;
  ipp_port_model model [PORTS];
  ipp_mac_source source [PORTS];
  string         test_name;
  int            seed;
  int            bench_errors;
  int            bench_error_prints;
  longint        cycle;
  longint        watchdog_cycles;
  int            core_low_edges;
  int            core_high_edges;
  bit            started;
  longint        tx_beats_total [PORTS];
  ipp_rate_window window [PORTS];
  int            packet_id;
  int            parity_offset;
  bit            parity_known;

  // raw stimulus that ignores reset and credits
  beat_t         raw_mac [PORTS][$];
  bit            raw_grant [LANES][$];
  int            raw_grant_port [LANES][$];

  function automatic void fail(string text);
    bench_errors++;
    if (bench_error_prints < 30) begin
      $display("ERROR bench: %s (cycle %0d)", text, cycle);
      bench_error_prints++;
    end
  endfunction

  function automatic beat_t idle_beat();
    beat_t beat;
    beat = '0;
    return beat;
  endfunction

  // SCHEDULER
  // Books the transmit time of each input port and of each output port
  // from sched_req_beats, so that no two packets overlap on an output.
  typedef struct packed {
    int     port;
    int     vl;
    int     tag;
    int     beats;
    int     oport;
    longint cycle;
  } xbar_request_t;

  xbar_request_t pending[$];
  longint        input_free [PORTS];
  longint        output_free [OUTPUT_PORTS];
  int            scheduler_low_edges;
  int            scheduler_delay;
  bit            scheduler_hold;
  bit            scheduler_eager;      // grants as soon as the output is free, however busy the input
  bit            scheduler_late_reset;
  longint        grants;
  int            tx_oport [PORTS];
  bit            tx_busy [PORTS];

  function automatic void scheduler_reset();
    pending.delete();
    foreach (input_free[p]) begin
      input_free[p] = 0;
    end
    foreach (output_free[o]) begin
      output_free[o] = 0;
    end
  endfunction

  // One grant a lane for the next edge, the oldest first, and in request
  // order within a port's VL.
  function automatic void scheduler_step(longint next_cycle, ref bit valid [LANES], ref int port [LANES],
                                         ref int vl [LANES], ref int tag [LANES]);
    bit     blocked [PORTS][DATA_VLS];
    int     lane;
    longint start;
    foreach (valid[k]) begin
      valid[k] = 1'b0;
    end
    if (scheduler_hold) begin
      return;
    end
    for (int i = 0; i < pending.size(); i++) begin
      lane = pending[i].port / 2;
      if (blocked[pending[i].port][pending[i].vl] || valid[lane]) begin
        blocked[pending[i].port][pending[i].vl] = 1'b1;
        continue;
      end
      blocked[pending[i].port][pending[i].vl] = 1'b1;
      if (next_cycle < pending[i].cycle + scheduler_delay) begin
        continue;
      end
      // An idle port starts a granted packet at once, so only the port's
      // own busy time may push the start past the grant latency.
      start = next_cycle + GRANT_TO_SOP + 2 * BUS_CYCLES;
      if (input_free[pending[i].port] > start) begin
        start = input_free[pending[i].port];
      end
      if (output_free[pending[i].oport] > start
          || (!scheduler_eager && start > next_cycle + GRANT_TO_SOP + 2 * BUS_CYCLES + GRANT_AHEAD)) begin
        continue;
      end
      input_free[pending[i].port] = start + pending[i].beats;
      output_free[pending[i].oport] = start + pending[i].beats;
      valid[lane] = 1'b1;
      port[lane] = pending[i].port;
      vl[lane] = pending[i].vl;
      tag[lane] = pending[i].tag;
      pending.delete(i);
      i--;
      grants++;
    end
  endfunction

  // CORE CYCLE
  always @(posedge clk) begin
    beat_t  beat;
    bit     live;
    bit     judge;
    bit     next_live;
    bit     gnt_valid [LANES];
    int     gnt_port [LANES];
    int     gnt_vl [LANES];
    int     gnt_tag [LANES];
    int     port;
    xbar_request_t request;

    cycle++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    live = rst_n && core_high_edges >= 4;
    judge = rst_n && core_high_edges >= 5;

    if (core_low_edges == 1) begin
      for (int p = 0; p < PORTS; p++) begin
        model[p].cut_rx();
        model[p].cut_tx();
        model[p].reset_core();
        source[p].reset();
        tx_busy[p] = 1'b0;
      end
      parity_known = 1'b0;
    end

    // the scheduler's own reset may be released a cycle after the cluster's
    if (!rst_n || (scheduler_late_reset && core_high_edges == 1)) begin
      scheduler_low_edges++;
      scheduler_reset();
    end else begin
      scheduler_low_edges = 0;
    end

    // The stations enter and leave reset one edge after the partitions, so
    // a word already in them may still leave on the second edge of reset.
    if (started && (core_low_edges >= 3 || (rst_n && core_high_edges <= 4))) begin
      if (xbar_tx_valid != 0 || sched_req_valid != 0 || mac_cred_valid != 0) begin
        fail($sformatf("an output valid while the core is in reset, edge %0d %s: xbar_tx_valid %02h sched_req_valid %01h mac_cred_valid %02h",
                       rst_n ? core_high_edges : core_low_edges, rst_n ? "after release" : "of reset",
                       xbar_tx_valid, sched_req_valid, mac_cred_valid));
      end
    end

    if (judge) begin
      for (int p = 0; p < PORTS; p++) begin
        if (mac_cred_valid[p]) begin
          model[p].on_credit(cycle, int'(mac_cred_vl[3*p +: 3]), int'(mac_cred_limit[12*p +: 12]));
          source[p].on_credit(int'(mac_cred_vl[3*p +: 3]), int'(mac_cred_limit[12*p +: 12]));
        end
        if (xbar_tx_valid[p]) begin
          beat.valid = 1'b1;
          beat.data = xbar_tx_data[256*p +: 256];
          beat.sop = xbar_tx_sop[p];
          beat.eop = xbar_tx_eop[p];
          beat.err = xbar_tx_bad[p];
          beat.empty = xbar_tx_empty[4*p +: 4];
          beat.par = xbar_tx_par[8*p +: 8];
          if (beat.sop && model[p].granted.size() > 0) begin
            check_output(p, model[p].granted[0].oport);
          end
          if (beat.eop) begin
            tx_busy[p] = 1'b0;
          end
          model[p].on_tx(cycle, beat);
          window[p].on_beat(cycle);
          tx_beats_total[p]++;
        end
      end
      for (int k = 0; k < LANES; k++) begin
        if (sched_req_valid[k]) begin
          port = 2 * k + int'(sched_req_port[k]);
          if (!parity_known) begin
            parity_offset = int'((cycle + sched_req_port[k]) % 2);
            parity_known = 1'b1;
          end else if (int'((cycle + sched_req_port[k]) % 2) != parity_offset) begin
            fail($sformatf("lane %0d carries port %0d in the other parity", k, port));
          end
          model[port].on_request(cycle, int'(sched_req_vl[3*k +: 3]), int'(sched_req_oport[5*k +: 5]),
                                 int'(sched_req_sl[4*k +: 4]), int'(sched_req_beats[8*k +: 8]),
                                 int'(sched_req_tag[6*k +: 6]), 1'b1);
          if (scheduler_low_edges == 0) begin
            request.port = port;
            request.vl = int'(sched_req_vl[3*k +: 3]);
            request.tag = int'(sched_req_tag[6*k +: 6]);
            request.beats = int'(sched_req_beats[8*k +: 8]);
            request.oport = int'(sched_req_oport[5*k +: 5]);
            request.cycle = cycle;
            pending.push_back(request);
          end
        end
      end
    end

    if (live) begin
      for (int p = 0; p < PORTS; p++) begin
        if (mac_rx_valid[p]) begin
          beat.valid = 1'b1;
          beat.data = mac_rx_data[256*p +: 256];
          beat.sop = mac_rx_sop[p];
          beat.eop = mac_rx_eop[p];
          beat.err = mac_rx_err[p];
          beat.empty = mac_rx_empty[4*p +: 4];
          beat.par = mac_rx_par[8*p +: 8];
          model[p].on_rx(cycle, beat);
        end
      end
      for (int k = 0; k < LANES; k++) begin
        if (sched_gnt_valid[k]) begin
          port = 2 * k + int'(sched_gnt_port[k]);
          void'(model[port].on_grant(cycle, int'(sched_gnt_vl[3*k +: 3]), int'(sched_gnt_tag[6*k +: 6])));
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      model[p].tick(cycle);
    end

    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail("watchdog expired");
      finish_run();
    end

    // next inputs
    next_live = rst_n && core_high_edges + 1 >= 4;
    for (int p = 0; p < PORTS; p++) begin
      if (raw_mac[p].size() > 0) begin
        beat = raw_mac[p][0];
        raw_mac[p].delete(0);
      end else if (next_live) begin
        beat = source[p].step();
      end else begin
        beat = idle_beat();
      end
      mac_rx_valid[p] <= beat.valid;
      mac_rx_data[256*p +: 256] <= beat.data;
      mac_rx_sop[p] <= beat.sop;
      mac_rx_eop[p] <= beat.eop;
      mac_rx_err[p] <= beat.err;
      mac_rx_empty[4*p +: 4] <= beat.empty;
      mac_rx_par[8*p +: 8] <= beat.par;
    end

    foreach (gnt_valid[k]) begin
      gnt_valid[k] = 1'b0;
      gnt_port[k] = 2 * k;
      gnt_vl[k] = 0;
      gnt_tag[k] = 0;
    end
    if (next_live && scheduler_low_edges == 0) begin
      scheduler_step(cycle + 1, gnt_valid, gnt_port, gnt_vl, gnt_tag);
    end
    for (int k = 0; k < LANES; k++) begin
      if (raw_grant[k].size() > 0) begin
        gnt_valid[k] = raw_grant[k][0];
        gnt_port[k] = raw_grant_port[k][0];
        raw_grant[k].delete(0);
        raw_grant_port[k].delete(0);
      end
      sched_gnt_valid[k] <= gnt_valid[k];
      sched_gnt_port[k] <= 1'(gnt_port[k] % 2);
      sched_gnt_vl[3*k +: 3] <= 3'(gnt_vl[k]);
      sched_gnt_tag[6*k +: 6] <= 6'(gnt_tag[k]);
    end
  end

  // Packets to one output never overlap at the pins.
  function automatic void check_output(int port, int oport);
    for (int p = 0; p < PORTS; p++) begin
      if (p != port && tx_busy[p] && tx_oport[p] == oport) begin
        fail($sformatf("port %0d starts a packet to output %0d while port %0d still sends to it", port, oport, p));
      end
    end
    tx_oport[port] = oport;
    tx_busy[port] = 1'b1;
  endfunction

  // RING MASTER
  ring_frame_t ring_send[$];
  ring_frame_t ring_flight[$];
  longint      ring_flight_cycle[$];
  longint      ring_cycle;
  longint      ring_issued;
  longint      ring_returned;
  bit [15:0]   ring_result [longint];
  bit          ring_served [longint];
  bit          ring_lost [longint];
  int          ring_low_edges;
  int          ring_high_edges;
  int          ring_word;
  ring_frame_t ring_current;
  bit [15:0]   ring_word0;
  bit          ring_have_word0;
  int          ring_latency;
  bit [15:0]   ring_regs [9][256];

  always @(posedge ring_clk) begin
    ring_frame_t frame;
    longint      sent_cycle;
    bit          ring_live;
    bit          next_live;

    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end
    ring_live = ring_rst_n && ring_high_edges >= 4;

    if (ring_low_edges == 1) begin
      while (ring_flight.size() > 0) begin
        ring_flight.delete(0);
        ring_flight_cycle.delete(0);
        ring_lost[ring_returned] = 1'b1;
        ring_result[ring_returned] = '0;
        ring_served[ring_returned] = 1'b0;
        ring_returned++;
      end
      ring_word = 0;
      ring_have_word0 = 1'b0;
      foreach (ring_regs[n, i]) begin
        ring_regs[n][i] = '0;
      end
    end

    if (ring_live && ring_out_valid) begin
      if (ring_flight.size() == 0) begin
        fail($sformatf("ring word %04h returned with no frame on the ring", ring_out_data));
      end else if (!ring_have_word0) begin
        if (ring_out_last) begin
          fail("ring word 0 returned with last set");
        end
        ring_word0 = ring_out_data;
        ring_have_word0 = 1'b1;
        ring_latency = int'(ring_cycle - ring_flight_cycle[0]);
      end else begin
        frame = ring_flight[0];
        ring_flight.delete(0);
        ring_flight_cycle.delete(0);
        ring_have_word0 = 1'b0;
        if (!ring_out_last) begin
          fail("ring word 1 returned without last");
        end
        if (ring_word0[15] != frame.write || ring_word0[7:0] != 8'(frame.addr)) begin
          fail($sformatf("ring frame returned as %04h, sent write %0d address %02h", ring_word0, frame.write, frame.addr));
        end
        if (ring_word0[14] != (frame.node <= HEAD_NODE)) begin
          fail($sformatf("ring frame to node %0d address %02h returned with done %0d",
                         frame.node, frame.addr, ring_word0[14]));
        end
        if ((frame.write || frame.node > HEAD_NODE) && ring_out_data != frame.data) begin
          fail($sformatf("ring frame data changed from %04h to %04h", frame.data, ring_out_data));
        end
        ring_result[ring_returned] = ring_out_data;
        ring_served[ring_returned] = ring_word0[14];
        ring_lost[ring_returned] = 1'b0;
        ring_returned++;
      end
    end

    next_live = ring_rst_n && ring_high_edges + 1 >= 3;
    if (ring_word == 1) begin
      ring_in_valid <= 1'b1;
      ring_in_last <= 1'b1;
      ring_in_data <= ring_current.data;
      ring_word = 0;
    end else if (ring_send.size() > 0 && (next_live || ring_send[0].node < 0)) begin
      ring_current = ring_send[0];
      ring_send.delete(0);
      ring_in_valid <= 1'b1;
      ring_in_last <= 1'b0;
      ring_in_data <= {ring_current.write, 1'b0, 4'(ring_current.node < 0 ? HEAD_NODE : ring_current.node),
                       2'b00, 8'(ring_current.addr)};
      if (ring_current.node >= 0) begin
        ring_word = 1;
        ring_flight.push_back(ring_current);
        ring_flight_cycle.push_back(ring_cycle + 1);
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_last <= 1'b0;
    end
  end

  // Setting writes that can wait for the ring's idle time. Each table
  // write sends two of them while its status read is on its way round, and
  // load_tables sends the rest before it returns.
  ring_frame_t ring_spare[$];

  task automatic ring_post(bit write, int node, int addr, bit [15:0] data);
    ring_frame_t frame;
    frame.write = write;
    frame.node = node;
    frame.addr = addr;
    frame.data = data;
    ring_issued++;
    ring_send.push_back(frame);
    if (write && node <= HEAD_NODE) begin
      ring_regs[node][addr & 255] = data;
    end
  endtask

  task automatic ring_wait_all();
    int waited;
    waited = 0;
    while (ring_returned < ring_issued && waited < 4000) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_returned < ring_issued) begin
      fail($sformatf("%0d ring frames never returned", ring_issued - ring_returned));
    end
  endtask

  task automatic ring_access(bit write, int node, int addr, bit [15:0] data,
                             output bit [15:0] result, output bit served, output bit lost);
    longint sequence_number;
    sequence_number = ring_issued;
    ring_post(write, node, addr, data);
    while (ring_returned <= sequence_number) begin
      @(posedge ring_clk);
    end
    result = ring_result[sequence_number];
    served = ring_served[sequence_number];
    lost = ring_lost[sequence_number];
  endtask

  task automatic reg_read(int node, int addr, output int data);
    bit [15:0] result;
    bit        served;
    bit        lost;
    ring_access(1'b0, node, addr, 16'd0, result, served, lost);
    if (lost) begin
      fail($sformatf("ring read of node %0d address %02h lost", node, addr));
    end
    data = int'(result);
  endtask

  // Expected values are read with the frames back to back and compared in
  // check_expected, once every frame has returned.
  typedef struct {
    longint frame;
    int     node;
    int     addr;
    int     value;
  } expected_read_t;

  expected_read_t expected_reads[$];

  task automatic reg_expect(int node, int addr, int expected);
    expected_read_t read;
    read.frame = ring_issued;
    read.node = node;
    read.addr = addr;
    read.value = expected;
    expected_reads.push_back(read);
    ring_post(1'b0, node, addr, 16'd0);
  endtask

  task automatic check_expected();
    int value;
    ring_wait_all();
    foreach (expected_reads[i]) begin
      if (ring_lost[expected_reads[i].frame]) begin
        fail($sformatf("ring read of node %0d address %02h lost", expected_reads[i].node, expected_reads[i].addr));
      end
      value = int'(ring_result[expected_reads[i].frame]);
      if (value != expected_reads[i].value) begin
        fail($sformatf("node %0d register %02h reads %04h, expected %04h",
                       expected_reads[i].node, expected_reads[i].addr, value, expected_reads[i].value));
      end
    end
    expected_reads.delete();
  endtask

  // Polls one bit of a status register on every node in the mask.
  task automatic wait_clear(int node, int addr, int mask);
    int value;
    for (int poll = 0; poll < 300; poll++) begin
      reg_read(node, addr, value);
      if ((value & mask) == 0) begin
        return;
      end
    end
    fail($sformatf("node %0d register %02h bits %02h stay set", node, addr, mask));
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // SOFTWARE
  int ctrl_enable;

  // MTU codes outside 1 to 5 act as the nearest end of the range.
  function automatic int effective_mtu(int code);
    return (code < 1) ? 1 : (code > 5) ? 5 : code;
  endfunction

  // The same settings and an enable applied on every partition.
  task automatic apply_all(bit enable, int start_offset, int mtu, int vl_max[DATA_VLS]);
    int status [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      source[p].paused = 1'b1;
      model[p].settling = (enable != model[p].enabled);
      if (enable) begin
        model[p].ever_enabled = 1'b1;
      end
      if (!model[p].enabled) begin
        model[p].start_offset = start_offset;
        model[p].mtu = effective_mtu(mtu);
        foreach (vl_max[v]) begin
          model[p].vl_max[v] = vl_max[v];
        end
      end
      // registers that already hold the value are not written again
      if (ring_regs[p][REG_START_OFFSET] != 16'(start_offset)) begin
        ring_post(1'b1, p, REG_START_OFFSET, 16'(start_offset));
      end
      if (ring_regs[p][REG_MTU] != 16'(mtu)) begin
        ring_post(1'b1, p, REG_MTU, 16'(mtu));
      end
      for (int v = 0; v < DATA_VLS; v++) begin
        if (ring_regs[p][REG_VL_MAX + v] != 16'(vl_max[v])) begin
          ring_post(1'b1, p, REG_VL_MAX + v, 16'(vl_max[v]));
        end
      end
      ring_post(1'b1, p, REG_CTRL, {14'd0, 1'b1, enable});
    end
    ctrl_enable = enable;
    wait_clear_all(REG_STATUS, 2, status);
    for (int p = 0; p < PORTS; p++) begin
      model[p].enabled = enable;
      if (status[p][3] != enable || status[p][4]) begin
        fail($sformatf("port %0d STATUS %02h after apply of enable %0d", p, status[p], enable));
      end
    end
    core_cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      model[p].settling = 1'b0;
      source[p].paused = 1'b0;
    end
  endtask

  task automatic check_counters(string where);
    int     values [PORTS][COUNTERS];
    int     status [PORTS];
    longint first;
    for (int p = 0; p < PORTS; p++) begin
      ring_post(1'b1, p, REG_CTRL, 16'(4 | ctrl_enable));
    end
    wait_clear_all(REG_STATUS, 4, status);

    // every counter of every partition in one train of frames
    first = ring_issued;
    for (int i = 0; i < COUNTERS; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        ring_post(1'b0, p, REG_COUNTERS + i, 16'd0);
      end
    end
    ring_wait_all();
    for (int i = 0; i < COUNTERS; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (ring_lost[first + PORTS * i + p]) begin
          fail($sformatf("ring read of node %0d address %02h lost", p, REG_COUNTERS + i));
        end
        values[p][i] = int'(ring_result[first + PORTS * i + p]);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      model[p].check_counters(values[p], $sformatf("%s port %0d", where, p));
    end
  endtask

  // One register of every partition, read with the frames back to back.
  task automatic read_all(int addr, output int values[PORTS]);
    longint first;
    first = ring_issued;
    for (int p = 0; p < PORTS; p++) begin
      ring_post(1'b0, p, addr, 16'd0);
    end
    ring_wait_all();
    for (int p = 0; p < PORTS; p++) begin
      if (ring_lost[first + p]) begin
        fail($sformatf("ring read of node %0d address %02h lost", p, addr));
      end
      values[p] = int'(ring_result[first + p]);
    end
  endtask

  task automatic wait_clear_all(int addr, int mask, output int values[PORTS]);
    bit busy;
    for (int poll = 0; poll < 300; poll++) begin
      read_all(addr, values);
      busy = 1'b0;
      foreach (values[p]) begin
        busy |= (values[p] & mask) != 0;
      end
      if (!busy) begin
        return;
      end
    end
    fail($sformatf("register %02h bits %02h stay set on some partition", addr, mask));
  endtask

  // TABLE WRITES THROUGH THE HEAD
  bit [15:0] staged [8];
  bit        staged_known;

  task automatic head_write(int addr, bit [15:0] value);
    if (!staged_known || staged[addr] != value) begin
      ring_post(1'b1, HEAD_NODE, addr, value);
      staged[addr] = value;
    end
  endtask

  // The head copies the staging registers at TW_GO, so a beat is staged
  // while the one before is still on its way to the partitions, and only
  // TW_GO waits for TW_STATUS to clear. The status read follows the first
  // two staging frames, which gives the last beat time to finish, and its
  // trip round the ring overlaps the frames after it. Nothing is looked up
  // while the tables load, so the model takes each beat at its TW_GO.
  task automatic table_write(tw_beat_t beat);
    int          addr [6];
    bit [15:0]   value [6];
    longint      first;
    longint      status_read;
    ring_frame_t spare;
    addr[0] = HEAD_TW_CMD;
    value[0] = 16'((beat.part << 4) | beat.target);
    addr[1] = HEAD_TW_ADDR;
    value[1] = 16'(beat.addr);
    for (int i = 0; i < 4; i++) begin
      addr[2 + i] = HEAD_TW_DATA + i;
      value[2 + i] = beat.data[16*i +: 16];
    end

    first = ring_issued;
    status_read = -1;
    foreach (addr[i]) begin
      if (status_read < 0 && ring_issued - first >= 2) begin
        status_read = ring_issued;
        ring_post(1'b0, HEAD_NODE, HEAD_TW_STATUS, 16'd0);
      end
      head_write(addr[i], value[i]);
    end
    if (status_read < 0) begin
      status_read = ring_issued;
      ring_post(1'b0, HEAD_NODE, HEAD_TW_STATUS, 16'd0);
    end
    staged_known = 1'b1;
    for (int i = 0; i < 2 && ring_spare.size() > 0; i++) begin
      spare = ring_spare.pop_front();
      ring_post(spare.write, spare.node, spare.addr, spare.data);
    end

    while (ring_returned <= status_read) begin
      @(posedge ring_clk);
    end
    if (ring_lost[status_read] || ring_result[status_read][0]) begin
      wait_clear(HEAD_NODE, HEAD_TW_STATUS, 1);
    end
    ring_post(1'b1, HEAD_NODE, HEAD_TW_GO, 16'd1);
    tables.write(beat);
  endtask

  route_t routes[$];
  int     table_offset = 61;

  // The settings of every partition, sent with the tables loaded next.
  task automatic settings_with_tables(int start_offset, int mtu, int vl_max[DATA_VLS]);
    ring_frame_t frame;
    frame.write = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      frame.node = p;
      frame.addr = REG_START_OFFSET;
      frame.data = 16'(start_offset);
      ring_spare.push_back(frame);
      frame.addr = REG_MTU;
      frame.data = 16'(mtu);
      ring_spare.push_back(frame);
      for (int v = 0; v < DATA_VLS; v++) begin
        frame.addr = REG_VL_MAX + v;
        frame.data = 16'(vl_max[v]);
        ring_spare.push_back(frame);
      end
    end
  endtask

  // Routes by the top nibble, each leaf in a root word, with output port
  // nibble mod 8 plus 8 or 16, so every input port has outputs of its own.
  // A deeper /32 route makes one class walk its banks in turn.
  task automatic load_tables(bit deep, bit valid_deep = 1'b1);
    ipp_trie_compiler compiler;
    tw_beat_t         beats[$];
    route_t           route;
    ring_frame_t      spare;
    compiler = new();
    routes.delete();
    for (int nibble = 0; nibble < 16; nibble++) begin
      route.value = 64'(nibble) << 60;
      route.length = 4;
      route.hop = nibble;
      compiler.add(route.value, route.length, route.hop);
      routes.push_back(route);
    end
    // The deeper /32 routes end on next hop 16, and on 17, which is invalid.
    // Without valid_deep the route to 16 stays out of the trie, which saves
    // 28 beats. Its value is drawn all the same, so the random stimulus
    // that follows is unchanged.
    if (deep) begin
      for (int hop = 16; hop < 18; hop++) begin
        route.value = rng.next();
        route.length = 32;
        route.hop = hop;
        if (valid_deep || hop == 17) begin
          compiler.add(route.value, route.length, route.hop);
        end
        routes.push_back(route);
      end
    end
    if (!compiler.compile(table_offset)) begin
      fail("cluster table does not fit");
    end
    compiler.emit(beats);
    for (int index = 0; index < 17; index++) begin
      beats.push_back(next_hop_beat(index, next_hop_entry(1'b1, (index % 8) + ((index < 8) ? 8 : 16),
                                                          rng.range(0, 15), rng.range(1, 65535))));
    end
    if (deep) begin
      beats.push_back(next_hop_beat(17, next_hop_entry(1'b0, 0, 0, 0)));
    end
    for (int oport = 8; oport < 24; oport++) begin
      beats.push_back(slid_beat(oport, 16'(rng.range(1, 65535))));
    end
    foreach (beats[i]) begin
      table_write(beats[i]);
    end
    while (ring_spare.size() > 0) begin
      spare = ring_spare.pop_front();
      ring_post(spare.write, spare.node, spare.addr, spare.data);
    end
    wait_clear(HEAD_NODE, HEAD_TW_STATUS, 1);
    $display("TABLE %0d beats through the head in %0d cycles", beats.size(), cycle);
  endtask

  // With START_OFFSET at 0, a key that starts in this class and misses,
  // because its top nibble has its route in the trie of another class.
  function automatic bit [63:0] missing_key(int start_class);
    bit [63:0] key;
    key = rng.next();
    key[63:60] = 4'(((start_class + 1) % 8) << 1);
    key[2:0] = 3'(start_class);
    return key;
  endfunction

  // A key whose route leads from this port to outputs of its own.
  function automatic bit [63:0] port_key(int port);
    int nibble;
    nibble = port + (rng.chance(50) ? 8 : 0);
    return key_under(rng, 64'(nibble) << 60, 4);
  endfunction

  function automatic ipp_packet packet_of(int vl, int length, bit [63:0] key);
    ipp_packet packet;
    packet = build_packet(rng, packet_id, vl, rng.range(0, 15), 3, rng.range(1, 65535),
                          rng.range(1, 65535), rng.range(2, 255), key, (length - 2) / 4, length);
    packet_id++;
    return packet;
  endfunction

  function automatic int busy_ports();
    int busy;
    busy = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (source[p].backlog() > 0 || !model[p].quiet()) begin
        busy++;
      end
    end
    return busy;
  endfunction

  task automatic drain(int limit, string where);
    int waited;
    waited = 0;
    while ((busy_ports() > 0 || pending.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      for (int p = 0; p < PORTS; p++) begin
        if (source[p].backlog() > 0 || !model[p].quiet()) begin
          fail($sformatf("%s: port %0d not drained, %0d packets in the port, %0d to send",
                         where, p, model[p].pending_packets(), source[p].backlog()));
        end
      end
    end
    core_cycles(40);
  endtask

  // At rest every block is free, so each VL is owed its whole maximum, both
  // by the limits at the pins and at the sender.
  task automatic check_credits_returned(string where, int vl_max[DATA_VLS]);
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < DATA_VLS; v++) begin
        if (source[p].available(v) != vl_max[v] || model[p].unused(v) != vl_max[v]) begin
          fail($sformatf("%s port %0d VL %0d: %0d credits at the sender and %0d unused at rest, maximum %0d",
                         where, p, v, source[p].available(v), model[p].unused(v), vl_max[v]));
        end
      end
    end
  endtask

  // A kept packet of two beats whose open packet is cut by the sop of a
  // one-beat packet on VL15.
  task automatic cut_at_two(int port, int vl);
    ipp_packet packet;
    packet = packet_of(vl, 66, port_key(port));
    packet.length = 64;
    packet.no_eop = 1'b1;
    source[port].queue.push_back(packet);
    source[port].queue.push_back(packet_of(15, 30, port_key(port)));
  endtask

  task automatic setup(int vl_each);
    int vl_max [DATA_VLS];
    spread_maxima(vl_each, vl_max);
    settings_with_tables(table_offset, 5, vl_max);
    load_tables(1'b0);
    apply_all(1'b1, table_offset, 5, vl_max);
  endtask

  // RUNS
  // 1. WORKLOAD
  task automatic run_workload();
    int     packets [2] = '{400, 120};
    longint first_idle [PORTS];
    real    gbps;
    real    worst;
    int     slowest;
    int     length;
    setup(16);
    scheduler_delay = 1;
    for (int phase = 0; phase < 2; phase++) begin
      for (int i = 0; i < packets[phase]; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (phase == 0) begin
            length = rng.chance(50) ? 66 : 98;
          end else begin
            length = 4 * rng.range(16, 200) + 2;
          end
          source[p].queue.push_back(packet_of(rng.range(0, 7), length, port_key(p)));
        end
      end
      source[0].reorder = 1'b1;

      // Grants wait at first until the queue before each output is as deep
      // as the longest lookup. Otherwise every lookup slower than all before
      // it idles the output for good, since the input never pauses.
      scheduler_hold = 1'b1;
      core_cycles(model[0].lookup_cap + 8);
      scheduler_hold = 1'b0;
      while (model[0].delivered < 40 + packets[0] * phase) begin
        @(negedge clk);
      end
      for (int p = 0; p < PORTS; p++) begin
        window[p].open();
        first_idle[p] = source[p].idle_cycles;
        source[p].reorder = 1'b1;
      end
      while (source[0].backlog() > 40) begin
        @(negedge clk);
      end
      worst = 1.0e9;
      slowest = 0;
      for (int p = 0; p < PORTS; p++) begin
        window[p].close();
        gbps = window[p].gbps(period_ns);
        if (gbps < worst) begin
          worst = gbps;
          slowest = p;
        end
        if (source[p].idle_cycles != first_idle[p]) begin
          fail($sformatf("port %0d input idle %0d cycles for lack of credit", p, source[p].idle_cycles - first_idle[p]));
        end
        $display("RATE port %0d: %0d beats in %0d cycles, output idle at%s", p, window[p].beats, window[p].cycles(),
                 window[p].idle_text());
      end
      $display("RATE %s: slowest port %0d, %0d beats in %0d cycles from beat to beat, %0.1f Gb/s",
               phase == 0 ? "66/98-byte mix" : "mixed sizes", slowest, window[slowest].beats,
               window[slowest].cycles(), worst);
      if (phase == 0) begin
        $display("FIGURE min_port_gbps %0.1f", worst);
      end
      drain(20000, "workload");
    end
    check_counters("workload");
  endtask

  // 2. BUS LATENCY
  // The same packet enters every port in the same parity, with grants
  // held until every request is in, so all even ports and all odd ports
  // must match cycle for cycle.
  task automatic run_bus_latency();
    ipp_packet packet;
    longint    sent_cycle;
    longint    request_cycle [PORTS];
    longint    sop_cycle [PORTS];
    longint    grant_cycle [PORTS];
    setup(16);
    scheduler_delay = 1;
    for (int round = 0; round < 4; round++) begin
      scheduler_hold = 1'b1;
      packet = packet_of(round % DATA_VLS, 66, port_key(0));
      @(negedge clk);
      for (int p = 0; p < PORTS; p++) begin
        raw_mac[p].push_back(packet.beat(0));
        raw_mac[p].push_back(packet.beat(1));
        raw_mac[p].push_back(packet.beat(2));
        source[p].charge(packet.vl, 2);
      end
      sent_cycle = cycle + 2;
      core_cycles(80);
      for (int p = 0; p < PORTS; p++) begin
        if (model[p].outstanding.size() != 1) begin
          fail($sformatf("port %0d holds %0d requests, expected 1", p, model[p].outstanding.size()));
          continue;
        end
        request_cycle[p] = model[p].outstanding[0].req_cycle;
      end
      for (int p = 2; p < PORTS; p++) begin
        if (request_cycle[p] - sent_cycle != request_cycle[p % 2] - sent_cycle) begin
          fail($sformatf("port %0d requests %0d cycles after its first beat, port %0d after %0d",
                         p, request_cycle[p] - sent_cycle, p % 2, request_cycle[p % 2] - sent_cycle));
        end
      end
      $display("LATENCY round %0d: first beat to request %0d cycles (even ports) and %0d (odd ports)",
               round, request_cycle[0] - sent_cycle, request_cycle[1] - sent_cycle);
      scheduler_hold = 1'b0;
      drain(2000, "bus latency");
    end
    $display("LATENCY grant to first beat %0d cycles at the cluster pins on every port and lane",
             GRANT_TO_SOP + 2 * BUS_CYCLES);
    run_ring_patterns();
    check_counters("bus latency");
  endtask

  // The start classes of the lookup ring's longest waits, from searches of
  // its cycle model, in 3-beat packets back to back: a witness of the worst
  // wait, a sequence in which one lookup finds its slot only in the cycle
  // that the slot frees (packets 14, 16 and 55 have four beats), and a
  // repeating pattern that keeps lookups waiting in the window. Each port
  // turns the classes by its own number, which leaves the ring's timing as
  // it is and keeps the ports on different outputs. Every request must come
  // within the lookup cap.
  function automatic bit [63:0] class_key(int start_class);
    return key_under(rng, routes[2 * start_class + rng.range(0, 1)].value, 4);
  endfunction

  task automatic run_ring_patterns();
    int witness [30] = '{6, 1, 4, 7, 2, 3, 7, 7, 3, 4, 4, 1, 2, 4, 3, 0, 2, 3, 2, 0, 0, 2, 6, 3, 1, 1, 3, 7, 7, 0};
    int freeing [57] = '{3, 6, 0, 3, 7, 0, 3, 3, 5, 0, 3, 6, 7, 0, 3, 5, 7, 2, 4, 5, 7, 0, 3, 4, 6, 0, 3, 3, 6,
                         0, 1, 3, 5, 7, 0, 3, 4, 6, 0, 5, 4, 4, 6, 2, 2, 4, 5, 7, 1, 3, 2, 2, 2, 7, 7, 1, 2};
    int pattern [11] = '{0, 3, 6, 0, 4, 7, 2, 6, 1, 5, 0};
    int worst;
    int length;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 30; i++) begin
        source[p].queue.push_back(packet_of(i % DATA_VLS, 66, class_key((witness[i] + p) % 8)));
      end
    end
    drain(3000, "ring witness");
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 57; i++) begin
        length = (i == 14 || i == 16 || i == 55) ? 98 : 66;
        source[p].queue.push_back(packet_of(i % DATA_VLS, length, class_key((freeing[i] + p) % 8)));
      end
    end
    drain(3000, "ring freeing slot");
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 110; i++) begin
        source[p].queue.push_back(packet_of(i % DATA_VLS, 66, class_key((pattern[i % 11] + p) % 8)));
      end
    end
    drain(3000, "ring pattern");
    worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (model[p].max_lookup > worst) begin
        worst = model[p].max_lookup;
      end
    end
    $display("LATENCY ring patterns: longest first beat to request %0d cycles at the cluster pins, cap %0d",
             worst, model[0].lookup_cap);
  endtask

  // 3. LANES
  task automatic run_lanes();
    int vl_max [DATA_VLS];
    scheduler_late_reset = 1'b1;
    setup(16);
    scheduler_delay = 3;
    spread_maxima(16, vl_max);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 150; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          source[p].queue.push_back(packet_of(rng.range(0, 7), 66 + 32 * rng.range(0, 3), port_key(p)));
        end
      end
      core_cycles(500 + 7 * round);
      @(negedge clk);
      rst_n = 1'b0;
      core_cycles(6);
      @(negedge clk);
      rst_n = 1'b1;
      core_cycles(20);
      for (int p = 0; p < PORTS; p++) begin
        source[p].queue.delete();
      end
      for (int p = 0; p < PORTS; p++) begin
        model[p].enabled = 1'b0;
      end
      apply_all(1'b1, table_offset, 5, vl_max);
      for (int i = 0; i < 50; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          source[p].queue.push_back(packet_of(rng.range(0, 7), 66 + 32 * rng.range(0, 3), port_key(p)));
        end
      end
      drain(20000, "lanes");
    end
    check_counters("lanes");
  endtask

  // 4. RING AND TABLES
  task automatic run_ring_tables();
    int vl_max [DATA_VLS];
    int value;
    spread_maxima(16, vl_max);
    settings_with_tables(table_offset, 5, vl_max);
    load_tables(1'b1);
    for (int node = 0; node <= HEAD_NODE + 2; node++) begin
      for (int addr = 0; addr < 8; addr++) begin
        value = rng.range(0, 63);
        if (node < PORTS && (addr == REG_START_OFFSET || addr == REG_MTU)) begin
          ring_post(1'b1, node, addr, 16'(addr == REG_MTU ? value & 7 : value));
        end
      end
    end
    ring_wait_all();
    for (int node = 0; node < PORTS; node++) begin
      reg_expect(node, REG_START_OFFSET, ring_regs[node][REG_START_OFFSET]);
      reg_expect(node, REG_MTU, ring_regs[node][REG_MTU]);
      reg_expect(node, 'h1F, 0);
    end
    check_expected();

    // staging registers read back as written, without a send, once with a
    // random value and once with its complement
    value = rng.range(0, 65535);
    for (int round = 0; round < 2; round++) begin
      head_write(HEAD_TW_CMD, 16'(value) & 16'h0033);
      head_write(HEAD_TW_ADDR, 16'(value) & 16'h01FF);
      for (int i = 0; i < 4; i++) begin
        head_write(HEAD_TW_DATA + i, 16'(value));
      end
      ring_wait_all();
      for (int i = 0; i < 4; i++) begin
        reg_expect(HEAD_NODE, HEAD_TW_DATA + i, staged[HEAD_TW_DATA + i]);
      end
      reg_expect(HEAD_NODE, HEAD_TW_ADDR, staged[HEAD_TW_ADDR]);
      reg_expect(HEAD_NODE, HEAD_TW_CMD, staged[HEAD_TW_CMD]);
      value = ~value & 'hFFFF;
    end
    reg_expect(HEAD_NODE, 'h20, 0);
    check_expected();
    $display("RING frame returns %0d ring cycles after it enters", ring_latency);
    apply_all(1'b1, table_offset, 5, vl_max);
    scheduler_delay = 1;
    for (int i = 0; i < 60; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        source[p].queue.push_back(packet_of(rng.range(0, 7), 66 + 32 * rng.range(0, 4),
                                            rng.chance(20) ? key_under(rng, routes[16].value, 32) : port_key(p)));
      end
    end
    drain(20000, "ring and tables");

    // Every port looks up a key under each top nibble, so that its lookups
    // end on a leaf at every bank of the ring.
    for (int nibble = 0; nibble < 16; nibble++) begin
      for (int p = 0; p < PORTS; p++) begin
        source[p].queue.push_back(packet_of(rng.range(0, 7), 66, key_under(rng, routes[(nibble + p) % 16].value, 4)));
      end
    end
    drain(20000, "ring and tables, every nibble");
    check_credits_returned("ring and tables", vl_max);

    // An apply while enabled that changes nothing is taken as it is.
    apply_all(1'b1, table_offset, 5, vl_max);
    check_counters("ring and tables");
  endtask

  // 5. RESETS
  task automatic run_resets();
    int        vl_max [DATA_VLS];
    ipp_packet taken;
    ipp_packet ignored;
    ring_frame_t frame;
    bit [15:0] result;
    bit        served;
    bit        lost;
    int        status [PORTS];
    setup(16);
    scheduler_delay = 1;
    spread_maxima(16, vl_max);

    // core reset, then a beat and a grant on the first edge after the
    // stations leave it, and a sop and a grant on the edge before
    for (int i = 0; i < 100; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        source[p].queue.push_back(packet_of(rng.range(0, 7), 66 + 32 * rng.range(0, 3), port_key(p)));
      end
    end
    core_cycles(400);
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(5);
    ignored = packet_of(0, 66, port_key(0));
    taken = packet_of(1, 66, port_key(0));
    for (int p = 0; p < PORTS; p++) begin
      source[p].queue.delete();
      raw_mac[p].push_back(ignored.beat(0));
      raw_mac[p].push_back(ignored.beat(1));
      raw_mac[p].push_back(ignored.beat(0));
      raw_mac[p].push_back(taken.beat(0));
      raw_mac[p].push_back(taken.beat(1));
      raw_mac[p].push_back(taken.beat(2));
    end
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < 4; i++) begin
        raw_grant[k].push_back(i != 1);
        raw_grant_port[k].push_back(2 * k + (k % 2));
      end
    end
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(p, REG_START_OFFSET, table_offset);
    end
    read_all(REG_STATUS, status);
    check_expected();
    for (int p = 0; p < PORTS; p++) begin
      if (status[p][3]) begin
        fail($sformatf("port %0d still enabled after a core reset", p));
      end
    end
    check_counters("after core reset");
    for (int p = 0; p < PORTS; p++) begin
      model[p].enabled = 1'b0;
    end
    apply_all(1'b1, table_offset, 5, vl_max);

    // ring reset, with a lost word at the first edge and a frame at the third
    for (int i = 0; i < 100; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        source[p].queue.push_back(packet_of(rng.range(0, 7), 66 + 32 * rng.range(0, 3), port_key(p)));
      end
    end
    core_cycles(300);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    frame.write = 1'b0;
    frame.node = -1;
    frame.addr = HEAD_TW_STATUS;
    frame.data = '0;
    ring_send.push_back(frame);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    staged_known = 1'b0;
    ring_access(1'b0, HEAD_NODE, HEAD_TW_STATUS, 16'd0, result, served, lost);
    if (lost || !served) begin
      fail($sformatf("first frame after a ring reset: lost %0d served %0d", lost, served));
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(p, REG_START_OFFSET, 0);
    end
    read_all(REG_STATUS, status);
    check_expected();
    for (int p = 0; p < PORTS; p++) begin
      if (!status[p][3]) begin
        fail($sformatf("port %0d lost its core enable at a ring reset", p));
      end
    end
    drain(20000, "resets");
    for (int p = 0; p < PORTS; p++) begin
      ring_post(1'b1, p, REG_START_OFFSET, 16'(table_offset));
      ring_post(1'b1, p, REG_MTU, 16'd5);
      for (int v = 0; v < DATA_VLS; v++) begin
        ring_post(1'b1, p, REG_VL_MAX + v, 16'(vl_max[v]));
      end
    end
    ring_wait_all();
    ctrl_enable = 1;
    check_counters("resets");
  endtask

  // 6. ERRORS
  task automatic run_errors();
    int        vl_max [DATA_VLS];
    longint    earlier_cuts [PORTS];
    ipp_packet packet;
    spread_maxima(16, vl_max);
    settings_with_tables(table_offset, 5, vl_max);
    load_tables(1'b0);
    apply_all(1'b1, table_offset, 5, vl_max);
    scheduler_delay = 1;

    // The first use of every block after reset comes in packets with long
    // gaps, so that egress catches up with the beats still arriving.
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 13; i++) begin
        packet = packet_of(i % DATA_VLS, 4 * 150 + 2, port_key(p));
        packet.gap_percent = 85;
        source[p].queue.push_back(packet);
      end
    end
    drain(20000, "errors first use");

    // Tails with every count of empty units, twice each. The odd counts are
    // the lengths that PktLen gives, so the new VCRC and its parity land in
    // each of their units. The even counts miss PktLen's length in bytes, so
    // those packets are marked bad.
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 32; i++) begin
        source[p].queue.push_back(packet_of(rng.range(0, 7), 98 + 2 * (i % 16), port_key(p)));
      end
    end
    drain(20000, "errors empty units");

    // Every grant is held until each port has taken all its credits in
    // 3-beat packets, which fills its blocks and 60 of the 64 descriptors.
    scheduler_hold = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 64; i++) begin
        source[p].queue.push_back(packet_of(i % DATA_VLS, 66, port_key(p)));
      end
    end
    core_cycles(300);
    scheduler_eager = 1'b1;
    scheduler_hold = 1'b0;
    drain(20000, "errors full store");
    scheduler_eager = 1'b0;

    // The same fill with a packet cut after exactly two beats ahead of each
    // kept one. The cut packets take no descriptor, so the 64 kept packets
    // must still find one each.
    scheduler_hold = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      earlier_cuts[p] = model[p].cut_at_two;
      for (int i = 0; i < 64; i++) begin
        cut_at_two(p, i % DATA_VLS);
        source[p].queue.push_back(packet_of(i % DATA_VLS, 66, port_key(p)));
      end
    end
    core_cycles(700);
    scheduler_eager = 1'b1;
    scheduler_hold = 1'b0;
    drain(20000, "errors cuts after two beats");
    scheduler_eager = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (model[p].cut_at_two - earlier_cuts[p] != 64) begin
        fail($sformatf("errors port %0d: 64 packets cut after two beats, the model saw %0d",
                       p, model[p].cut_at_two - earlier_cuts[p]));
      end
    end

    // Three cuts granted back to back on every port, the last while the
    // rest of the first is still being freed, and nothing granted behind
    // them. Port 0 also gets a VL15 packet cut after 514 beats, which is
    // not a cut after two beats, so the packet that cuts it is kept.
    scheduler_hold = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < 3; v++) begin
        source[p].queue.push_back(build_packet(rng, packet_id, v, 1, 3, 1, 1, 9, port_key(p), (v == 1) ? 24 : 16,
                                               packet_bytes_for_beats(16)));
        packet_id++;
      end
    end
    packet = packet_of(15, 32 * 514, port_key(0));
    packet.no_eop = 1'b1;
    source[0].queue.push_back(packet);
    source[0].queue.push_back(packet_of(3, 66, port_key(0)));
    core_cycles(200);
    scheduler_hold = 1'b0;
    drain(20000, "errors cuts");
    check_credits_returned("errors", vl_max);
    check_counters("errors");
  endtask

  // 7. MTU LIMITS AND MISSES
  // Every disabled port gets a 12-beat VL15 packet, held after its third
  // beat, and must not read drained until the rest has come. VL15 takes no
  // credits, so the dropped packet leaves the limits as they are.
  task automatic check_drained_arrival();
    int status [PORTS];
    bit held [PORTS];
    int waited;
    for (int p = 0; p < PORTS; p++) begin
      source[p].queue.push_back(packet_of(15, 66 + 32 * 9, port_key(p)));
      held[p] = 1'b0;
    end
    waited = 0;
    while (held.sum() with (int'(item)) < PORTS && waited < 200) begin
      @(negedge clk);
      waited++;
      for (int p = 0; p < PORTS; p++) begin
        if (source[p].current != null && source[p].beat_index >= 3) begin
          source[p].paused = 1'b1;
          held[p] = 1'b1;
        end
      end
    end
    if (held.sum() with (int'(item)) < PORTS) begin
      fail("mtu drained: a packet on a disabled port did not reach its third beat");
    end
    read_all(REG_STATUS, status);
    for (int p = 0; p < PORTS; p++) begin
      if (status[p][0]) begin
        fail($sformatf("port %0d STATUS %02h reads drained while a packet is arriving", p, status[p]));
      end
      source[p].paused = 1'b0;
    end
    drain(2000, "mtu drained");
    read_all(REG_STATUS, status);
    for (int p = 0; p < PORTS; p++) begin
      if (!status[p][0]) begin
        fail($sformatf("port %0d STATUS %02h not drained after its dropped packet", p, status[p]));
      end
    end
  endtask

  task automatic run_mtu();
    int        pattern [11] = '{0, 3, 6, 0, 4, 7, 2, 6, 1, 5, 0};
    int        prefixes [2] = '{9, 26};
    int        missing_classes [2][3] = '{'{6, 3, 5}, '{3, 0, 2}};
    int        outside_codes [3] = '{0, 6, 7};
    int        vl_max [DATA_VLS];
    int        mtu;
    int        offset;
    int        longest;
    bit [63:0] key;
    ipp_packet packet;
    spread_maxima(16, vl_max);
    settings_with_tables(table_offset, 1, vl_max);
    // no key goes under the valid /32 route in this run
    load_tables(1'b1, 1'b0);
    scheduler_delay = 1;

    // At MTU codes 1 to 4 every port gets the longest PktLen kept and the
    // next one dropped, a long packet with gaps, packets longer and shorter
    // than their PktLen, and packets whose next hop is invalid between
    // routed ones. At code 3 START_OFFSET is 0, so most keys start in a
    // class whose trie misses. The ports leave reset disabled, so code 1
    // is the first setting applied, and its registers are written with the
    // tables.
    offset = table_offset;
    for (int code = 1; code <= 4; code++) begin
      if (code > 1) begin
        apply_all(1'b0, offset, mtu, vl_max);
      end
      offset = (code == 3) ? 0 : table_offset;
      apply_all(1'b1, offset, code, vl_max);
      mtu = code;
      longest = (mtu_bytes(code) + 128 - 2) / 4;
      for (int p = 0; p < PORTS; p++) begin
        for (int pkt_len = longest; pkt_len <= longest + 1; pkt_len++) begin
          source[p].queue.push_back(build_packet(rng, packet_id, rng.range(0, 7), 0, 3, 1, 1, 64, port_key(p),
                                                 pkt_len, 162));
          packet_id++;
        end
        packet = packet_of(rng.range(0, 7), 4 * ((longest < 150) ? longest : 150) + 2, port_key(p));
        packet.gap_percent = 70;
        source[p].queue.push_back(packet);
        source[p].queue.push_back(build_packet(rng, packet_id, rng.range(0, 7), 1, 3, 1, 1, 9, port_key(p),
                                               rng.range(16, 40),
                                               packet_bytes_for_beats(rng.range(7, 12)) + 2 * rng.range(0, 14)));
        packet_id++;
        source[p].queue.push_back(build_packet(rng, packet_id, rng.range(0, 7), 1, 3, 1, 1, 9, port_key(p), 40,
                                               packet_bytes_for_beats(4) + 2 * rng.range(0, 14)));
        packet_id++;
        for (int i = 0; i < 2; i++) begin
          source[p].queue.push_back(packet_of(rng.range(0, 7), 66 + 32 * rng.range(3, 8), port_key(p)));
          source[p].queue.push_back(packet_of(rng.range(0, 7), 98 + 64 * rng.range(0, 4),
                                              key_under(rng, routes[17].value, 32)));
        end
        source[p].queue.push_back(packet_of(rng.range(0, 7), 66 + 32 * rng.range(3, 8), port_key(p)));
      end
      drain(20000, "mtu");

      // Every port gets prefixes of a class pattern and then three lookups
      // in classes whose tries miss, the first of which waits while the
      // other two enter. Their three results leave the ring in consecutive
      // cycles, so the third joins the second in the list of unroutable
      // packets while the blocks of the first are freed.
      if (code == 3) begin
        for (int round = 0; round < 2; round++) begin
          for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < prefixes[round]; i++) begin
              source[p].queue.push_back(packet_of(0, 66, missing_key(pattern[i % 11])));
            end
            for (int i = 0; i < 3; i++) begin
              source[p].queue.push_back(packet_of(0, 66, missing_key(missing_classes[round][i])));
            end
          end
          drain(2000, "mtu unroutable");
        end

        // A lookup ends at the first entry without a route, even where
        // the nibble after it would find a leaf in the root that follows.
        for (int p = 0; p < PORTS; p++) begin
          for (int start_class = 0; start_class < 8; start_class++) begin
            key = missing_key(start_class);
            key[59:56] = key[63:60];
            source[p].queue.push_back(packet_of(rng.range(0, 7), 66, key));
          end
        end
        drain(2000, "mtu misses");
      end
    end

    // Codes 0, 6 and 7 keep the longest PktLen of 256 or 4096 bytes and
    // drop the next one. The ports are checked for drained while they are
    // disabled ahead of code 0.
    foreach (outside_codes[i]) begin
      apply_all(1'b0, offset, mtu, vl_max);
      if (i == 0) begin
        check_drained_arrival();
      end
      apply_all(1'b1, offset, outside_codes[i], vl_max);
      mtu = outside_codes[i];
      longest = (mtu_bytes(effective_mtu(mtu)) + 128 - 2) / 4;
      for (int p = 0; p < PORTS; p++) begin
        for (int pkt_len = longest; pkt_len <= longest + 1; pkt_len++) begin
          source[p].queue.push_back(build_packet(rng, packet_id, rng.range(0, 7), 0, 3, 1, 1, 64, port_key(p),
                                                 pkt_len, 162));
          packet_id++;
        end
      end
      drain(20000, "mtu outside range");
    end

    check_credits_returned("mtu", vl_max);
    check_counters("mtu");
  endtask

  // 8. PACKETS CUT SHORT ON THE LINK
  // On every port a packet cut short on the link, whose rest never
  // arrives, is followed by a packet of its VL's whole maximum. VL0 has
  // room for the 4 KB packet again only once the MAC has added the lost
  // blocks from the partner's FCTBS.
  // Ahead of them come packets longer than their PktLen, the first ones
  // that each port keeps, so that the buffer hands out blocks in order.
  // A 4-beat packet cut after 3 beats leaves its rest on an odd block, 64
  // of them cover every odd block, and 6-beat packets cut after 4 beats
  // then leave rests on blocks of both parities. The long packets reuse
  // every block, and the check at rest finds any block that the background
  // walk lost or freed twice.
  function automatic int whole_length(int blocks);
    return (blocks >= 66) ? 4162 : 64 * blocks - 2;
  endfunction

  task automatic run_linkcut();
    int        vl_max [DATA_VLS] = '{66, 16, 12, 8, 6, 5, 4, 3};
    int        vl;
    longint    earlier [PORTS];
    longint    kept [PORTS];
    ipp_packet packet;
    settings_with_tables(table_offset, 5, vl_max);
    load_tables(1'b0);
    apply_all(1'b1, table_offset, 5, vl_max);
    scheduler_delay = 1;
    for (int p = 0; p < PORTS; p++) begin
      earlier[p] = model[p].delivered;
      kept[p] = 0;
      for (int i = 0; i < 106; i++) begin
        vl = i % DATA_VLS;
        source[p].queue.push_back(build_packet(rng, packet_id, vl, 1, 3, 1, 1, 9, port_key(p), (i < 64) ? 16 : 24,
                                               packet_bytes_for_beats((i < 64) ? 4 : 6) + 2 * rng.range(0, 14)));
        packet_id++;
        kept[p]++;
      end
      for (int round = 0; round < 6; round++) begin
        vl = (round % 3 == 2) ? rng.range(1, 7) : 0;
        packet = packet_of(vl, whole_length(vl_max[vl]), port_key(p));
        packet.link_beats = rng.range(1, packet.beats() - 1);
        source[p].queue.push_back(packet);
        source[p].queue.push_back(packet_of(vl, whole_length(vl_max[vl]), port_key(p)));
        kept[p] += (packet.link_beats >= 3) ? 2 : 1;
      end
    end
    drain(40000, "linkcut");
    for (int p = 0; p < PORTS; p++) begin
      if (model[p].delivered - earlier[p] != kept[p]) begin
        fail($sformatf("linkcut port %0d: %0d packets delivered, %0d kept", p, model[p].delivered - earlier[p], kept[p]));
      end
    end
    check_credits_returned("linkcut", vl_max);
    $display("LINKCUT %0d blocks lost on the link on port 0", source[0].lost_blocks);
    check_counters("linkcut");
  endtask

  task automatic finish_run();
    int     total;
    longint delivered;
    longint excused;
    longint backlog;
    longint held_back;
    int     worst;
    worst = 0;
    total = bench_errors;
    delivered = 0;
    excused = 0;
    backlog = 0;
    held_back = 0;
    for (int p = 0; p < PORTS; p++) begin
      total += model[p].errors;
      delivered += model[p].delivered;
      excused += model[p].excused;
      backlog += model[p].excused_backlog;
      held_back += model[p].held_back;
      if (model[p].worst_excused > model[worst].worst_excused) begin
        worst = p;
      end
    end
    $display("EXCUSED %0d requests past the lookup cap (%0d behind a backlog), of %0d held back by the request limit",
             excused, backlog, held_back);
    if (excused > 0) begin
      $display("EXCUSED longest on port %0d, %s", worst, model[worst].worst_excused_text);
    end
    $display("RUN %s seed %0d: %0d cycles, %0d packets delivered, %0d grants, %0d errors",
             test_name, seed, cycle, delivered, grants, total);
    $finish;
  endtask

  // The verdict is printed last, after the simulator's own $finish line.
  final begin
    int total;
    total = bench_errors;
    for (int p = 0; p < PORTS; p++) begin
      total += model[p].errors;
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

  initial begin
    // Assertions are held off until both resets have been applied for
    // several edges. The partitions guard theirs with their synchronized
    // resets, which start in a random state in gate-level runs.
    $assertoff;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    mac_rx_valid = '0;
    sched_gnt_valid = '0;
    ring_in_valid = 1'b0;
    ring_in_last = 1'b0;
    ring_in_data = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = new(seed);
    tables = new();
    tables.clear();
    for (int p = 0; p < PORTS; p++) begin
      model[p] = new($sformatf("port %0d", p), tables);
      model[p].lookup_cap = LOOKUP_CAP + 2 * BUS_CYCLES;
      model[p].grant_to_sop = GRANT_TO_SOP + 2 * BUS_CYCLES;
      model[p].bus_cycles = BUS_CYCLES;
      window[p] = new();
      model[p].check_slot = 1'b0;
      model[p].credit_lag = 20;
      source[p] = new(rng);
      tx_oport[p] = -1;
    end
    watchdog_cycles = 200000;

    repeat (6) @(negedge ring_clk);
    @(negedge clk);

    // Back on while both resets are still applied, so the first cycle after release is judged.
    $asserton;
    started = 1'b1;
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    core_cycles(10);

    case (test_name)
      "workload":    run_workload();
      "latency":     run_bus_latency();
      "lanes":       run_lanes();
      "ring":        run_ring_tables();
      "resets":      run_resets();
      "errors":      run_errors();
      "mtu":         run_mtu();
      "linkcut":     run_linkcut();
      default:       fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule

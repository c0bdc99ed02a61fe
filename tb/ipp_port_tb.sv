module ipp_port_tb;
  import ipp_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NODE = 0;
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
  logic         rst_n;
  logic         ring_rst_n;
  logic [8:0]   scan_out;
  logic [255:0] mac_rx_data;
  logic         mac_rx_valid;
  logic         mac_rx_sop;
  logic         mac_rx_eop;
  logic         mac_rx_err;
  logic [3:0]   mac_rx_empty;
  logic [7:0]   mac_rx_par;
  logic         mac_cred_valid;
  logic [2:0]   mac_cred_vl;
  logic [11:0]  mac_cred_limit;
  logic [255:0] xbar_tx_data;
  logic         xbar_tx_valid;
  logic         xbar_tx_sop;
  logic         xbar_tx_eop;
  logic         xbar_tx_bad;
  logic [3:0]   xbar_tx_empty;
  logic [7:0]   xbar_tx_par;
  logic         sched_req_valid;
  logic [2:0]   sched_req_vl;
  logic [4:0]   sched_req_oport;
  logic [3:0]   sched_req_sl;
  logic [7:0]   sched_req_beats;
  logic [5:0]   sched_req_tag;
  logic         sched_gnt_valid;
  logic [2:0]   sched_gnt_vl;
  logic [5:0]   sched_gnt_tag;
  logic         sched_gnt_slot;
  logic         tw_valid;
  logic [1:0]   tw_target;
  logic [8:0]   tw_addr;
  logic [1:0]   tw_part;
  logic [63:0]  tw_data;
  logic         tw_credit;
  logic         ring_in_valid;
  logic         ring_in_last;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_last;
  logic [15:0]  ring_out_data;

  ipp_port dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (9'd0),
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
    .sched_req_vl    (sched_req_vl),
    .sched_req_oport (sched_req_oport),
    .sched_req_sl    (sched_req_sl),
    .sched_req_beats (sched_req_beats),
    .sched_req_tag   (sched_req_tag),
    .sched_gnt_valid (sched_gnt_valid),
    .sched_gnt_vl    (sched_gnt_vl),
    .sched_gnt_tag   (sched_gnt_tag),
    .sched_gnt_slot  (sched_gnt_slot),
    .tw_valid        (tw_valid),
    .tw_target       (tw_target),
    .tw_addr         (tw_addr),
    .tw_part         (tw_part),
    .tw_data         (tw_data),
    .tw_credit       (tw_credit),
    .ring_in_valid   (ring_in_valid),
    .ring_in_last    (ring_in_last),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_last   (ring_out_last),
    .ring_out_data   (ring_out_data)
  );

  // BENCH STATE
  ipp_random         rng;
  ipp_tables         tables;
  ipp_port_model     model;
  ipp_mac_source     source;
  ipp_port_scheduler scheduler;
  string             test_name;
  int                seed;
  int                bench_errors;
  int                bench_error_prints;
  longint            cycle;
  longint            watchdog_cycles;
  int                core_low_edges;
  int                core_high_edges;
  bit                started;
  bit                slot_seen [4];
  longint            tx_beats_total;
  int                packet_id;

  // table writes
  tw_beat_t          tw_queue[$];
  int                tw_credits;
  longint            tw_credit_pulses;
  longint            tw_sent;

  // outputs and grants as seen at the pins
  longint            request_cycles[$];
  int                request_tags[$];
  longint            grant_cycles[$];
  longint            sop_cycles[$];

  // raw stimulus that ignores reset and credits
  beat_t             raw_mac[$];
  int                raw_grant_vl[$];
  int                raw_grant_tag[$];
  bit                raw_grant_valid[$];

  function automatic void fail(string text);
    bench_errors++;
    if (bench_error_prints < 30) begin
      $display("ERROR bench: %s (cycle %0d)", text, cycle);
      bench_error_prints++;
    end
  endfunction

  function automatic beat_t idle_beat();
    beat_t beat;
    beat.valid = 1'b0;
    beat.data = '0;
    beat.sop = 1'b0;
    beat.eop = 1'b0;
    beat.err = 1'b0;
    beat.empty = '0;
    beat.par = '0;
    return beat;
  endfunction

  function automatic void show_state();
    string text;
    text = "";
    for (int v = 0; v < DATA_VLS; v++) begin
      text = {text, $sformatf(" VL%0d:%0d/%0d/%0d/%0d", v, model.unused(v), source.available(v),
                              model.waiting[v].size(), model.outstanding_on(v))};
    end
    $display("STATE cycle %0d: unused/sender/waiting/out%s; granted %0d, sending %0d, backlog %0d, held %0d",
             cycle, text, model.granted.size(), model.sending != null, source.backlog(),
             model.held_in - model.freed);
  endfunction

  // CORE CYCLE
  always @(posedge clk) begin
    beat_t    rx_beat;
    beat_t    tx_beat;
    beat_t    next_beat;
    bit       live;
    bit       judge;
    bit       next_live;
    bit       grant;
    int       grant_vl;
    int       grant_tag;
    tw_beat_t tw_beat;

    cycle++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    live = rst_n && core_high_edges >= 3;
    judge = rst_n && core_high_edges >= 4;

    if (core_low_edges == 1) begin
      model.cut_rx();
      model.cut_tx();
      model.reset_core();
      source.reset();
      scheduler.reset();
      tw_credits = 0;
      tw_queue.delete();
    end

    if (started && (core_low_edges >= 2 || (rst_n && core_high_edges <= 3))) begin
      if (xbar_tx_valid || sched_req_valid || mac_cred_valid || tw_credit) begin
        fail("an output valid while the core is in reset");
      end
    end

    slot_seen[cycle % 4] = sched_gnt_slot;

    // outputs
    if (judge) begin
      if (mac_cred_valid) begin
        model.on_credit(cycle, int'(mac_cred_vl), int'(mac_cred_limit));
        source.on_credit(int'(mac_cred_vl), int'(mac_cred_limit));
      end
      if (sched_req_valid) begin
        request_cycles.push_back(cycle);
        request_tags.push_back(int'(sched_req_tag));
        model.on_request(cycle, int'(sched_req_vl), int'(sched_req_oport), int'(sched_req_sl),
                         int'(sched_req_beats), int'(sched_req_tag), slot_seen[(cycle - 2) % 4]);
        scheduler.on_request(cycle, int'(sched_req_vl), int'(sched_req_tag), int'(sched_req_beats),
                             int'(sched_req_oport));
      end
      if (xbar_tx_valid) begin
        tx_beat.valid = 1'b1;
        tx_beat.data = xbar_tx_data;
        tx_beat.sop = xbar_tx_sop;
        tx_beat.eop = xbar_tx_eop;
        tx_beat.err = xbar_tx_bad;
        tx_beat.empty = xbar_tx_empty;
        tx_beat.par = xbar_tx_par;
        if (xbar_tx_sop) begin
          sop_cycles.push_back(cycle);
        end
        model.on_tx(cycle, tx_beat);
        window.on_beat(cycle);
        tx_beats_total++;
      end
      if (tw_credit) begin
        tw_credits++;
        tw_credit_pulses++;
        if (tw_credits > TW_CREDITS) begin
          fail($sformatf("%0d table-write credits held", tw_credits));
        end
      end
    end

    // inputs taken at this edge
    if (live) begin
      if (mac_rx_valid) begin
        rx_beat.valid = 1'b1;
        rx_beat.data = mac_rx_data;
        rx_beat.sop = mac_rx_sop;
        rx_beat.eop = mac_rx_eop;
        rx_beat.err = mac_rx_err;
        rx_beat.empty = mac_rx_empty;
        rx_beat.par = mac_rx_par;
        model.on_rx(cycle, rx_beat);
      end
      if (sched_gnt_valid) begin
        grant_cycles.push_back(cycle);
        void'(model.on_grant(cycle, int'(sched_gnt_vl), int'(sched_gnt_tag)));
      end
    end
    model.tick(cycle);

    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail("watchdog expired");
      show_state();
      finish_run();
    end

    // next inputs
    next_live = rst_n && core_high_edges + 1 >= 3;
    if (raw_mac.size() > 0) begin
      next_beat = raw_mac[0];
      raw_mac.delete(0);
    end else if (next_live) begin
      next_beat = source.step();
    end else begin
      next_beat = idle_beat();
    end
    mac_rx_valid <= next_beat.valid;
    mac_rx_data <= next_beat.data;
    mac_rx_sop <= next_beat.sop;
    mac_rx_eop <= next_beat.eop;
    mac_rx_err <= next_beat.err;
    mac_rx_empty <= next_beat.empty;
    mac_rx_par <= next_beat.par;

    grant = 1'b0;
    grant_vl = 0;
    grant_tag = 0;
    if (raw_grant_valid.size() > 0) begin
      grant = raw_grant_valid[0];
      raw_grant_valid.delete(0);
      grant_vl = raw_grant_vl[0];
      raw_grant_vl.delete(0);
      grant_tag = raw_grant_tag[0];
      raw_grant_tag.delete(0);
    end else if (next_live) begin
      grant = scheduler.step(cycle + 1, grant_vl, grant_tag);
    end
    sched_gnt_valid <= grant;
    sched_gnt_vl <= 3'(grant_vl);
    sched_gnt_tag <= 6'(grant_tag);
    sched_gnt_slot <= ~sched_gnt_slot;

    if (next_live && tw_credits > 0 && tw_queue.size() > 0) begin
      tw_beat = tw_queue[0];
      tw_queue.delete(0);
      tw_credits--;
      tw_sent++;
      tables.write(tw_beat);
      tw_valid <= 1'b1;
      tw_target <= 2'(tw_beat.target);
      tw_addr <= 9'(tw_beat.addr);
      tw_part <= 2'(tw_beat.part);
      tw_data <= tw_beat.data;
    end else begin
      tw_valid <= 1'b0;
    end
  end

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
  longint      ring_word0_cycle;
  bit [15:0]   ring_regs [256];

  function automatic bit ring_served_here(int node);
    return node == NODE;
  endfunction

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

    // frames on the ring are lost at a ring reset
    if (ring_low_edges == 1) begin
      while (ring_flight.size() > 0) begin
        void'(ring_flight.pop_front());
        void'(ring_flight_cycle.pop_front());
        ring_lost[ring_returned] = 1'b1;
        ring_result[ring_returned] = '0;
        ring_served[ring_returned] = 1'b0;
        ring_returned++;
      end
      ring_word = 0;
      ring_have_word0 = 1'b0;
      foreach (ring_regs[i]) begin
        ring_regs[i] = '0;
      end
    end

    if (started && (ring_low_edges >= 2 || (ring_rst_n && ring_high_edges <= 3)) && ring_out_valid) begin
      fail("ring_out_valid while the ring is in reset");
    end

    if (ring_live && ring_out_valid) begin
      if (ring_flight.size() == 0) begin
        fail($sformatf("ring word %04h returned with no frame on the ring", ring_out_data));
      end else if (!ring_have_word0) begin
        if (ring_out_last) begin
          fail("ring word 0 returned with last set");
        end
        ring_word0 = ring_out_data;
        ring_word0_cycle = ring_cycle;
        ring_have_word0 = 1'b1;
      end else begin
        frame = ring_flight[0];
        ring_flight.delete(0);
        sent_cycle = ring_flight_cycle[0];
        ring_flight_cycle.delete(0);
        ring_have_word0 = 1'b0;
        if (!ring_out_last) begin
          fail("ring word 1 returned without last");
        end
        if (ring_word0_cycle != sent_cycle + 1) begin
          fail($sformatf("ring frame took %0d ring cycles through the node, expected 1",
                         ring_word0_cycle - sent_cycle));
        end
        if (ring_word0[15] != frame.write || ring_word0[7:0] != 8'(frame.addr)) begin
          fail($sformatf("ring frame returned as %04h, sent write %0d address %02h", ring_word0, frame.write, frame.addr));
        end
        if (ring_word0[14] != ring_served_here(frame.node)) begin
          fail($sformatf("ring frame to node %0d address %02h returned with done %0d",
                         frame.node, frame.addr, ring_word0[14]));
        end
        if ((frame.write || !ring_served_here(frame.node)) && ring_out_data != frame.data) begin
          fail($sformatf("ring frame data changed from %04h to %04h", frame.data, ring_out_data));
        end
        ring_result[ring_returned] = ring_out_data;
        ring_served[ring_returned] = ring_word0[14];
        ring_lost[ring_returned] = 1'b0;
        ring_returned++;
      end
    end

    // drive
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
      ring_in_data <= {ring_current.write, 1'b0, 4'(ring_current.node < 0 ? 0 : ring_current.node), 2'b00, 8'(ring_current.addr)};
      ring_word = 1;
      if (ring_current.node >= 0) begin
        ring_flight.push_back(ring_current);
        ring_flight_cycle.push_back(ring_cycle + 1);
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_last <= 1'b0;
    end
  end

  // A frame is one pair of words, so the bench never cuts one itself.
  task automatic ring_access(bit write, int node, int addr, bit [15:0] data,
                             output bit [15:0] result, output bit served, output bit lost);
    ring_frame_t frame;
    longint      sequence_number;
    frame.write = write;
    frame.node = node;
    frame.addr = addr;
    frame.data = data;
    sequence_number = ring_issued;
    ring_issued++;
    ring_send.push_back(frame);
    while (ring_returned <= sequence_number) begin
      @(posedge ring_clk);
    end
    result = ring_result[sequence_number];
    served = ring_served[sequence_number];
    lost = ring_lost[sequence_number];
  endtask

  task automatic reg_write(int addr, int data);
    bit [15:0] result;
    bit        served;
    bit        lost;
    ring_access(1'b1, NODE, addr, 16'(data), result, served, lost);
    if (lost) begin
      fail($sformatf("ring write of %02h lost", addr));
    end
    if (addr != REG_CTRL && addr != REG_STATUS && addr < REG_COUNTERS) begin
      ring_regs[addr] = 16'(data);
    end
  endtask

  task automatic reg_read(int addr, output int data);
    bit [15:0] result;
    bit        served;
    bit        lost;
    ring_access(1'b0, NODE, addr, 16'd0, result, served, lost);
    if (lost) begin
      fail($sformatf("ring read of %02h lost", addr));
    end
    data = int'(result);
  endtask

  task automatic reg_expect(int addr, int expected);
    int value;
    reg_read(addr, value);
    if (value != expected) begin
      fail($sformatf("register %02h reads %04h, expected %04h", addr, value, expected));
    end
  endtask

  task automatic wait_status_clear(int mask);
    int value;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(REG_STATUS, value);
      if ((value & mask) == 0) begin
        return;
      end
    end
    fail($sformatf("STATUS bits %02h stay set", mask));
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // SOFTWARE
  int ctrl_enable;

  // A disabled port takes every value, or nothing at all when the caller
  // expects the apply refused. An enabled one takes only the enable.
  task automatic apply(bit enable, bit expect_reject);
    int status;
    bit taken;
    bit paused;
    paused = source.paused;
    source.paused = 1'b1;
    taken = !model.enabled && !expect_reject;
    model.settling = (enable != model.enabled) && (model.enabled || taken);
    if (enable && (model.enabled || taken)) begin
      model.ever_enabled = 1'b1;
    end
    if (taken) begin
      model.start_offset = ring_regs[REG_START_OFFSET];
      model.mtu = ring_regs[REG_MTU];
      for (int v = 0; v < DATA_VLS; v++) begin
        model.vl_max[v] = ring_regs[REG_VL_MAX+v];
      end
    end
    ctrl_enable = enable;
    reg_write(REG_CTRL, {30'd0, 1'b1, enable});
    ring_regs[REG_CTRL] = 16'(enable);
    wait_status_clear(2);
    reg_read(REG_STATUS, status);
    if (status[4] != expect_reject) begin
      fail($sformatf("STATUS %02h after apply, rejected expected %0d", status, expect_reject));
    end
    @(negedge clk);
    if (model.enabled || taken) begin
      model.enabled = enable;
    end
    if (status[3] != model.enabled) begin
      fail($sformatf("STATUS %02h after apply, enabled expected %0d", status, model.enabled));
    end
    model.settling = 1'b0;
    source.paused = paused;
  endtask

  task automatic configure(int start_offset, int mtu, int vl_max[DATA_VLS]);
    reg_write(REG_START_OFFSET, start_offset);
    reg_write(REG_MTU, mtu);
    for (int v = 0; v < DATA_VLS; v++) begin
      reg_write(REG_VL_MAX + v, vl_max[v]);
    end
  endtask

  task automatic enable_port(int start_offset, int mtu, int vl_max[DATA_VLS]);
    longint earlier [DATA_VLS];
    configure(start_offset, mtu, vl_max);
    for (int v = 0; v < DATA_VLS; v++) begin
      earlier[v] = model.updates[v];
    end
    apply(1'b1, 1'b0);
    core_cycles(40);
    for (int v = 0; v < DATA_VLS; v++) begin
      if (model.updates[v] == earlier[v]) begin
        fail($sformatf("no first limit on VL %0d after enable", v));
      end
    end
  endtask

  task automatic read_counters(output int values[COUNTERS]);
    int value;
    reg_write(REG_CTRL, 4 | ctrl_enable);
    wait_status_clear(4);
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(REG_COUNTERS + i, value);
      values[i] = value;
    end
  endtask

  task automatic check_counters(string where);
    int values [COUNTERS];
    read_counters(values);
    model.check_counters(values, where);
  endtask

  task automatic wait_drained(string where);
    int status;
    for (int poll = 0; poll < 400; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[0]) begin
        return;
      end
    end
    fail($sformatf("%s: port never drained", where));
  endtask

  // TABLES
  route_t     routes[$];
  int         table_offset;

  task automatic write_tables(tw_beat_t beats[$]);
    foreach (beats[i]) begin
      tw_queue.push_back(beats[i]);
    end
  endtask

  task automatic wait_tables();
    int waited;
    waited = 0;
    while ((tw_queue.size() > 0 || tw_credits < TW_CREDITS) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("table writes stalled with %0d beats queued and %0d credits", tw_queue.size(), tw_credits));
    end
    core_cycles(30);
  endtask

  task automatic write_next_hops(int count, int invalid_percent);
    tw_beat_t beats[$];
    for (int index = 0; index < count; index++) begin
      beats.push_back(next_hop_beat(index, next_hop_entry(!rng.chance(invalid_percent),
                                    rng.range(0, 31), rng.range(0, 15), rng.range(1, 65535))));
    end
    for (int oport = 0; oport < OUTPUT_PORTS; oport++) begin
      beats.push_back(slid_beat(oport, 16'(rng.range(1, 65535))));
    end
    write_tables(beats);
  endtask

  // Random prefixes under a few short roots, so lookups go deep and some
  // miss. Long random prefixes each need a chain of their own, so the list
  // is cut back until every bank fits.
  task automatic load_random_table(int count, int min_length, int max_length, int start_offset,
                                   int invalid_percent);
    ipp_trie_compiler compiler;
    tw_beat_t         beats[$];
    bit [63:0]        roots [4];
    route_t           route;
    compiler = new();
    routes.delete();
    foreach (roots[i]) begin
      roots[i] = rng.next();
    end
    for (int i = 0; i < count; i++) begin
      route.length = rng.range(min_length, max_length);
      route.value = key_under(rng, roots[rng.range(0, 3)], 12);
      route.hop = rng.range(0, 63);
      compiler.add(route.value, route.length, route.hop);
      routes.push_back(route);
    end
    while (!compiler.compile(start_offset) && routes.size() > 4) begin
      repeat (4) begin
        void'(routes.pop_back());
        void'(compiler.prefixes.pop_back());
      end
    end
    if (compiler.overflow) begin
      fail("random table does not fit its banks");
    end
    $display("TABLE %0d random prefixes, offset %0d, most words in a bank %0d",
             routes.size(), start_offset, compiler.most_used());
    table_offset = start_offset;
    compiler.emit(beats);
    write_tables(beats);
    write_next_hops(64, invalid_percent);
    wait_tables();
  endtask

  function automatic bit [63:0] random_key(int miss_percent);
    route_t route;
    if (routes.size() == 0 || rng.chance(miss_percent)) begin
      return rng.next();
    end
    route = routes[rng.range(0, routes.size() - 1)];
    return key_under(rng, route.value, route.length);
  endfunction

  // PACKETS
  function automatic ipp_packet packet_of(int vl, int length, bit [63:0] key);
    ipp_packet packet;
    packet = build_packet(rng, packet_id, vl, rng.range(0, 15), 3, rng.range(1, 65535),
                          rng.range(1, 65535), rng.range(2, 255), key, (length - 2) / 4, length);
    packet_id++;
    return packet;
  endfunction

  function automatic int length_of(int pkt_len);
    return 4 * pkt_len + 2;
  endfunction

  function automatic int mixed_length(int largest);
    int pick;
    pick = rng.range(0, 99);
    if (pick < 50) begin
      return length_of(rng.chance(50) ? 16 : 24);
    end
    if (pick < 80 || largest < 1100) begin
      return length_of(rng.range(25, (largest < 1026) ? (largest - 2) / 4 : 256));
    end
    return length_of(rng.range(256, (largest - 2) / 4));
  endfunction

  task automatic send(ipp_packet packet);
    source.queue.push_back(packet);
  endtask

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (source.backlog() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (source.backlog() > 0) begin
      fail($sformatf("%0d packets never sent (credits)", source.backlog()));
    end
  endtask

  task automatic drain(int limit, string where);
    int waited;
    waited = 0;
    while ((source.backlog() > 0 || !model.quiet() || scheduler.pending.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: not drained after %0d cycles, %0d packets in the port, %0d to send",
                     where, limit, model.pending_packets(), source.backlog()));
      show_state();
    end
    core_cycles(40);
  endtask

  // The maxima may add up to 120 blocks at most, so the upper VLs give way.
  function automatic int vl_max_all(int value, ref int vl_max[DATA_VLS]);
    spread_maxima(value, vl_max);
    return value;
  endfunction

  // Every VL back at its maximum shows that every block charged was returned.
  task automatic check_credits_returned(string where);
    for (int v = 0; v < DATA_VLS; v++) begin
      if (model.limit_seen[v] && model.unused(v) != model.vl_max[v]) begin
        fail($sformatf("%s: VL %0d holds %0d unused credits at rest, maximum %0d",
                       where, v, model.unused(v), model.vl_max[v]));
      end
    end
  endtask

  // RATE
  ipp_rate_window window;
  longint         window_idle;

  task automatic window_open();
    window.open();
    window_idle = source.idle_cycles;
  endtask

  function automatic real window_close(output longint idle);
    window.close();
    idle = source.idle_cycles - window_idle;
    return window.gbps(period_ns);
  endfunction

  // RUN TASKS
  task automatic ring_post(bit write, int node, int addr, bit [15:0] data);
    ring_frame_t frame;
    frame.write = write;
    frame.node = node;
    frame.addr = addr;
    frame.data = data;
    ring_issued++;
    ring_send.push_back(frame);
  endtask

  task automatic ring_wait_all();
    int waited;
    waited = 0;
    while (ring_returned < ring_issued && waited < 2000) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_returned < ring_issued) begin
      fail($sformatf("%0d ring frames never returned", ring_issued - ring_returned));
    end
  endtask

  // First limits are due only when the core copy goes from disabled to enabled.
  task automatic reenable();
    longint earlier [DATA_VLS];
    int     status;
    reg_read(REG_STATUS, status);
    for (int v = 0; v < DATA_VLS; v++) begin
      earlier[v] = model.updates[v];
    end
    apply(1'b1, 1'b0);
    core_cycles(40);
    for (int v = 0; v < DATA_VLS && !status[3]; v++) begin
      if (model.updates[v] == earlier[v]) begin
        fail($sformatf("no first limit on VL %0d after enable", v));
      end
    end
  endtask

  function automatic ipp_packet class_packet(int vl, int length, int start_class, int miss_percent);
    bit [63:0] key;
    key = random_key(miss_percent);
    for (int j = 0; j < 3; j++) begin
      key[table_offset+j] = 1'(start_class >> j);
    end
    return packet_of(vl, length, key);
  endfunction

  // Streams packets back to back and checks that the output keeps one beat a cycle.
  task automatic check_sustained(string where, int warm_packets, int tail_packets);
    longint idle;
    real    gbps;
    while (model.delivered < longint'(warm_packets)) begin
      @(negedge clk);
    end
    window_open();
    while (source.backlog() > tail_packets) begin
      @(negedge clk);
    end
    gbps = window_close(idle);
    $display("RATE %s: %0d beats in %0d cycles from beat to beat, %0d idle input cycles, %0.1f Gb/s, output idle at%s",
             where, window.beats, window.cycles(), idle, gbps, window.idle_text());
    if (idle > 0) begin
      fail($sformatf("%s: input idle %0d cycles for lack of credit", where, idle));
    end
    if (window.cycles() - window.beats > 16) begin
      fail($sformatf("%s: output lost %0d beat cycles in the window", where, window.cycles() - window.beats));
    end
  endtask

  // 1. WORKLOAD
  // The maxima add up to 120 blocks, the most an apply takes, so no VL waits on credits that
  // another VL holds unused. VL0 carries packets up to the 4 KB MTU.
  task automatic run_workload();
    int        vl_max [DATA_VLS] = '{66, 10, 10, 8, 7, 7, 6, 6};
    longint    input_beats;
    longint    input_busy;
    longint    hold_end;
    bit        opened;
    longint    idle;
    real       gbps;
    int        vl;
    ipp_packet packet;
    load_random_table(48, 16, 64, rng.range(0, 61), 0);
    enable_port(table_offset, 5, vl_max);
    source.reorder = 1'b1;
    scheduler.grant_delay = 1;
    input_beats = 0;
    opened = 1'b0;

    // Grants wait at first until the queue before the output is as deep as
    // the longest lookup. Otherwise every lookup slower than all before it
    // idles the output for good, since the input never pauses.
    foreach (scheduler.hold[v]) begin
      scheduler.hold[v] = 1'b1;
    end
    hold_end = cycle + model.lookup_cap + 8;
    while (input_beats < 14000) begin
      if (cycle >= hold_end) begin
        foreach (scheduler.hold[v]) begin
          scheduler.hold[v] = 1'b0;
        end
      end
      while (source.queue.size() < 24) begin
        vl = rng.range(0, 7);
        packet = packet_of(vl, mixed_length(64 * vl_max[vl] - 30), random_key(0));
        send(packet);
        input_beats += packet.beats();
      end
      @(negedge clk);
      if (!opened && model.delivered >= 30) begin
        window_open();
        input_busy = source.busy_cycles;
        opened = 1'b1;
      end
    end
    gbps = window_close(idle);
    input_busy = source.busy_cycles - input_busy;
    drain(20000, "workload");
    check_credits_returned("workload");
    check_counters("workload");
    $display("RATE workload: %0d beats out in %0d cycles from beat to beat, %0d beats in, %0d idle input cycles",
             window.beats, window.cycles(), input_busy, idle);
    $display("RATE workload: output idle at%s", window.idle_text());
    if (idle > 0) begin
      fail($sformatf("workload: input idle %0d cycles in the rate window", idle));
    end
    $display("FIGURE min_port_gbps %0.1f", gbps);
    $display("FIGURE max_lookup_cycles %0d", model.max_lookup);
  endtask

  // 2. ONE VL OF SHORT PACKETS
  task automatic run_one_vl();
    int vl_max [DATA_VLS];
    void'(vl_max_all(0, vl_max));
    vl_max[0] = MAXIMA_LIMIT;
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    enable_port(table_offset, 5, vl_max);

    foreach (scheduler.hold[v]) begin
      scheduler.hold[v] = 1'b0;
    end
    scheduler.grant_delay = 1;
    for (int i = 0; i < 1200; i++) begin
      send(packet_of(0, 66, random_key(0)));
    end
    check_sustained("one_vl minimum latency", 40, 60);
    drain(5000, "one_vl minimum latency");

    scheduler.grant_delay = 11;
    for (int i = 0; i < 1200; i++) begin
      send(packet_of(0, 66, random_key(0)));
    end
    check_sustained("one_vl 13-cycle loop", model.delivered + 40, 60);
    drain(5000, "one_vl 13-cycle loop");
    check_credits_returned("one_vl");
    check_counters("one_vl");
    $display("FIGURE max_lookup_cycles %0d", model.max_lookup);
  endtask

  // 3. START CLASSES
  task automatic run_classes();
    int vl_max [DATA_VLS];
    int pattern [11] = '{0, 3, 6, 0, 4, 7, 2, 6, 1, 5, 0};
    int prefixes [4] = '{9, 26, 33, 38};
    int unroutable_classes [4][3] = '{'{6, 3, 5}, '{3, 0, 2}, '{4, 1, 3}, '{7, 4, 6}};
    int freeing [57] = '{3, 6, 0, 3, 7, 0, 3, 3, 5, 0, 3, 6, 7, 0, 3, 5, 7, 2, 4, 5, 7, 0, 3, 4, 6, 0, 3, 3, 6,
                         0, 1, 3, 5, 7, 0, 3, 4, 6, 0, 5, 4, 4, 6, 2, 2, 4, 5, 7, 1, 3, 2, 2, 2, 7, 7, 1, 2};
    void'(vl_max_all(0, vl_max));
    vl_max[0] = MAXIMA_LIMIT;
    load_random_table(40, 24, 40, rng.range(0, 21), 0);
    enable_port(table_offset, 5, vl_max);
    scheduler.grant_delay = 1;
    for (int i = 0; i < 1650; i++) begin
      send(class_packet(0, 66, pattern[i % 11], 0));
    end
    check_sustained("classes", 40, 60);
    drain(5000, "classes");

    // A sequence found by a search of the ring's cycle model, in which a
    // lookup of class 3 finds a free slot at bank 3 only in the cycle that
    // the slot frees. In the model a lookup that misses that slot waits 24
    // cycles, past the cap. Packets 14, 16 and 55 have four beats, the
    // others three.
    for (int i = 0; i < 57; i++) begin
      send(class_packet(0, (i == 14 || i == 16 || i == 55) ? 98 : 66, freeing[i], 0));
    end
    drain(5000, "classes freeing slot");

    // After each of these prefixes of the pattern, three unroutable lookups
    // follow, and the first waits while the other two enter. All three
    // results then leave the ring in consecutive cycles, so the third joins
    // the second in the list of unroutable packets while the blocks of the
    // first are freed.
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < prefixes[round]; i++) begin
        send(class_packet(0, 66, pattern[i % 11], 0));
      end
      for (int i = 0; i < 3; i++) begin
        send(packet_of(0, 66, unroutable_key(unroutable_classes[round][i])));
      end
      drain(2000, "classes unroutable");
    end
    check_credits_returned("classes");
    check_counters("classes");
    $display("FIGURE max_lookup_cycles %0d", model.max_lookup);
  endtask

  // 4. DROPS
  function automatic ipp_packet drop_packet(int kind);
    ipp_packet packet;
    int        vl;
    vl = rng.range(0, 7);
    case (kind)
      0: packet = packet_of(7, 66, random_key(0));
      1: packet = packet_of(rng.chance(50) ? 15 : 9, 290, random_key(0));
      2: begin
        packet = packet_of(vl, rng.chance(50) ? 30 : 62, random_key(0));
        packet.err = rng.chance(50);
      end
      3: packet = build_packet(rng, packet_id, vl, 0, 2, 1, 1, 64, random_key(0), 16, 66);
      4: packet = build_packet(rng, packet_id, vl, 0, 3, 1, 1, 64, random_key(0), 15, 98);
      5: packet = build_packet(rng, packet_id, vl, 0, 3, 1, 1, 64, random_key(0), 160, rng.chance(50) ? 642 : 162);
      6: packet = build_packet(rng, packet_id, vl, 0, 3, 1, 1, rng.range(0, 1), random_key(0), 1000, 162);
      7: packet = build_packet(rng, packet_id, vl, 0, 3, 1, 1, rng.range(0, 1), random_key(0), 16, 322);
      8: packet = build_packet(rng, packet_id, 8 + rng.range(0, 7), 0, 2, 1, 1, 0, random_key(0), 15, 98);
      default: packet = packet_of(vl, 66, random_key(0));
    endcase
    packet_id++;
    return packet;
  endfunction

  task automatic run_drops();
    int       vl_max [DATA_VLS];
    tw_beat_t beats[$];
    void'(vl_max_all(16, vl_max));
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    enable_port(table_offset, 2, vl_max);
    scheduler.grant_delay = 2;

    // next hops that no route uses are rewritten all through the traffic
    for (int i = 0; i < 300; i++) begin
      beats.push_back(next_hop_beat(64 + rng.range(0, 191), rng.next()));
    end
    for (int i = 0; i < 600; i++) begin
      send(drop_packet(rng.range(0, 9)));
      if (i % 2 == 0 && beats.size() > 0) begin
        tw_queue.push_back(beats[0]);
        beats.delete(0);
      end
    end
    wait_sent(40000);
    drain(10000, "drops");
    wait_tables();

    apply(1'b0, 1'b0);
    for (int i = 0; i < 12; i++) begin
      send(packet_of(rng.chance(25) ? 15 : rng.range(0, 7), 66, random_key(0)));
    end
    wait_sent(4000);
    core_cycles(100);
    wait_drained("drops disabled");
    reenable();
    core_cycles(100);
    check_mtu_limits(vl_max);
    check_credits_returned("drops");
    check_counters("drops");
  endtask

  // MTU LIMITS
  // At each MTU code the longest PktLen within the MTU plus 128 bytes is
  // kept and the next one is dropped. Both are six beats long, so the kept
  // one is also marked bad for its length.
  task automatic check_mtu_limits(int vl_max[DATA_VLS]);
    int longest;
    int delivered;
    for (int code = 1; code <= 5; code++) begin
      apply(1'b0, 1'b0);
      wait_drained("MTU");
      configure(table_offset, code, vl_max);
      reenable();
      longest = (mtu_bytes(code) + 128 - 2) / 4;
      delivered = int'(model.delivered);
      for (int pkt_len = longest; pkt_len <= longest + 1; pkt_len++) begin
        send(build_packet(rng, packet_id, rng.range(0, 7), 0, 3, 1, 1, 64, random_key(0), pkt_len, 162));
        packet_id++;
      end
      drain(4000, "MTU");
      if (int'(model.delivered) != delivered + 1) begin
        fail($sformatf("MTU code %0d: %0d packets at PktLen %0d and %0d delivered, expected 1",
                       code, int'(model.delivered) - delivered, longest, longest + 1));
      end
    end
  endtask

  // 5. ERRORS
  task automatic run_errors();
    int        cuts [2];
    int        vl_max [DATA_VLS];
    ipp_packet packet;
    ipp_packet stray;
    int        kind;
    int        length;
    int        vl;
    void'(vl_max_all(16, vl_max));
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    enable_port(table_offset, 5, vl_max);
    scheduler.grant_delay = 1;
    for (int i = 0; i < 300; i++) begin
      kind = rng.range(0, 7);
      length = length_of(rng.range(16, 150));
      packet = packet_of(rng.range(0, 7), length, random_key(0));
      case (kind)
        1: packet.bytes[length-3] = packet.bytes[length-3] ^ 8'h10;
        2: packet.err = 1'b1;
        3: packet.parity_beat = rng.range(0, packet.beats() - 1);
        4: packet.no_eop = 1'b1;
        6, 7: begin
          packet.length = (kind == 6) ? 64 : 32;
          packet.no_eop = 1'b1;
        end
        default: ;
      endcase
      send(packet);

      // A cut after two beats drops both the cut packet and the cutting
      // one as short, and a cut after one beat keeps the cutting one.
      // Either way the cutting packet takes another VL, so that it never
      // waits for credits that the open packet holds.
      if (kind == 6 || kind == 7) begin
        vl = (packet.vl + rng.range(1, 7)) % DATA_VLS;
        send(packet_of(vl, length_of(rng.range(16, 40)), random_key(0)));
        cuts[kind - 6]++;
      end

      // The sop that ends a cut packet must not wait for credits, because
      // the cut packet holds them, so it comes on VL15.
      if (kind == 4) begin
        send(packet_of(15, length_of(rng.range(16, 40)), random_key(0)));
      end
      if (kind == 5) begin
        stray = packet_of(rng.range(0, 7), 30, random_key(0));
        stray.stray = 1'b1;
        send(stray);
      end
    end

    // A cut after 514 beats is not a cut after two beats, so the packet
    // that makes it is kept. VL15 needs no credits for the long one.
    packet = packet_of(15, 32 * 514, random_key(0));
    packet.no_eop = 1'b1;
    send(packet);
    send(packet_of(0, 66, random_key(0)));
    drain(20000, "errors");
    check_credits_returned("errors");
    check_counters("errors");
    $display("CUTS %0d packets cut after two beats, %0d after one", cuts[0], cuts[1]);
    if (cuts[0] == 0 || cuts[1] == 0) begin
      fail("errors: no packet cut after one or two beats");
    end
    if (model.cut_at_two != cuts[0]) begin
      fail($sformatf("errors: %0d packets cut after two beats, the model dropped %0d so", cuts[0], model.cut_at_two));
    end
  endtask

  // 6. TABLES
  task automatic run_tables();
    ipp_trie_compiler dense;
    ipp_trie_compiler crowded;
    tw_beat_t         beats[$];
    tw_beat_t         moves[$];
    int               vl_max [DATA_VLS];
    bit [63:0]        site;
    bit [63:0]        key;
    route_t           route;
    string            usage;

    // a /48 site of 1024 /64 subnets, classed by subnet bits 9:7
    dense = new();
    crowded = new();
    site = rng.next() & ~64'hFFFF;
    routes.delete();
    for (int subnet = 0; subnet < 1024; subnet++) begin
      dense.add(site | 64'(subnet), 64, rng.range(0, 255));
      crowded.add(site | 64'(subnet), 64, 0);
      route.value = site | 64'(subnet);
      route.length = 64;
      routes.push_back(route);
    end
    if (!dense.compile(7)) begin
      fail("dense table does not fit at offset 7");
    end
    usage = "";
    foreach (dense.used[b]) begin
      usage = {usage, $sformatf(" %0d", dense.used[b])};
    end
    $display("TABLE dense words per bank:%s", usage);
    if (dense.most_used() > BANK_WORDS) begin
      fail("dense table over 64 words in a bank");
    end
    if (crowded.compile(61)) begin
      fail("trie compiler accepted the dense table in one start class");
    end

    table_offset = 7;
    dense.emit(beats);
    write_tables(beats);
    for (int index = 0; index < NEXT_HOPS; index++) begin
      tw_queue.push_back(next_hop_beat(index, next_hop_entry(!rng.chance(3), rng.range(0, 31),
                                                             rng.range(0, 15), rng.range(1, 65535))));
    end
    for (int oport = 0; oport < OUTPUT_PORTS; oport++) begin
      tw_queue.push_back(slid_beat(oport, 16'(rng.range(1, 65535))));
    end
    wait_tables();
    void'(vl_max_all(16, vl_max));
    enable_port(7, 5, vl_max);
    scheduler.grant_delay = 1;

    // move every class's subtree while lookups run through it
    for (int start_class = 0; start_class < BANKS; start_class++) begin
      if (!dense.relocate(start_class, int'(site[63:60]), moves)) begin
        fail($sformatf("no room to move the subtree of class %0d", start_class));
      end
    end
    for (int index = 0; index < NEXT_HOPS; index += 7) begin
      moves.push_back(next_hop_beat(index, tables.next_hop[index]));
    end
    for (int i = 0; i < 800; i++) begin
      key = random_key(8);
      send(packet_of(rng.range(0, 7), length_of(rng.range(16, 40)), key));
      if (i % 2 == 0 && moves.size() > 0) begin
        tw_queue.push_back(moves[0]);
        moves.delete(0);
      end
    end
    while (moves.size() > 0) begin
      tw_queue.push_back(moves[0]);
      moves.delete(0);
    end
    drain(40000, "tables dense");
    wait_tables();
    usage = "";
    foreach (dense.used[b]) begin
      usage = {usage, $sformatf(" %0d", dense.used[b])};
    end
    $display("TABLE dense after moves, words per bank:%s", usage);

    // a random table of mixed lengths replaces it while the port is idle
    load_random_table(120, 8, 64, rng.range(0, 61), 8);
    apply(1'b0, 1'b0);
    wait_drained("tables");
    configure(table_offset, 5, vl_max);
    reenable();
    for (int i = 0; i < 400; i++) begin
      send(packet_of(rng.range(0, 7), length_of(rng.range(16, 40)), random_key(15)));
    end
    drain(20000, "tables random");
    check_credits_returned("tables");
    check_counters("tables");
  endtask

  // 7. CREDITS
  task automatic run_credits();
    int     vl_max [DATA_VLS];
    int     left [5];
    int     vl;
    int     sent [DATA_VLS];
    longint held;
    longint held_vl;
    longint earlier [DATA_VLS];
    int     status;
    int     others;
    int     others_sent;
    vl_max = '{24, 24, 24, 24, 24, 0, 0, 0};
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    enable_port(table_offset, 5, vl_max);
    source.reorder = 1'b1;
    foreach (scheduler.hold[v]) begin
      scheduler.hold[v] = 1'b1;
    end

    // five VLs fill their maxima with every grant held
    for (int v = 0; v < 5; v++) begin
      left[v] = 18;
    end
    for (int i = 0; i < 90; i++) begin
      vl = rng.range(0, 4);
      while (left[vl] == 0) begin
        vl = (vl + 1) % 5;
      end
      left[vl]--;
      send(packet_of(vl, 66, random_key(0)));
    end
    core_cycles(1500);
    held = model.held_in - model.freed;
    $display("CREDITS held %0d blocks with grants held, %0d packets waiting to be sent, most unused %0d",
             held, source.backlog(), model.max_sum_unused);
    if (held > BLOCKS) begin
      fail($sformatf("%0d blocks held, more than the buffer", held));
    end
    for (int v = 0; v < 5; v++) begin
      held_vl = model.held_in_vl[v] - model.freed_vl[v];
      if (held_vl != vl_max[v]) begin
        fail($sformatf("VL %0d holds %0d blocks with every grant held, maximum %0d", v, held_vl, vl_max[v]));
      end
    end
    // Grants then come one a cycle, unbooked, so granted packets queue
    // for egress and each starts in the cycle after the last beat before it.
    scheduler.book = 1'b0;
    foreach (scheduler.hold[v]) begin
      scheduler.hold[v] = 1'b0;
    end
    drain(20000, "credits held");
    scheduler.book = 1'b1;
    check_credits_returned("credits held");

    // Maxima of 66 on two VLs are rejected while disabled and drained. The
    // port stays disabled and sends no credit.
    apply(1'b0, 1'b0);
    wait_drained("credits");
    vl_max = '{66, 66, 0, 0, 0, 0, 0, 0};
    configure(table_offset, 5, vl_max);
    for (int v = 0; v < DATA_VLS; v++) begin
      earlier[v] = model.updates[v];
    end
    apply(1'b1, 1'b1);
    core_cycles(200);
    reg_read(REG_STATUS, status);
    if (status[3] || !status[4]) begin
      fail($sformatf("STATUS %02h after oversubscribed maxima, expected disabled and rejected", status));
    end
    for (int v = 0; v < DATA_VLS; v++) begin
      if (model.updates[v] != earlier[v]) begin
        fail($sformatf("VL %0d sent %0d credit updates after a rejected apply", v, model.updates[v] - earlier[v]));
      end
    end

    // VL0 at 66 carries 4 KB packets while the other VLs share 54
    vl_max = '{66, 16, 12, 8, 6, 5, 4, 3};
    change_maxima(vl_max);
    for (int v = 0; v < DATA_VLS; v++) begin
      earlier[v] = model.delivered_vl[v];
      sent[v] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      send(packet_of(0, 4162, random_key(0)));
      sent[0]++;
      for (int j = 0; j < 12; j++) begin
        vl = rng.range(1, 7);
        send(packet_of(vl, mixed_length(64 * vl_max[vl] - 30), random_key(0)));
        sent[vl]++;
      end
    end
    drain(20000, "credits MTU");
    others = 0;
    others_sent = 0;
    for (int v = 1; v < DATA_VLS; v++) begin
      others += int'(model.delivered_vl[v] - earlier[v]);
      others_sent += sent[v];
    end
    $display("CREDITS MTU packets delivered on VL0 %0d of %0d, on the other VLs %0d of %0d",
             model.delivered_vl[0] - earlier[0], sent[0], others, others_sent);
    for (int v = 0; v < DATA_VLS; v++) begin
      if (model.delivered_vl[v] - earlier[v] != sent[v]) begin
        fail($sformatf("credits MTU: VL %0d delivered %0d of %0d packets", v, model.delivered_vl[v] - earlier[v], sent[v]));
      end
    end
    check_credits_returned("credits MTU");

    // a 2 KB packet on a VL that was idle
    vl_max = '{66, 0, 34, 0, 0, 0, 0, 0};
    change_maxima(vl_max);
    send(packet_of(2, 2114, random_key(0)));
    drain(5000, "credits 2 KB");
    check_counters("credits");
  endtask

  // Credits left on a VL above its new maximum are spent while the port is
  // disabled, with a short packet for an odd block, because no limit can be
  // taken back and an apply that would leave them is refused.
  task automatic change_maxima(int vl_max[DATA_VLS]);
    if (model.enabled) begin
      apply(1'b0, 1'b0);
      wait_drained("credits");
    end
    source.reorder = 1'b1;
    for (int v = 0; v < DATA_VLS; v++) begin
      if (source.available(v) > vl_max[v]) begin
        for (int i = 0; i < source.available(v) / 2; i++) begin
          send(packet_of(v, 66, random_key(0)));
        end
        if (source.available(v) % 2 == 1) begin
          send(packet_of(v, 62, random_key(0)));
        end
      end
    end
    drain(5000, "credits spent");
    wait_drained("credits spent");
    configure(table_offset, 5, vl_max);
    reenable();
    for (int v = 0; v < DATA_VLS; v++) begin
      reg_expect(REG_VL_MAX + v, vl_max[v]);
    end
  endtask

  // 8. BLOCKED VL
  task automatic run_blocked();
    int     vl_max [DATA_VLS];
    longint earlier;
    void'(vl_max_all(0, vl_max));
    vl_max[0] = 32;
    vl_max[1] = 32;
    vl_max[2] = 32;
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    enable_port(table_offset, 5, vl_max);
    scheduler.hold[0] = 1'b1;
    source.reorder = 1'b1;
    for (int i = 0; i < 8; i++) begin
      send(packet_of(0, 66, random_key(0)));
    end
    earlier = model.delivered;
    for (int i = 0; i < 30; i++) begin
      send(packet_of(1, 66, random_key(0)));
      send(packet_of(2, 98, random_key(0)));
    end
    for (int waited = 0; waited < 4000 && model.delivered < earlier + 60; waited++) begin
      @(negedge clk);
    end
    if (model.delivered != earlier + 60) begin
      fail($sformatf("VL1 and VL2 delivered %0d of 60 behind the blocked VL0", model.delivered - earlier));
    end
    core_cycles(50);
    $display("BLOCKED VL0 outstanding %0d, waiting %0d, most outstanding %0d",
             model.outstanding_on(0), model.waiting[0].size(), model.max_outstanding);
    if (model.outstanding_on(0) != REQ_VL_LIMIT) begin
      fail($sformatf("blocked VL0 has %0d requests out, expected %0d", model.outstanding_on(0), REQ_VL_LIMIT));
    end
    scheduler.hold[0] = 1'b0;
    drain(5000, "blocked");
    check_credits_returned("blocked");
    check_counters("blocked");
  endtask

  // 9. RESETS
  task automatic release_core_with_accesses();
    ipp_packet ignored;
    ipp_packet taken;
    ignored = packet_of(0, 66, random_key(0));
    taken = packet_of(1, 66, random_key(0));

    // Beats and grants for edges 1 to 5 after the pin rises. The second sop
    // is counted as a packet of its own if edge 2 is taken.
    raw_mac.push_back(ignored.beat(0));
    raw_mac.push_back(ignored.beat(0));
    raw_mac.push_back(taken.beat(0));
    raw_mac.push_back(taken.beat(1));
    raw_mac.push_back(taken.beat(2));
    for (int i = 0; i < 3; i++) begin
      raw_grant_valid.push_back(i != 1);
      raw_grant_vl.push_back(0);
      raw_grant_tag.push_back(0);
    end
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_mid(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(low_cycles);
    release_core_with_accesses();
    core_cycles(30);
    if (tw_credits != TW_CREDITS) begin
      fail($sformatf("%0d table-write credits after a core reset, expected 4", tw_credits));
    end
  endtask

  task automatic ring_reset_mid(int low_cycles);
    ring_frame_t frame;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (low_cycles) @(negedge ring_clk);
    frame.write = 1'b0;
    frame.node = -1;
    frame.addr = REG_STATUS;
    frame.data = '0;
    ring_send.push_back(frame);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic run_resets();
    int        vl_max [DATA_VLS];
    int        status;
    int        offset;
    bit [15:0] result;
    bit        served;
    bit        lost;
    void'(vl_max_all(16, vl_max));
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    offset = table_offset;
    enable_port(offset, 5, vl_max);
    scheduler.grant_delay = 1;

    // core reset alone in mid traffic
    for (int i = 0; i < 200; i++) begin
      send(packet_of(rng.range(0, 7), length_of(rng.range(16, 60)), random_key(0)));
    end
    core_cycles(400);
    core_reset_mid(5);
    reg_expect(REG_START_OFFSET, offset);
    reg_expect(REG_MTU, 5);
    reg_expect(REG_VL_MAX + 3, 16);
    reg_read(REG_STATUS, status);
    if (status[3]) begin
      fail("core copy still enabled after a core reset");
    end
    check_counters("after core reset");
    core_cycles(50);
    reenable();
    drain(20000, "core reset traffic");
    check_credits_returned("core reset");

    // ring reset alone in mid traffic
    for (int i = 0; i < 200; i++) begin
      send(packet_of(rng.range(0, 7), length_of(rng.range(16, 60)), random_key(0)));
    end
    core_cycles(300);
    ring_reset_mid(3);
    ring_access(1'b0, NODE, REG_START_OFFSET, 16'd0, result, served, lost);
    if (lost || !served || result != 0) begin
      fail($sformatf("first frame after a ring reset: lost %0d served %0d data %04h", lost, served, result));
    end
    reg_expect(REG_CTRL, 0);
    reg_expect(REG_MTU, 0);
    reg_expect(REG_VL_MAX, 0);
    reg_read(REG_STATUS, status);
    if (!status[3]) begin
      fail("core copy lost its enable at a ring reset");
    end
    apply(1'b1, 1'b1);
    drain(20000, "ring reset traffic");
    check_credits_returned("ring reset");
    configure(offset, 5, vl_max);
    apply(1'b1, 1'b0);
    check_counters("after ring reset");

    // apply and snapshot while the core is held in reset
    apply(1'b0, 1'b0);
    wait_drained("resets");
    ring_post(1'b1, NODE, REG_CTRL, 16'h0003);
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(30);
    ring_wait_all();
    @(negedge clk);
    rst_n = 1'b1;
    core_cycles(3);
    model.ever_enabled = 1'b1;
    model.settling = 1'b1;
    model.start_offset = offset;
    model.mtu = 5;
    foreach (vl_max[v]) begin
      model.vl_max[v] = vl_max[v];
    end
    wait_status_clear(2);
    reg_read(REG_STATUS, status);
    model.enabled = 1'b1;
    model.settling = 1'b0;
    ctrl_enable = 1;
    if (!status[3]) begin
      fail("apply cut by a core reset did not complete");
    end
    core_cycles(40);
    for (int v = 0; v < DATA_VLS; v++) begin
      if (!model.limit_seen[v]) begin
        fail($sformatf("no first limit on VL %0d after the apply that crossed a reset", v));
      end
    end
    ring_post(1'b1, NODE, REG_CTRL, 16'h0005);
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(30);
    ring_wait_all();
    @(negedge clk);
    rst_n = 1'b1;
    core_cycles(3);
    wait_status_clear(4);
    reg_read(REG_STATUS, status);
    if (status[3]) begin
      fail("core copy enabled after a second core reset");
    end
    ctrl_enable = 1;

    // apply across a ring reset, then a clean apply; the abandoned
    // handshake may or may not have reached the core
    model.ever_enabled = 1'b1;
    model.settling = 1'b1;
    foreach (vl_max[v]) begin
      model.vl_max[v] = vl_max[v];
    end
    reg_write(REG_CTRL, 3);
    ring_reset_mid(2);
    wait_status_clear(6);
    reg_expect(REG_START_OFFSET, 0);
    configure(offset, 5, vl_max);
    reenable();
    for (int i = 0; i < 100; i++) begin
      send(packet_of(rng.range(0, 7), length_of(rng.range(16, 60)), random_key(0)));
    end
    drain(20000, "resets final");
    check_credits_returned("resets");
    check_counters("resets");
  endtask

  // 10. UNDERRUN AND LENGTHS
  task automatic run_underrun();
    int        vl_max [DATA_VLS];
    ipp_packet packet;
    int        pkt_len;
    int        beats;
    void'(vl_max_all(0, vl_max));
    vl_max[0] = 60;
    vl_max[1] = 60;
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    enable_port(table_offset, 5, vl_max);
    scheduler.book = 1'b0;
    scheduler.grant_delay = 1;
    for (int i = 0; i < 50; i++) begin
      case (rng.range(0, 3))
        0: begin
          packet = packet_of(rng.range(0, 1), length_of(rng.range(256, 528)), random_key(0));
          packet.gap_percent = 40;
        end
        1: begin
          // longer than PktLen
          pkt_len = rng.range(16, 200);
          beats = declared_beats(pkt_len) + rng.range(1, 5);
          packet = build_packet(rng, packet_id, rng.range(0, 1), 1, 3, 1, 1, 9, random_key(0),
                                pkt_len, packet_bytes_for_beats(beats) + 2 * rng.range(0, 14));
          packet_id++;
        end
        2: begin
          // shorter than PktLen
          pkt_len = rng.range(40, 500);
          beats = rng.range(3, declared_beats(pkt_len) - 1);
          packet = build_packet(rng, packet_id, rng.range(0, 1), 1, 3, 1, 1, 9, random_key(0),
                                pkt_len, packet_bytes_for_beats(beats) + 2 * rng.range(0, 14));
          packet_id++;
        end
        default: packet = packet_of(rng.range(0, 1), 66, random_key(0));
      endcase
      send(packet);
    end
    drain(40000, "underrun");

    // A packet cut while its rest still arrives, then a long unroutable one
    // whose blocks are freed as they arrive.
    send(build_packet(rng, packet_id, 0, 1, 3, 1, 1, 9, random_key(0), 16, packet_bytes_for_beats(100)));
    packet_id++;
    send(packet_of(1, length_of(479), unroutable_key()));
    send(packet_of(0, 66, random_key(0)));
    drain(4000, "underrun unroutable");

    // Three cuts granted back to back, the last while the rest of the first
    // is still being freed. The next packet is granted well after them.
    scheduler.hold[0] = 1'b1;
    scheduler.hold[1] = 1'b1;
    for (int i = 0; i < 3; i++) begin
      send(build_packet(rng, packet_id, 0, 1, 3, 1, 1, 9, random_key(0), 16, packet_bytes_for_beats(16)));
      packet_id++;
    end
    send(packet_of(1, 66, random_key(0)));
    wait_sent(2000);
    core_cycles(60);
    scheduler.hold[0] = 1'b0;
    core_cycles(100);
    scheduler.hold[1] = 1'b0;
    drain(4000, "underrun cuts");
    check_credits_returned("underrun");
    check_counters("underrun");
  endtask

  // A key that the tables do not route, in the given start class unless it is negative.
  function automatic bit [63:0] unroutable_key(int start_class = -1);
    bit [63:0] key;
    bit        routed;
    int        oport;
    int        sl;
    int        dlid;
    do begin
      key = rng.next();
      for (int j = 0; j < 3 && start_class >= 0; j++) begin
        key[table_offset+j] = 1'(start_class >> j);
      end
      tables.route(key, table_offset, routed, oport, sl, dlid);
    end while (routed);
    return key;
  endfunction

  // 11. RING AND REGISTERS
  task automatic run_ring();
    int        unused_addresses [8] = '{'h04, 'h05, 'h06, 'h07, 'h1A, 'h20, 'h7F, 'hFF};
    int        vl_max [DATA_VLS];
    int        value;
    int        status;
    bit [15:0] result;
    bit        served;
    bit        lost;
    void'(vl_max_all(16, vl_max));
    for (int round = 0; round < 3; round++) begin
      value = rng.range(0, 65535);
      reg_write(REG_START_OFFSET, value & 63);
      reg_write(REG_MTU, value & 7);
      for (int v = 0; v < DATA_VLS; v++) begin
        reg_write(REG_VL_MAX + v, rng.range(0, 255));
      end
      reg_expect(REG_START_OFFSET, value & 63);
      reg_expect(REG_MTU, value & 7);
      for (int v = 0; v < DATA_VLS; v++) begin
        reg_expect(REG_VL_MAX + v, ring_regs[REG_VL_MAX + v]);
      end
    end
    foreach (unused_addresses[i]) begin
      reg_expect(unused_addresses[i], 0);
    end
    for (int node = 1; node < 16; node++) begin
      ring_access(1'b0, node, REG_START_OFFSET, 16'h5A5A, result, served, lost);
      ring_access(1'b1, node, REG_MTU, 16'h0003, result, served, lost);
    end
    reg_expect(REG_MTU, ring_regs[REG_MTU]);

    // frames back to back
    for (int i = 0; i < 24; i++) begin
      ring_post(1'b1, NODE, REG_VL_MAX + (i % 8), 16'(i));
      ring_post(1'b0, NODE + 1 + (i % 7), REG_CTRL, 16'(i));
    end
    ring_wait_all();
    for (int v = 0; v < DATA_VLS; v++) begin
      ring_regs[REG_VL_MAX + v] = 16'(16 + v);
      reg_expect(REG_VL_MAX + v, 16 + v);
    end

    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    enable_port(table_offset, 5, vl_max);
    reg_expect(REG_CTRL, 1);

    // an apply that changes more than the enable is rejected while enabled
    reg_write(REG_START_OFFSET, (table_offset + 5) % 62);
    apply(1'b1, 1'b1);
    scheduler.grant_delay = 1;
    for (int i = 0; i < 100; i++) begin
      send(packet_of(rng.range(0, 7), length_of(rng.range(16, 60)), random_key(5)));
    end
    drain(10000, "ring rejected apply");
    reg_write(REG_START_OFFSET, table_offset);
    apply(1'b1, 1'b0);

    // drained goes low while packets wait for grants
    scheduler.hold[2] = 1'b1;
    send(packet_of(2, 66, random_key(0)));
    core_cycles(100);
    reg_read(REG_STATUS, status);
    if (status[0]) begin
      fail("STATUS shows drained with a packet waiting for its grant");
    end
    scheduler.hold[2] = 1'b0;
    drain(2000, "ring drained");
    wait_drained("ring");
    check_credits_returned("ring");

    // disabling takes only the enable bit
    apply(1'b0, 1'b0);
    for (int i = 0; i < 10; i++) begin
      send(packet_of(rng.range(0, 7), 66, random_key(0)));
    end
    wait_sent(2000);
    core_cycles(50);
    check_counters("ring");
  endtask

  // 12. CUT PACKETS BACK TO BACK
  // Packets longer than PktLen are granted back to back, so that a cut
  // comes while the rest of an earlier one is still being freed. The
  // packet after each cut must start in the cycle after the cut beat.
  // PktLen 16 asks for three beats and cuts on an even beat, which leaves
  // the block of the cut beat to the rest. PktLen 24 asks for four and
  // cuts on an odd beat, so the rest starts at the next block.
  task automatic run_cuts();
    int vl_max [DATA_VLS];
    int pkt_len;
    int vl;
    void'(vl_max_all(0, vl_max));
    vl_max[0] = 60;
    vl_max[1] = 60;
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    enable_port(table_offset, 5, vl_max);
    scheduler.grant_delay = 1;
    for (int beats = 4; beats <= 16; beats += 4) begin
      foreach (scheduler.hold[v]) begin
        scheduler.hold[v] = 1'b1;
      end
      for (int i = 0; i < 4; i++) begin
        pkt_len = (i < 2) ? 16 : 24;
        send(build_packet(rng, packet_id, i % 2, 1, 3, 1, 1, 9, random_key(0), pkt_len,
                          packet_bytes_for_beats(beats + i / 2)));
        packet_id++;
      end
      send(packet_of(0, 66, random_key(0)));
      wait_sent(2000);
      core_cycles(60);
      foreach (scheduler.hold[v]) begin
        scheduler.hold[v] = 1'b0;
      end
      drain(4000, $sformatf("cuts of %0d beats", beats));
    end
    check_credits_returned("cuts");

    // Many cuts on VLs 1 to 7 with grants running, and packets of two and
    // three blocks between them, so that the rests of cut packets start on
    // every block in turn. A rest freed on the wrong VL leaves its own VL
    // short of credit at rest.
    vl_max = '{8, 24, 24, 16, 16, 12, 10, 10};
    change_maxima(vl_max);
    for (int i = 0; i < 600; i++) begin
      vl = rng.range(1, 7);
      if (rng.chance(30)) begin
        send(packet_of(vl, length_of(rng.chance(50) ? 16 : 40), random_key(0)));
      end
      pkt_len = rng.chance(50) ? 16 : 24;
      send(build_packet(rng, packet_id, vl, 1, 3, 1, 1, 9, random_key(0), pkt_len,
                        packet_bytes_for_beats(declared_beats(pkt_len) + rng.range(1, 6))));
      packet_id++;
    end
    drain(40000, "cuts on every block");
    check_credits_returned("cuts on every block");
    check_counters("cuts");
  endtask

  // 13. DESCRIPTOR STORE FULL
  // With every grant held, 3-beat packets of two blocks each come back to
  // back until the credits stop the sender, which fills 120 blocks and 60 of
  // the 64 descriptors, the most that maxima of 120 blocks admit, while the
  // last packets are still in lookup.
  task automatic check_delivered_once(string where, longint kept, longint earlier);
    if (model.delivered - earlier != kept) begin
      fail($sformatf("%s: %0d packets delivered, %0d kept", where, model.delivered - earlier, kept));
    end
    if (model.count[CNT_TX_PACKETS] != model.count[CNT_RX_PACKETS] - model.count[CNT_DROP_SHORT]
        - model.count[CNT_DROP_DISABLED] - model.count[CNT_DROP_VL] - model.count[CNT_DROP_HEADER]
        - model.count[CNT_DROP_HOP] - model.count[CNT_DROP_UNROUTABLE]) begin
      fail($sformatf("%s: %0d packets sent of %0d received less those dropped", where,
                     model.count[CNT_TX_PACKETS], model.count[CNT_RX_PACKETS]));
    end
  endtask

  task automatic check_held(string where, longint blocks, int packets);
    longint held;
    int     in_port;
    held = model.held_in - model.freed;
    in_port = model.pending_packets();
    $display("%s: %0d blocks held, %0d packets in the port, %0d waiting to be sent, most unused %0d",
             where, held, in_port, source.backlog(), model.max_sum_unused);
    if (held != blocks) begin
      fail($sformatf("%s: %0d blocks held with every grant held, expected %0d", where, held, blocks));
    end
    if (in_port != packets) begin
      fail($sformatf("%s: %0d packets held, expected %0d", where, in_port, packets));
    end
    if (source.backlog() == 0) begin
      fail($sformatf("%s: the sender was never stopped by credits", where));
    end
  endtask

  task automatic release_grants();
    scheduler.book = 1'b0;
    foreach (scheduler.hold[v]) begin
      scheduler.hold[v] = 1'b0;
    end
  endtask

  // Two-block packets that the maxima admit, on VLs 0, 3 and 6 or on all.
  function automatic int pairs_held(int vl_max[DATA_VLS], bit three);
    int pairs;
    pairs = 0;
    for (int v = 0; v < DATA_VLS; v++) begin
      if (!three || v % 3 == 0) begin
        pairs += vl_max[v] / 2;
      end
    end
    return pairs;
  endfunction

  task automatic run_descfull();
    int     vl_max [DATA_VLS];
    int     vls;
    longint earlier;
    void'(vl_max_all(16, vl_max));
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    enable_port(table_offset, 5, vl_max);
    source.reorder = 1'b1;
    scheduler.grant_delay = 1;

    // all eight VLs, then three of them, then all eight on a store that has wrapped
    for (int round = 0; round < 3; round++) begin
      vls = (round == 1) ? 3 : DATA_VLS;
      foreach (scheduler.hold[v]) begin
        scheduler.hold[v] = 1'b1;
      end
      earlier = model.delivered;
      for (int i = 0; i < 80; i++) begin
        send(packet_of((round == 1) ? 3 * (i % 3) : i % DATA_VLS, 66, random_key(0)));
      end
      core_cycles(1500);
      check_held($sformatf("DESCFULL round %0d", round), 2 * pairs_held(vl_max, round == 1), pairs_held(vl_max, round == 1));
      release_grants();
      drain(20000, "descfull");
      scheduler.book = 1'b1;
      check_delivered_once("descfull", 80, earlier);
      check_credits_returned("descfull");
    end
    check_counters("descfull");
  endtask

  // 14. PACKETS CUT AFTER TWO BEATS
  // A packet cut by a sop after exactly two beats is dropped as short once
  // it has taken its lookup, and its lookup result returns its credit
  // without a descriptor. With every grant held, more such packets than
  // descriptors come between 3-beat packets that fill 120 blocks and 60
  // descriptors, so a cut packet that takes or frees a descriptor loses or
  // repeats a kept one. Each cut comes from a single beat on
  // VL15, which is dropped as short and needs no credit, and some of the
  // cut packets are unroutable.
  task automatic cut_at_two(int vl, bit routed);
    ipp_packet packet;
    packet = packet_of(vl, 66, routed ? random_key(0) : unroutable_key());
    packet.length = 64;
    packet.no_eop = 1'b1;
    send(packet);
    send(packet_of(15, 30, random_key(0)));
  endtask

  function automatic void check_counter_step(string where, int opening[COUNTERS], int closing[COUNTERS],
                                             int counter, longint expected);
    int step;
    step = (closing[counter] - opening[counter]) & 'hFFFF;
    if (step != int'(expected & 'hFFFF)) begin
      fail($sformatf("%s: %s rose by %0d, expected %0d", where, counter_name(counter), step, expected));
    end
  endfunction

  task automatic run_desccut();
    int        vl_max [DATA_VLS];
    int        opening [COUNTERS];
    int        closing [COUNTERS];
    longint    earlier;
    longint    cuts_earlier;
    int        kept;
    int        cuts;
    void'(vl_max_all(16, vl_max));
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    enable_port(table_offset, 5, vl_max);
    scheduler.grant_delay = 1;

    // the second round runs on a store that has wrapped
    for (int round = 0; round < 2; round++) begin
      read_counters(opening);
      foreach (scheduler.hold[v]) begin
        scheduler.hold[v] = 1'b1;
      end
      earlier = model.delivered;
      cuts_earlier = model.cut_at_two;
      kept = 0;
      cuts = 0;

      // cuts with a kept packet after every third, 45 kept in all
      for (int i = 0; i < 136; i++) begin
        cut_at_two(i % DATA_VLS, i % 9 != 4);
        cuts++;
        if (i % 3 == 2) begin
          send(packet_of(kept % DATA_VLS, 66, random_key(0)));
          kept++;
        end
      end

      // each VL filled to eight kept packets, a cut ahead of each
      while (kept < 64) begin
        cut_at_two(kept % DATA_VLS, 1'b1);
        cuts++;
        send(packet_of(kept % DATA_VLS, 66, random_key(0)));
        kept++;
      end

      // one more on every VL, which waits for credits
      for (int v = 0; v < DATA_VLS; v++) begin
        send(packet_of(v, 66, random_key(0)));
        kept++;
      end

      core_cycles(3000);
      check_held($sformatf("DESCCUT round %0d", round), 2 * pairs_held(vl_max, 1'b0), pairs_held(vl_max, 1'b0));
      release_grants();
      drain(20000, "desccut");
      scheduler.book = 1'b1;
      wait_drained("desccut");
      $display("DESCCUT round %0d: %0d packets cut after two beats, %0d dropped so by the model, %0d kept",
               round, cuts, model.cut_at_two - cuts_earlier, kept);
      if (model.cut_at_two - cuts_earlier != cuts) begin
        fail($sformatf("desccut: %0d packets cut after two beats, the model saw %0d", cuts,
                       model.cut_at_two - cuts_earlier));
      end
      check_delivered_once("desccut", kept, earlier);
      check_credits_returned("desccut");

      // the port's own counters, against the traffic rather than the model
      read_counters(closing);
      check_counter_step("desccut", opening, closing, CNT_RX_PACKETS, 2 * cuts + kept);
      check_counter_step("desccut", opening, closing, CNT_DROP_SHORT, 2 * cuts);
      check_counter_step("desccut", opening, closing, CNT_DROP_UNROUTABLE, 0);
      check_counter_step("desccut", opening, closing, CNT_BAD_PACKETS, 0);
      check_counter_step("desccut", opening, closing, CNT_TX_PACKETS, kept);
    end
    check_counters("desccut");
  endtask

  // 15. PACKETS CUT SHORT ON THE LINK
  // The rest of a cut packet never arrives, so the partner's FCTBS runs
  // ahead of the blocks that the port counts. Each cut is followed by a
  // packet of the VL's whole maximum, which VL0 can send again only once
  // the MAC has added the lost blocks from FCTBS. Every fourth cut has no
  // eop and is ended by the sop of a packet on another VL, since its own
  // VL has no room for the next packet while it stays open. Over the run
  // VL0 counts past 4096 blocks.
  function automatic int whole_length(int blocks);
    return (blocks >= 66) ? 4162 : 64 * blocks - 2;
  endfunction

  task automatic run_linkcut();
    int        vl_max [DATA_VLS] = '{66, 16, 12, 8, 6, 5, 4, 3};
    int        vl;
    int        other;
    longint    earlier;
    longint    kept;
    longint    lost;
    longint    blocks_vl0;
    ipp_packet packet;
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    enable_port(table_offset, 5, vl_max);
    scheduler.grant_delay = 1;
    earlier = model.delivered;
    kept = 0;
    lost = source.lost_blocks;
    blocks_vl0 = 0;
    for (int round = 0; round < 48; round++) begin
      vl = (round % 3 == 2) ? rng.range(1, 7) : 0;
      packet = packet_of(vl, whole_length(vl_max[vl]), random_key(0));
      packet.link_beats = rng.range(1, packet.beats() - 1);
      if (round % 4 == 3 && packet.link_beats >= 3) begin
        packet.no_eop = 1'b1;
      end
      send(packet);
      kept += (packet.link_beats >= 3) ? 1 : 0;
      if (vl == 0) begin
        blocks_vl0 += packet.blocks();
      end
      if (packet.no_eop) begin
        other = (vl + rng.range(1, 7)) % DATA_VLS;
        send(packet_of(other, 66, random_key(0)));
        kept++;
      end
      send(packet_of(vl, whole_length(vl_max[vl]), random_key(0)));
      kept++;
      if (vl == 0) begin
        blocks_vl0 += 66;
      end
    end
    wait_sent(40000);
    drain(20000, "linkcut");
    $display("LINKCUT %0d blocks lost on the link, %0d blocks sent on VL0, %0d packets delivered of %0d kept",
             source.lost_blocks - lost, blocks_vl0, model.delivered - earlier, kept);
    check_delivered_once("linkcut", kept, earlier);
    check_credits_returned("linkcut");
    for (int v = 0; v < DATA_VLS; v++) begin
      if (source.available(v) != vl_max[v]) begin
        fail($sformatf("linkcut: the sender holds %0d credits on VL %0d at rest, maximum %0d",
                       source.available(v), v, vl_max[v]));
      end
    end
    check_counters("linkcut");
  endtask

  // 16. LATE THIRD BEATS
  // The result of a packet open at exactly two beats waits for its third
  // beat or its cut, so from LATE_IDLE idle cycles after the second beat
  // on, the third beat sets the deadline of the request. Gaps run on both
  // sides of that, some packets are also late at their second or fourth
  // beat, and most late packets have others back to back behind them.
  // Cuts at two beats come after as long idles and must be dropped as short.
  localparam int LATE_IDLE = LOOKUP_CAP - THIRD_BEAT_CAP - 1;

  int late_expected;

  function automatic bit key_routed(bit [63:0] key);
    bit hit;
    int oport;
    int sl;
    int dlid;
    tables.route(key, table_offset, hit, oport, sl, dlid);
    return hit;
  endfunction

  // Only a routed packet is requested, so only a routed one counts as late.
  task automatic send_late(ipp_packet packet, int third_idle);
    packet.idle_before[2] = third_idle;
    send(packet);
    if (third_idle >= LATE_IDLE && key_routed(packet.key)) begin
      late_expected++;
    end
  endtask

  task automatic late_packet(int vl, int length, int second_idle, int third_idle, int fourth_idle);
    ipp_packet packet;
    packet = packet_of(vl, length, random_key(0));
    packet.idle_before[1] = second_idle;
    packet.idle_before[3] = fourth_idle;
    send_late(packet, third_idle);
  endtask

  task automatic back_to_back(int vl, int count);
    for (int i = 0; i < count; i++) begin
      send(packet_of((vl + 1 + i) % DATA_VLS, 66 + 32 * rng.range(0, 3), random_key(0)));
    end
  endtask

  task automatic run_late();
    int        vl_max [DATA_VLS];
    int        gaps [16] = '{0, 1, 18, 19, 20, 32, 33, 34, 35, 36, 37, 41, 48, 59, 60, 0};
    int        lengths [3] = '{66, 98, 290};
    int        cut_gaps [7] = '{20, 32, 33, 34, 35, 40, 60};
    int        freeing [57] = '{3, 6, 0, 3, 7, 0, 3, 3, 5, 0, 3, 6, 7, 0, 3, 5, 7, 2, 4, 5, 7, 0, 3, 4, 6, 0, 3, 3, 6,
                                0, 1, 3, 5, 7, 0, 3, 4, 6, 0, 5, 4, 4, 6, 2, 2, 4, 5, 7, 1, 3, 2, 2, 2, 7, 7, 1, 2};
    int        vl;
    int        cuts;
    longint    cuts_earlier;
    ipp_packet packet;
    ipp_packet cutter;
    void'(vl_max_all(16, vl_max));
    load_random_table(40, 24, 40, rng.range(0, 21), 0);
    enable_port(table_offset, 5, vl_max);
    scheduler.grant_delay = 1;
    late_expected = 0;
    gaps[15] = rng.range(LATE_IDLE, 60);

    // alone, then with traffic behind
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 3; k++) begin
        vl = (i + 3 * k) % DATA_VLS;
        late_packet(vl, lengths[k], (k == 1) ? rng.range(1, 9) : 0, gaps[i], (k == 2) ? rng.range(0, 40) : 0);
        if (k == 0) begin
          drain(2000, "late alone");
        end else begin
          back_to_back(vl, 3);
        end
      end
    end
    drain(4000, "late");

    // late at the second and third beats together, and at the fourth alone
    for (int i = 0; i < 8; i++) begin
      late_packet(i, 66, rng.range(10, 30), rng.range(LATE_IDLE - 2, LATE_IDLE + 2), 0);
      late_packet((i + 4) % DATA_VLS, 290, 0, 0, rng.range(30, 60));
      back_to_back(i, 2);
    end
    drain(4000, "late second and fourth");

    // Cuts after long idles at two beats, by a sop on VL15 or on another
    // data VL, each followed by traffic and by a packet late at its third beat.
    cuts_earlier = model.cut_at_two;
    cuts = 0;
    for (int i = 0; i < 14; i++) begin
      vl = (i + 5) % DATA_VLS;
      packet = packet_of(vl, 66, (i % 5 == 3) ? unroutable_key() : random_key(0));
      packet.length = 64;
      packet.no_eop = 1'b1;
      packet.idle_before[1] = (i % 3 == 1) ? rng.range(1, 9) : 0;
      send(packet);
      cutter = packet_of((i % 2 == 0) ? 15 : (vl + rng.range(1, 7)) % DATA_VLS, 66, random_key(0));
      cutter.idle_before[0] = cut_gaps[i % 7];
      send(cutter);
      cuts++;
      back_to_back(vl, 4);
      late_packet(vl, 98, 0, rng.range(LATE_IDLE, 60), 0);
      back_to_back(vl, 2);
    end
    drain(4000, "late cuts");
    if (model.cut_at_two - cuts_earlier != cuts) begin
      fail($sformatf("late: %0d packets cut after two beats, the model dropped %0d so", cuts,
                     model.cut_at_two - cuts_earlier));
    end

    // The start classes of run classes in which a lookup finds the slot at
    // its start bank only in the cycle that it frees, with one packet late
    // at its third beat among them, at a new place in each round.
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 57; i++) begin
        packet = class_packet(i % DATA_VLS, (i == 14 || i == 16 || i == 55) ? 98 : 66, freeing[i], 0);
        send_late(packet, (i == 14 * round + 14) ? LATE_IDLE + round : 0);
      end
      drain(4000, "late classes");
    end

    $display("LATE %0d requests due by a late third beat, %0d expected, longest %0d cycles from that beat; %0d cut after two beats; %0d excused",
             model.third_beat_late, late_expected, model.max_third_beat, cuts, model.excused);
    if (model.third_beat_late != late_expected) begin
      fail($sformatf("late: %0d requests due by a late third beat, expected %0d", model.third_beat_late, late_expected));
    end
    if (model.excused > 0) begin
      fail($sformatf("late: %0d requests excused by backpressure, which this run does not apply", model.excused));
    end
    check_credits_returned("late");
    check_counters("late");
  endtask

  // 17. LONGEST RING WAIT
  // The arrival sequence that made the earlier greedy entry window wait
  // longest, as each lookup_valid cycle after the first with its start class.
  // There the lookup at cycle 528 waited 15 cycles for a slot at its start
  // bank. With booking on arrival no lookup waits more than 8 cycles, and
  // this sequence still congests the ring. The lookup_valid cycles are checked on the probe that
  // LOOKUP_PROBE builds in, which a netlist does not have. Without it the run
  // still checks every result and its latency at the pins, and it counts for
  // coverage and mutants. +wait_class gives the lookup at 528 another class.
  localparam int WAIT_LOOKUPS = 180;
  localparam int WAIT_CYCLE = 528;
  localparam int WAIT_ARRIVALS [WAIT_LOOKUPS][2] = '{
    '{0, 7}, '{4, 2}, '{7, 5}, '{11, 0}, '{14, 4}, '{17, 6}, '{20, 5}, '{23, 2}, '{26, 4}, '{29, 6},
    '{32, 0}, '{35, 3}, '{38, 4}, '{41, 5}, '{44, 7}, '{47, 2}, '{50, 4}, '{53, 5}, '{56, 7}, '{59, 1},
    '{62, 2}, '{65, 4}, '{68, 5}, '{71, 0}, '{74, 3}, '{77, 4}, '{80, 6}, '{83, 0}, '{86, 1}, '{89, 3},
    '{92, 4}, '{95, 5}, '{98, 0}, '{101, 3}, '{104, 4}, '{107, 6}, '{110, 0}, '{113, 1}, '{116, 3}, '{119, 5},
    '{122, 7}, '{125, 4}, '{128, 3}, '{131, 5}, '{134, 5}, '{137, 0}, '{140, 2}, '{143, 3}, '{146, 5}, '{149, 3},
    '{152, 1}, '{155, 3}, '{158, 4}, '{161, 7}, '{164, 4}, '{167, 2}, '{170, 2}, '{173, 4}, '{176, 0}, '{179, 0},
    '{182, 2}, '{185, 1}, '{188, 6}, '{191, 0}, '{194, 0}, '{197, 3}, '{200, 7}, '{203, 7}, '{206, 0}, '{209, 7},
    '{212, 5}, '{215, 7}, '{218, 7}, '{221, 1}, '{224, 4}, '{227, 6}, '{230, 6}, '{233, 7}, '{236, 4}, '{239, 5},
    '{242, 6}, '{245, 5}, '{248, 2}, '{251, 4}, '{254, 4}, '{257, 7}, '{260, 2}, '{263, 3}, '{266, 4}, '{269, 5},
    '{272, 0}, '{275, 1}, '{278, 2}, '{281, 6}, '{284, 7}, '{287, 1}, '{290, 3}, '{293, 4}, '{296, 7}, '{299, 0},
    '{302, 1}, '{305, 4}, '{308, 6}, '{311, 7}, '{314, 1}, '{317, 3}, '{320, 4}, '{323, 7}, '{326, 0}, '{329, 1},
    '{332, 4}, '{335, 6}, '{338, 7}, '{341, 1}, '{344, 3}, '{347, 4}, '{350, 7}, '{353, 0}, '{356, 0}, '{359, 4},
    '{362, 6}, '{365, 7}, '{368, 1}, '{371, 2}, '{374, 4}, '{377, 7}, '{380, 5}, '{384, 3}, '{387, 5}, '{390, 5},
    '{393, 0}, '{396, 2}, '{399, 0}, '{402, 6}, '{405, 6}, '{408, 0}, '{411, 4}, '{414, 4}, '{417, 6}, '{420, 5},
    '{423, 1}, '{426, 4}, '{429, 4}, '{432, 7}, '{435, 2}, '{438, 3}, '{441, 4}, '{444, 5}, '{447, 0}, '{450, 1},
    '{453, 3}, '{456, 6}, '{459, 7}, '{462, 1}, '{465, 3}, '{468, 4}, '{471, 7}, '{474, 0}, '{477, 1}, '{480, 4},
    '{483, 6}, '{486, 7}, '{489, 7}, '{492, 3}, '{495, 5}, '{498, 5}, '{501, 0}, '{504, 3}, '{507, 3}, '{510, 6},
    '{513, 6}, '{516, 0}, '{519, 3}, '{522, 4}, '{525, 7}, '{528, 2}, '{531, 7}, '{534, 0}, '{537, 7}, '{540, 1}
  };

  bit     wait_watch;
  longint wait_first_beat[$];
  longint wait_request[$];
  int     wait_request_vl[$];
  longint wait_lookup[$];
  longint wait_result[$];

  // Taken at the falling edge and counted as at the next rising edge, as the core cycle counts.
  always @(negedge clk) begin
    if (wait_watch) begin
      if (mac_rx_valid && mac_rx_sop) begin
        wait_first_beat.push_back(cycle + 1);
      end
      if (sched_req_valid) begin
        wait_request.push_back(cycle + 1);
        wait_request_vl.push_back(int'(sched_req_vl));
      end
`ifdef LOOKUP_PROBE
      if (dut.lookup_valid) begin
        wait_lookup.push_back(cycle + 1);
      end
      if (dut.result_valid) begin
        wait_result.push_back(cycle + 1);
      end
`endif
    end
  end

  int wait_class;

  function automatic int wait_class_of(int index);
    return (WAIT_ARRIVALS[index][0] == WAIT_CYCLE) ? wait_class : WAIT_ARRIVALS[index][1];
  endfunction

  task automatic check_wait_round(int round);
    int    lookups;
    int    latency;
    int    longest;
    int    longest_index;
    int    unit;
    int    misplaced;
    string text;
    if (wait_first_beat.size() != WAIT_LOOKUPS || wait_request.size() != WAIT_LOOKUPS) begin
      fail($sformatf("ringwait round %0d: %0d first beats and %0d requests, expected %0d of each",
                     round, wait_first_beat.size(), wait_request.size(), WAIT_LOOKUPS));
    end
    lookups = (wait_request.size() < wait_first_beat.size()) ? wait_request.size() : wait_first_beat.size();

    // requests in arrival order
    for (int i = 0; i < lookups; i++) begin
      if (wait_request_vl[i] != i % DATA_VLS) begin
        fail($sformatf("ringwait round %0d: request %0d on VL %0d, expected %0d", round, i, wait_request_vl[i],
                       i % DATA_VLS));
        break;
      end
    end

`ifdef LOOKUP_PROBE
    // lookup_valid cycles against the sequence
    if (wait_lookup.size() != WAIT_LOOKUPS || wait_result.size() != WAIT_LOOKUPS) begin
      fail($sformatf("ringwait round %0d: %0d lookups and %0d results at the lookup unit, expected %0d",
                     round, wait_lookup.size(), wait_result.size(), WAIT_LOOKUPS));
    end
    misplaced = 0;
    for (int i = 0; i < wait_lookup.size() && i < WAIT_LOOKUPS; i++) begin
      if (int'(wait_lookup[i] - wait_lookup[0]) != WAIT_ARRIVALS[i][0]) begin
        misplaced++;
        if (misplaced <= 3) begin
          fail($sformatf("ringwait round %0d: lookup %0d valid at +%0d, expected +%0d", round, i,
                         wait_lookup[i] - wait_lookup[0], WAIT_ARRIVALS[i][0]));
        end
      end
    end
    if (wait_lookup.size() > 0) begin
      text = "";
      for (int i = 0; i < 6 && i < wait_lookup.size(); i++) begin
        text = {text, $sformatf(" +%0d", wait_lookup[i] - wait_lookup[0])};
      end
      $display("RINGWAIT round %0d: first lookup_valid at cycle %0d (%0s), then at%s ..., %0d of %0d at their cycles",
               round, wait_lookup[0], (wait_lookup[0] % 2 == 0) ? "even" : "odd", text,
               wait_lookup.size() - misplaced, WAIT_LOOKUPS);
    end
`endif

    // the lookups around the longest wait
    for (int i = WAIT_LOOKUPS - 11; i < lookups; i++) begin
      unit = (i < wait_lookup.size() && i < wait_result.size()) ? int'(wait_result[i] - wait_lookup[i]) : -1;
      $display("RINGWAIT round %0d lookup %0d: +%0d class %0d, lookup unit %0d cycles, first beat %0d, request %0d, %0d cycles",
               round, i + 1, WAIT_ARRIVALS[i][0], wait_class_of(i), unit, wait_first_beat[i], wait_request[i],
               wait_request[i] - wait_first_beat[i]);
    end
    longest = 0;
    longest_index = 0;
    for (int i = 0; i < lookups; i++) begin
      latency = int'(wait_request[i] - wait_first_beat[i]);
      if (latency > longest) begin
        longest = latency;
        longest_index = i;
      end
    end
    $display("RINGWAIT round %0d: longest %0d cycles from first beat to request, lookup %0d at +%0d, cap %0d",
             round, longest, longest_index + 1, WAIT_ARRIVALS[longest_index][0], model.lookup_cap);
  endtask

  task automatic run_ringwait();
    int        vl_max [DATA_VLS];
    int        gap;
    int        idle;
    longint    first_push;
    ipp_packet packet;
    void'(vl_max_all(16, vl_max));
    load_random_table(40, 24, 40, rng.range(0, 21), 0);
    enable_port(table_offset, 5, vl_max);
    scheduler.grant_delay = 1;
    wait_class = 2;
    if ($value$plusargs("wait_class=%d", wait_class)) begin
      $display("RINGWAIT the lookup at +%0d takes class %0d", WAIT_CYCLE, wait_class);
    end

    // Requests leave only in every other cycle, so the second round starts
    // one cycle off the first to meet the other phase of the request slot.
    first_push = cycle;
    for (int round = 0; round < 2; round++) begin
      if (round == 1 && (cycle - first_push) % 2 == 0) begin
        core_cycles(1);
      end
      wait_first_beat.delete();
      wait_request.delete();
      wait_request_vl.delete();
      wait_lookup.delete();
      wait_result.delete();
      wait_watch = 1'b1;

      // a gap of four takes a 4-beat packet, a longer one idles
      idle = 0;
      for (int i = 0; i < WAIT_LOOKUPS; i++) begin
        gap = (i + 1 < WAIT_LOOKUPS) ? WAIT_ARRIVALS[i+1][0] - WAIT_ARRIVALS[i][0] : 3;
        packet = class_packet(i % DATA_VLS, (gap == 4) ? 98 : 66, wait_class_of(i), 0);
        packet.idle_before[0] = idle;
        send(packet);
        idle = gap - packet.beats();
      end
      drain(5000, "ringwait");
      wait_watch = 1'b0;
      check_wait_round(round);
    end

    check_credits_returned("ringwait");
    check_counters("ringwait");
    if (model.excused > 0) begin
      fail($sformatf("ringwait: %0d requests excused by backpressure, which this run does not apply", model.excused));
    end
    $display("FIGURE max_lookup_cycles %0d", model.max_lookup);
    $display("LOOKUP CAP %s: longest %0d cycles from first beat to request over both request slot phases, cap %0d, %0d errors",
             (bench_errors + model.errors == 0) ? "PASS" : "FAIL", model.max_lookup, model.lookup_cap,
             bench_errors + model.errors);
  endtask

  // 18. APPLY AGAINST CREDIT ALREADY GIVEN
  // An apply on a disabled, drained port is refused when the maxima add up
  // to more than 120 blocks, or when a VL holds more unused credit than its
  // new maximum, since advertised credit cannot be taken back.
  task automatic wait_backlog(int limit);
    for (int waited = 0; waited < limit && source.backlog() > 0; waited++) begin
      @(negedge clk);
    end
  endtask

  function automatic string unused_text();
    string text;
    text = "";
    for (int v = 0; v < DATA_VLS; v++) begin
      text = {text, $sformatf(" %0d", model.unused(v))};
    end
    return text;
  endfunction

  task automatic run_applycredit();
    int        vl_max [DATA_VLS];
    int        wider [DATA_VLS];
    int        status;
    ipp_packet packet;
    watchdog_cycles = 100000;
    void'(vl_max_all(0, vl_max));
    vl_max[0] = 64;
    vl_max[1] = 56;
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    enable_port(table_offset, 5, vl_max);
    scheduler.grant_delay = 1;
    check_credits_returned("applycredit first limits");
    apply(1'b0, 1'b0);
    wait_drained("applycredit");

    // 66 and 54 while VL 1 still holds 56 unused credits
    void'(vl_max_all(0, wider));
    wider[0] = 66;
    wider[1] = 54;
    configure(table_offset, 5, wider);
    if (!model.apply_refused(wider)) begin
      fail($sformatf("applycredit: maxima 66 and 54 would be taken with unused credits%s", unused_text()));
    end
    apply(1'b0, 1'b1);
    reg_read(REG_STATUS, status);
    $display("APPLYCREDIT 66 and 54 against unused%s: STATUS %02h", unused_text(), status);

    // Where they were taken, VL 0 stops short of a 4 KB packet. The packet
    // is then taken back from the sender, so the rest of the run goes on.
    if (!status[4]) begin
      apply(1'b1, 1'b0);
      packet = packet_of(0, 4162, random_key(0));
      send(packet);
      wait_backlog(4000);
      if (source.backlog() > 0) begin
        fail($sformatf("applycredit: 4 KB packet on VL 0 never sent under the maxima taken, unused%s",
                       unused_text()));
        source.queue.delete();
      end
      drain(8000, "applycredit taken");
      apply(1'b0, 1'b0);
      wait_drained("applycredit taken");
    end

    // the old maxima run as before
    configure(table_offset, 5, vl_max);
    reenable();
    for (int i = 0; i < 4; i++) begin
      send(packet_of(0, 66, random_key(0)));
      send(packet_of(1, 98, random_key(0)));
    end
    drain(4000, "applycredit old maxima");

    // VL 1 spends credit that is not returned before the port is disabled
    scheduler.hold[1] = 1'b1;
    send(packet_of(1, 66, random_key(0)));
    send(packet_of(1, 66, random_key(0)));
    wait_sent(2000);
    core_cycles(100);
    apply(1'b0, 1'b0);
    scheduler.hold[1] = 1'b0;
    drain(4000, "applycredit VL 1 spent");
    wait_drained("applycredit VL 1 spent");
    if (model.unused(1) > wider[1]) begin
      fail($sformatf("applycredit: VL 1 holds %0d unused credits after its packets, expected at most %0d",
                     model.unused(1), wider[1]));
    end

    // now within reach of every VL
    configure(table_offset, 5, wider);
    apply(1'b0, model.apply_refused(wider));
    reenable();
    packet = packet_of(0, 4162, random_key(0));
    send(packet);
    wait_backlog(4000);
    if (source.backlog() > 0) begin
      fail($sformatf("applycredit: 4 KB packet on VL 0 never sent after 66 and 54 were taken, unused%s",
                     unused_text()));
      source.queue.delete();
    end
    drain(8000, "applycredit 4 KB");
    core_cycles(100);
    check_credits_returned("applycredit 4 KB");

    // 121 blocks in all is one too many
    apply(1'b0, 1'b0);
    wait_drained("applycredit 121");
    wider[1] = 55;
    configure(table_offset, 5, wider);
    if (!model.apply_refused(wider)) begin
      fail("applycredit: maxima of 121 blocks would be taken");
    end
    apply(1'b0, 1'b1);
    wider[1] = 54;
    configure(table_offset, 5, wider);
    reenable();
    for (int i = 0; i < 4; i++) begin
      send(packet_of(1, 66, random_key(0)));
    end
    drain(4000, "applycredit end");
    check_counters("applycredit");
  endtask

  // 19. PACKET LEFT OPEN ON THE LINK
  // Three beats of a packet arrive without eop and the rest is lost on the
  // link, which the MAC returns to the sender as FCTBS moves on. The next
  // packet on the VL needs the whole maximum, so it comes only if the block
  // with the open packet's newest beat is left out of the VL's held blocks.
  // Its sop then ends the open packet, which leaves bad.
  task automatic open_hold(string where, int mtu, int pkt_len, int first_max, bit routed);
    int        vl_max [DATA_VLS];
    ipp_packet open_packet;
    void'(vl_max_all(2, vl_max));
    vl_max[0] = first_max;
    if (model.enabled) begin
      apply(1'b0, 1'b0);
      wait_drained(where);
    end
    configure(table_offset, mtu, vl_max);
    reenable();
    open_packet = packet_of(0, length_of(pkt_len), routed ? random_key(0) : unroutable_key());
    open_packet.link_beats = 3;
    open_packet.no_eop = 1'b1;
    send(open_packet);
    send(packet_of(0, length_of(pkt_len), random_key(0)));
    wait_backlog(3000);
    $display("OPENHOLD %s: VL 0 unused %0d of %0d with the packet open, %0d packets still to send",
             where, model.unused(0), first_max, source.backlog());
    if (source.backlog() > 0) begin
      fail($sformatf("openhold %s: next packet on VL 0 never sent, VL 0 unused %0d of its maximum %0d",
                     where, model.unused(0), first_max));
      source.queue.delete();
      send(packet_of(15, 66, random_key(0)));
    end
    drain(6000, where);
    check_credits_returned(where);
  endtask

  task automatic run_openhold();
    int vl_max [DATA_VLS];
    watchdog_cycles = 100000;
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    scheduler.grant_delay = 1;
    open_hold("routed", 1, 95, 6, 1'b1);
    open_hold("unroutable", 1, 95, 6, 1'b0);
    open_hold("4 KB", 5, 1040, 66, 1'b1);
    check_counters("openhold");
  endtask

  // 20. GRANT AGAINST A REQUEST STILL LEAVING
  // Packet A of VL 1 is granted, and packet B of VL 1 then takes A's freed
  // descriptor, so its request carries A's tag. A repeated grant of that
  // tag comes one cycle before B's request or in the same cycle, and must
  // be ignored and counted as bad. Each trial starts at the same phase of
  // the lookup ring and the request slot, so B's request cycle repeats, and
  // the repeated grant is moved across it from trial to trial.
  localparam int GRANT_PHASE = 72;

  task automatic grant_reset();
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    core_cycles(30);
    reenable();
  endtask

  task automatic run_grantlate();
    int        vl_max [DATA_VLS];
    int        steps [10] = '{-3, -2, -1, 0, 1, -1, 0, -2, -1, 0};
    longint    start;
    longint    granted_a;
    longint    repeated;
    longint    request_b;
    longint    lead;
    int        tag_a;
    int        tag_b;
    int        seen_before;
    int        seen_same;
    string     outcome;
    ipp_packet packet;
    watchdog_cycles = 100000;
    void'(vl_max_all(12, vl_max));
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    enable_port(table_offset, 5, vl_max);
    scheduler.grant_delay = 1;
    lead = 40;
    seen_before = 0;
    seen_same = 0;
    foreach (steps[trial]) begin
      while (cycle % GRANT_PHASE != 0) begin
        @(negedge clk);
      end
      start = cycle;
      request_cycles.delete();
      request_tags.delete();
      grant_cycles.delete();
      sop_cycles.delete();

      // A, granted by the scheduler
      send(packet_of(1, 66, random_key(0)));
      for (int waited = 0; waited < 200 && grant_cycles.size() == 0; waited++) begin
        @(negedge clk);
      end
      if (grant_cycles.size() == 0 || request_tags.size() == 0) begin
        fail($sformatf("grantlate trial %0d: packet A never requested and granted", trial));
        break;
      end
      scheduler.hold[1] = 1'b1;
      granted_a = grant_cycles[0];
      tag_a = request_tags[0];

      // B, with the repeated grant placed against its expected request
      send(packet_of(1, 66, random_key(0)));
      repeated = granted_a + lead + steps[trial];
      while (cycle < repeated - 2) begin
        @(negedge clk);
      end
      raw_grant_valid.push_back(1'b1);
      raw_grant_vl.push_back(1);
      raw_grant_tag.push_back(tag_a);
      for (int waited = 0; waited < 200 && (request_cycles.size() < 2 || cycle < repeated + 8); waited++) begin
        @(negedge clk);
      end
      if (request_cycles.size() < 2) begin
        fail($sformatf("grantlate trial %0d: packet B never requested", trial));
        break;
      end
      request_b = request_cycles[1];
      tag_b = request_tags[1];
      lead = request_b - granted_a;
      if (tag_b != tag_a) begin
        outcome = $sformatf("B took tag %0d, not A's", tag_b);
      end else if (request_b == repeated + 1) begin
        outcome = "request one cycle after the grant";
        seen_before++;
      end else if (request_b == repeated) begin
        outcome = "request in the grant's cycle";
        seen_same++;
      end else if (request_b < repeated) begin
        outcome = "grant after the request";
      end else begin
        outcome = "grant well before the request";
      end
      $display("GRANTLATE trial %0d at cycle %0d: A tag %0d granted %0d, repeated grant %0d, B tag %0d requested %0d: %s",
               trial, start, tag_a, granted_a, repeated, tag_b, request_b, outcome);

      // B must not leave on a grant that came before its request had left
      if (tag_b == tag_a && request_b >= repeated) begin
        foreach (sop_cycles[i]) begin
          if (sop_cycles[i] > granted_a + GRANT_TO_SOP) begin
            fail($sformatf("grantlate: packet B (VL 1 tag %0d, request at cycle %0d) left at cycle %0d on the grant of cycle %0d",
                           tag_b, request_b, sop_cycles[i], repeated));
            grant_reset();
            break;
          end
        end
      end
      scheduler.hold[1] = 1'b0;
      drain(4000, "grantlate");
      if (seen_before >= 2 && seen_same >= 2) begin
        break;
      end
    end
    $display("GRANTLATE %0d trials with the request one cycle after the grant, %0d with both in one cycle",
             seen_before, seen_same);
    if (seen_before == 0 || seen_same == 0) begin
      fail($sformatf("grantlate: request after the grant reached %0d times, in the grant's cycle %0d times",
                     seen_before, seen_same));
    end
    check_counters("grantlate");
  endtask

  // 21. BEATS WITHOUT SOP ON AN IDLE PORT
  // They are ignored, so the disabled port stays drained and each apply
  // takes every value. The ring and core clocks drift against each other,
  // so the applies meet the beats at either phase of the two-cycle pattern.
  // The beat at the head of raw_mac reaches the pins two edges on.
  task automatic beat_phase(int parity);
    @(negedge clk);
    if (raw_mac.size() > 0 && raw_mac[0].valid != ((cycle + 2) % 2 == parity)) begin
      raw_mac.push_front(idle_beat());
    end
  endtask

  task automatic run_idlebeats();
    int     vl_max [DATA_VLS];
    int     wider [DATA_VLS] = '{20, 16, 16, 16, 16, 12, 12, 12};
    int     status;
    int     reads;
    int     busy_reads;
    longint earlier [DATA_VLS];
    beat_t  beat;
    watchdog_cycles = 100000;
    void'(vl_max_all(8, vl_max));
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    enable_port(table_offset, 5, vl_max);
    scheduler.grant_delay = 1;
    for (int i = 0; i < 20; i++) begin
      send(packet_of(rng.range(0, 7), 66, random_key(0)));
    end
    drain(4000, "idlebeats traffic");
    apply(1'b0, 1'b0);
    wait_drained("idlebeats");

    for (int i = 0; i < 6000; i++) begin
      beat = idle_beat();
      if (i % 2 == 0) begin
        beat.valid = 1'b1;
        beat.data = {rng.next(), rng.next(), rng.next(), rng.next()};
        beat.par = lane_parity(beat.data);
      end
      raw_mac.push_back(beat);
    end
    reads = 0;
    busy_reads = 0;
    while (raw_mac.size() > 3000) begin
      reg_read(REG_STATUS, status);
      reads++;
      if (!status[0]) begin
        busy_reads++;
      end
    end
    $display("IDLEBEATS %0d STATUS reads during beats without sop, %0d with drained clear", reads, busy_reads);
    if (busy_reads > 0) begin
      fail($sformatf("idlebeats: drained clear in %0d of %0d STATUS reads while only beats without sop arrived",
                     busy_reads, reads));
    end

    // Applies that stay disabled, each with other maxima no lower than the
    // unused credit. The beats are put on even or odd cycles in pairs of
    // applies, so that the applies meet both phases of the beats whether the clocks drift or not.
    for (int round = 0; round < 6; round++) begin
      beat_phase(round / 2 % 2);
      void'(vl_max_all(8 + round, vl_max));
      configure(table_offset, 5, vl_max);
      apply(1'b0, 1'b0);
    end
    configure(table_offset, 5, wider);
    for (int v = 0; v < DATA_VLS; v++) begin
      earlier[v] = model.updates[v];
    end
    beat_phase(1);
    apply(1'b1, 1'b0);
    if (raw_mac.size() == 0) begin
      fail("idlebeats: beats without sop ended before the last apply");
    end
    core_cycles(40);
    for (int v = 0; v < DATA_VLS; v++) begin
      if (model.updates[v] == earlier[v] || model.unused(v) != wider[v]) begin
        fail($sformatf("idlebeats: VL %0d has %0d unused credits after its first limit, new maximum %0d",
                       v, model.unused(v), wider[v]));
      end
    end
    while (raw_mac.size() > 0) begin
      @(negedge clk);
    end
    for (int i = 0; i < 40; i++) begin
      send(packet_of(rng.range(0, 7), 66 + 32 * rng.range(0, 3), random_key(0)));
    end
    drain(6000, "idlebeats after");
    check_credits_returned("idlebeats");
    check_counters("idlebeats");
  endtask

  // 22. BYTE LENGTH AGAINST PKTLEN
  // The same beats as PktLen gives, but another even byte count at eop. The
  // VCRC is placed where the MAC's length puts it or where PktLen puts it.
  function automatic ipp_packet sized_packet(int pkt_len, int length, bit crc_at_pkt_len);
    ipp_packet packet;
    bit [15:0] crc;
    packet = build_packet(rng, packet_id, rng.range(0, 7), rng.range(0, 15), 3, rng.range(1, 65535),
                          rng.range(1, 65535), rng.range(2, 255), random_key(0), pkt_len, length);
    packet_id++;
    if (crc_at_pkt_len) begin
      crc = vcrc_of(packet.bytes, 4 * pkt_len);
      packet.bytes[4*pkt_len] = crc[15:8];
      packet.bytes[4*pkt_len+1] = crc[7:0];
    end
    return packet;
  endfunction

  task automatic run_bytelen();
    int     vl_max [DATA_VLS];
    int     opening [COUNTERS];
    int     closing [COUNTERS];
    int     pkt_len;
    int     beats;
    int     length;
    int     sent;
    longint earlier;
    watchdog_cycles = 100000;
    void'(vl_max_all(15, vl_max));
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    enable_port(table_offset, 5, vl_max);
    scheduler.grant_delay = 1;
    read_counters(opening);
    earlier = model.delivered;

    // PktLen 40 with 164 bytes, the VCRC over 162 at bytes 162 and 163
    send(sized_packet(40, 164, 1'b0));
    sent = 1;
    for (int i = 0; i < 24; i++) begin
      pkt_len = rng.range(20, 60);
      beats = declared_beats(pkt_len);
      do begin
        length = 32 * (beats - 1) + 2 * rng.range(1, 16);
      end while (length == length_of(pkt_len));
      send(sized_packet(pkt_len, length, i % 2 == 1));
      sent++;
    end
    drain(6000, "bytelen");
    read_counters(closing);
    check_counter_step("bytelen", opening, closing, CNT_TX_PACKETS, sent);
    check_counter_step("bytelen", opening, closing, CNT_BAD_PACKETS, sent);
    if (model.delivered - earlier != sent) begin
      fail($sformatf("bytelen: %0d packets delivered of %0d", model.delivered - earlier, sent));
    end
    check_credits_returned("bytelen");
    check_counters("bytelen");
  endtask

  // 23. PACKET LEFT OPEN AFTER ONE BEAT
  // One beat of a packet arrives without eop and the rest is lost on the
  // link. That beat waits for its drop decision, which only the next sop can
  // bring, and the next packet on the VL needs the whole maximum, so it comes
  // only if the VL is allowed one block for the waiting beat. Its sop then
  // drops the open packet as short.
  localparam int SEND_BOUND = 200;     // cycles for a packet that has its credit due

  task automatic open_first(string where, int vl, int mtu, int pkt_len, int first_max);
    int        vl_max [DATA_VLS];
    int        opening [COUNTERS];
    int        closing [COUNTERS];
    longint    earlier;
    int        waited;
    int        unused_seen;
    int        credits_seen;
    ipp_packet open_packet;
    ipp_packet whole;
    void'(vl_max_all(2, vl_max));
    vl_max[vl] = first_max;
    if (model.enabled) begin
      apply(1'b0, 1'b0);
      wait_drained(where);
    end
    configure(table_offset, mtu, vl_max);
    reenable();
    read_counters(opening);
    earlier = model.delivered;

    open_packet = packet_of(vl, length_of(pkt_len), random_key(0));
    open_packet.link_beats = 1;
    open_packet.no_eop = 1'b1;
    whole = packet_of(vl, length_of(pkt_len), random_key(0));
    if (whole.blocks() != first_max) begin
      fail($sformatf("openfirst %s: packet of %0d blocks for a maximum of %0d", where, whole.blocks(), first_max));
    end
    send(open_packet);
    send(whole);
    while (!open_packet.sent) begin
      @(negedge clk);
    end
    waited = 0;
    while (source.queue.size() > 0 && waited < SEND_BOUND) begin
      unused_seen = model.unused(vl);
      credits_seen = source.available(vl);
      @(negedge clk);
      waited++;
    end
    // A limit and the take that it allows fall on one edge, and the sender
    // has then spent the first block, which the port sees a cycle later.
    if (source.queue.size() == 0) begin
      unused_seen = model.unused(vl);
      credits_seen = source.available(vl) + 1;
    end
    $display("OPENFIRST %s: VL %0d unused %0d of %0d with one beat open, sender holds %0d, next packet %s after %0d cycles",
             where, vl, unused_seen, first_max, credits_seen, (source.queue.size() == 0) ? "taken" : "still waiting",
             waited);
    if (source.queue.size() > 0) begin
      fail($sformatf("openfirst %s: packet of %0d blocks on VL %0d not sent within %0d cycles, sender holds %0d credits",
                     where, whole.blocks(), vl, SEND_BOUND, credits_seen));
      source.queue.delete();
      send(packet_of(15, 66, random_key(0)));
      drain(6000, where);
      return;
    end
    drain(6000, where);
    check_credits_returned(where);
    for (int v = 0; v < DATA_VLS; v++) begin
      if (source.available(v) != vl_max[v]) begin
        fail($sformatf("openfirst %s: the sender holds %0d credits on VL %0d at rest, maximum %0d",
                       where, source.available(v), v, vl_max[v]));
      end
    end
    if (model.delivered - earlier != 1) begin
      fail($sformatf("openfirst %s: %0d packets delivered, expected 1", where, model.delivered - earlier));
    end
    read_counters(closing);
    check_counter_step(where, opening, closing, CNT_RX_PACKETS, 2);
    check_counter_step(where, opening, closing, CNT_DROP_SHORT, 1);
    check_counter_step(where, opening, closing, CNT_TX_PACKETS, 1);
    check_counter_step(where, opening, closing, CNT_BAD_PACKETS, 0);
  endtask

  task automatic run_openfirst();
    watchdog_cycles = 100000;
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    scheduler.grant_delay = 1;
    open_first("three beats", 5, 1, 16, 2);
    open_first("MTU 256", 0, 1, 95, 6);
    open_first("4 KB", 0, 5, 1040, 66);
    check_counters("openfirst");
  endtask

  // 24. VLS LEFT OVER THEIR MAXIMA
  // Maxima of 127 blocks are refused. Under 120, slow packets on seven VLs
  // whose grants are held span raises of their VLs, which leaves each VL one
  // block over its maximum until a block of it is freed. VL 2 must still get
  // its whole maximum back after each of its packets, and also for a packet
  // behind one of its own left open after one beat, which takes the last
  // spare block of the buffer.
  function automatic ipp_packet slow_packet(int vl, int pkt_len);
    ipp_packet packet;
    packet = packet_of(vl, length_of(pkt_len), random_key(0));
    for (int i = 1; i < packet.beats(); i++) begin
      packet.idle_before[i] = 1;
    end
    return packet;
  endfunction

  function automatic int over_maxima(string where, int vl_max[DATA_VLS]);
    int    over;
    int    excess;
    string text;
    over = 0;
    text = "";
    for (int v = 0; v < DATA_VLS; v++) begin
      excess = model.held_unused(v) - vl_max[v];
      text = {text, $sformatf(" VL%0d:%0d+%0d/%0d", v, model.held_in_vl[v] - model.freed_vl[v], model.unused(v),
                              vl_max[v])};
      if (excess == 1) begin
        over++;
      end
      if (excess > 1) begin
        fail($sformatf("vlwait %s: VL %0d holds %0d blocks and %0d unused credits, maximum %0d", where, v,
                       model.held_in_vl[v] - model.freed_vl[v], model.unused(v), vl_max[v]));
      end
    end
    $display("VLWAIT %s: %0d VLs one block over, held+unused/maximum%s", where, over, text);
    return over;
  endfunction

  task automatic whole_on_vl2(string where, int vl_max[DATA_VLS], bit open_ahead);
    ipp_packet packet;
    longint    delivered;
    int        waited;
    int        credits_seen;
    delivered = model.delivered_vl[2];
    if (open_ahead) begin
      packet = packet_of(2, length_of(111), random_key(0));
      packet.link_beats = 1;
      packet.no_eop = 1'b1;
      send(packet);
      while (!packet.sent) begin
        @(negedge clk);
      end
    end
    packet = packet_of(2, length_of(111), random_key(0));
    if (packet.blocks() != vl_max[2]) begin
      fail($sformatf("vlwait %s: packet of %0d blocks for a maximum of %0d", where, packet.blocks(), vl_max[2]));
    end
    send(packet);
    waited = 0;
    while (source.queue.size() > 0 && waited < SEND_BOUND) begin
      credits_seen = source.available(2);
      @(negedge clk);
      waited++;
    end
    if (source.queue.size() == 0) begin
      credits_seen = source.available(2) + 1;
    end
    $display("VLWAIT %s: VL 2 packet of %0d blocks %s after %0d cycles, sender holds %0d",
             where, packet.blocks(), (source.queue.size() == 0) ? "taken" : "still waiting", waited, credits_seen);
    if (source.queue.size() > 0) begin
      fail($sformatf("vlwait %s: VL 2 packet of its whole maximum not sent within %0d cycles, sender holds %0d credits",
                     where, SEND_BOUND, credits_seen));
      source.queue.delete();
      if (open_ahead) begin
        send(packet_of(15, 66, random_key(0)));
      end
      wait_backlog(SEND_BOUND);
      return;
    end
    for (waited = 0; waited < 2000 && model.delivered_vl[2] == delivered; waited++) begin
      @(negedge clk);
    end
    for (waited = 0; waited < SEND_BOUND && source.available(2) != vl_max[2]; waited++) begin
      @(negedge clk);
    end
    if (model.delivered_vl[2] == delivered || source.available(2) != vl_max[2]) begin
      fail($sformatf("vlwait %s: VL 2 delivered %0d packets and got %0d of its %0d credits back", where,
                     model.delivered_vl[2] - delivered, source.available(2), vl_max[2]));
    end
  endtask

  task automatic run_vlwait();
    int     refused [DATA_VLS] = '{40, 40, 7, 10, 10, 10, 5, 5};
    int     vl_max [DATA_VLS] = '{36, 36, 7, 10, 10, 10, 5, 6};
    int     lengths [DATA_VLS] = '{90, 110, 0, 90, 90, 90, 70, 70};
    int     status;
    int     over;
    longint earlier [DATA_VLS];
    watchdog_cycles = 200000;
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    scheduler.grant_delay = 1;

    // 127 blocks, refused without and then with the enable
    configure(table_offset, 5, refused);
    if (!model.apply_refused(refused)) begin
      fail("vlwait: maxima of 127 blocks would be taken");
    end
    apply(1'b0, 1'b1);
    reg_read(REG_STATUS, status);
    $display("VLWAIT apply of 127 blocks, disabled: STATUS %02h", status);
    if (status[4]) begin
      for (int v = 0; v < DATA_VLS; v++) begin
        earlier[v] = model.updates[v];
      end
      apply(1'b1, 1'b1);
      core_cycles(200);
      reg_read(REG_STATUS, status);
      $display("VLWAIT apply of 127 blocks, enabled: STATUS %02h", status);
      if (status[3] || !status[4]) begin
        fail($sformatf("vlwait: STATUS %02h after maxima of 127 blocks, expected disabled and rejected", status));
      end
      for (int v = 0; v < DATA_VLS; v++) begin
        if (model.updates[v] != earlier[v]) begin
          fail($sformatf("vlwait: VL %0d sent %0d credit updates after a rejected apply", v,
                         model.updates[v] - earlier[v]));
        end
      end
    end
    // a port that enabled with them is reset, so that the rest runs as specified
    if (status[3]) begin
      @(negedge clk);
      rst_n = 1'b0;
      core_cycles(5);
      @(negedge clk);
      rst_n = 1'b1;
      core_cycles(30);
    end

    // 120 blocks, and seven VLs left one block over with their grants held
    if (model.apply_refused(vl_max)) begin
      fail("vlwait: maxima of 120 blocks would be refused");
    end
    enable_port(table_offset, 5, vl_max);
    foreach (scheduler.hold[v]) begin
      scheduler.hold[v] = (v != 2);
    end
    for (int v = 0; v < DATA_VLS; v++) begin
      if (v != 2) begin
        send(slow_packet(v, lengths[v]));
      end
    end
    wait_sent(4000);
    core_cycles(100);
    over = over_maxima("grants held", vl_max);
    if (over != DATA_VLS - 1) begin
      fail($sformatf("vlwait: %0d of the seven VLs with grants held left one block over their maxima", over));
    end
    for (int v = 0; v < DATA_VLS; v++) begin
      earlier[v] = model.delivered_vl[v];
    end

    // VL 2 at its whole maximum, twice, then behind a packet open after one beat
    whole_on_vl2("first", vl_max, 1'b0);
    whole_on_vl2("second", vl_max, 1'b0);
    whole_on_vl2("behind one beat", vl_max, 1'b1);
    whole_on_vl2("last", vl_max, 1'b0);
    over = over_maxima("VL 2 done", vl_max);
    for (int v = 0; v < DATA_VLS; v++) begin
      if (v != 2 && model.delivered_vl[v] != earlier[v]) begin
        fail($sformatf("vlwait: VL %0d delivered a packet while its grants were held", v));
      end
    end

    release_grants();
    drain(10000, "vlwait");
    scheduler.book = 1'b1;
    check_credits_returned("vlwait");
    for (int v = 0; v < DATA_VLS; v++) begin
      if (source.available(v) != vl_max[v]) begin
        fail($sformatf("vlwait: the sender holds %0d credits on VL %0d at rest, maximum %0d",
                       source.available(v), v, vl_max[v]));
      end
    end
    check_counters("vlwait");
  endtask

  // 25. PACKET HELD OPEN AHEAD OF A GRANT
  // Packet X of VL 0 waits for its grant with every block held, and the
  // raise while it was open leaves VL 0 one block over its maximum. Packet
  // Y of VL 1 is granted at once, and the link leaves it open after a few
  // beats and loses the rest. X is granted behind Y. The link's next packet
  // Z of VL 0 needs more credit than VL 0 has, which only X can return, and
  // only Z's sop can end Y. Egress must cut Y on its held beat, at most
  // STALL_WINDOW (2) cycles after the later of its two due cycles.
  localparam int CUT_BOUND = 3000;     // cycles from the waiting grant to the cut and Z's sop

  function automatic ipp_entry entry_on(int vl);
    if (model.sending != null && model.sending.vl == vl) begin
      return model.sending;
    end
    foreach (model.granted[i]) begin
      if (model.granted[i].vl == vl) begin
        return model.granted[i];
      end
    end
    foreach (model.outstanding[i]) begin
      if (model.outstanding[i].vl == vl) begin
        return model.outstanding[i];
      end
    end
    return null;
  endfunction

  task automatic wait_sending(ipp_entry entry, int beats, int limit, string where);
    int waited;
    waited = 0;
    while ((entry == null || entry.tx_cycle.size() < beats) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d beats not sent within %0d cycles", where, beats, limit));
    end
  endtask

  task automatic held_setup(string where, int vl_max[DATA_VLS], output int opening[COUNTERS]);
    if (model.enabled) begin
      apply(1'b0, 1'b0);
      wait_drained(where);
    end
    configure(table_offset, 1, vl_max);
    reenable();
    read_counters(opening);
  endtask

  function automatic longint cut_due(ipp_entry held, int beats, ipp_entry behind);
    longint by_beat;
    longint by_grant;
    by_beat = held.tx_cycle[beats-2] + STALL_CYCLES;
    by_grant = behind.grant_cycle + STALL_GRANT_CYCLES;
    return (by_beat > by_grant) ? by_beat : by_grant;
  endfunction

  // The cut packet ends on its held beat, marked bad, and the packet behind starts in the next cycle.
  function automatic void check_cut(string where, ipp_entry held, int beats, ipp_entry behind);
    longint due;
    longint cut;
    if (behind == null || held.tx_cycle.size() < beats || behind.tx_cycle.size() == 0) begin
      fail($sformatf("%s: %0d of %0d beats of the held packet sent, packet behind %s", where, held.tx_cycle.size(),
                     beats, (behind == null || behind.tx_cycle.size() == 0) ? "not started" : "started"));
      return;
    end
    due = cut_due(held, beats, behind);
    cut = held.tx_cycle[beats-1];
    $display("HELDCUT %s: held beat %0d left at %0d, %0d cycles after beat %0d and %0d after the grant behind, due %0d, bad %0d, %0d beats sent, packet ended at the receive side at %0d",
             where, beats - 1, cut, cut - held.tx_cycle[beats-2], beats - 2, cut - behind.grant_cycle, due,
             held.tx_bad, held.tx_beats, held.rx_end_cycle);
    if (held.tx_beats != beats || !held.tx_bad) begin
      fail($sformatf("%s: cut packet sent %0d beats with xbar_tx_bad %0d, expected its %0d received beats and bad",
                     where, held.tx_beats, held.tx_bad, beats));
    end
    if (cut < due || cut > due + STALL_WINDOW) begin
      fail($sformatf("%s: held beat left at cycle %0d, due from %0d to %0d", where, cut, due, due + STALL_WINDOW));
    end
    if (behind.tx_cycle[0] != cut + 1) begin
      fail($sformatf("%s: packet behind the cut started at cycle %0d, cut at %0d", where, behind.tx_cycle[0], cut));
    end
  endfunction

  function automatic void check_whole(string where, ipp_entry entry, int beats);
    if (entry == null || entry.tx_beats != beats || entry.tx_bad || entry.stall_cut) begin
      fail($sformatf("%s: packet sent %0d beats with xbar_tx_bad %0d, expected %0d beats and good", where,
                     (entry == null) ? 0 : entry.tx_beats, (entry == null) ? 0 : entry.tx_bad, beats));
    end
  endfunction

  function automatic void check_rest(string where, int vl_max[DATA_VLS], int opening[COUNTERS], int closing[COUNTERS],
                                     int packets, int bad);
    for (int v = 0; v < DATA_VLS; v++) begin
      if (source.available(v) != vl_max[v]) begin
        fail($sformatf("%s: the sender holds %0d credits on VL %0d at rest, maximum %0d",
                       where, source.available(v), v, vl_max[v]));
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      case (i)
        CNT_RX_PACKETS, CNT_TX_PACKETS: check_counter_step(where, opening, closing, i, packets);
        CNT_BAD_PACKETS:                check_counter_step(where, opening, closing, i, bad);
        default:                        check_counter_step(where, opening, closing, i, 0);
      endcase
    end
  endfunction

  task automatic held_cut(string where, int first_max, int first_len, int open_len, int open_beats, int next_len);
    int        vl_max [DATA_VLS];
    int        opening [COUNTERS];
    int        closing [COUNTERS];
    longint    earlier;
    longint    cuts;
    int        waited;
    ipp_packet first;
    ipp_packet open_packet;
    ipp_packet next;
    ipp_entry  waiting;
    ipp_entry  held;
    void'(vl_max_all(2, vl_max));
    vl_max[0] = first_max;
    vl_max[1] = 6;
    held_setup(where, vl_max, opening);
    earlier = model.delivered;
    cuts = model.stall_cuts;
    scheduler.hold[0] = 1'b1;

    first = packet_of(0, length_of(first_len), random_key(0));
    open_packet = packet_of(1, length_of(open_len), random_key(0));
    open_packet.idle_before[0] = 21;
    open_packet.link_beats = open_beats;
    open_packet.no_eop = 1'b1;
    next = packet_of(0, length_of(next_len), random_key(0));
    send(first);
    send(open_packet);
    send(next);

    // X granted a few cycles after Y has started
    waited = 0;
    while (!(model.sending != null && model.sending.vl == 1) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    held = model.sending;
    waiting = entry_on(0);
    if (held == null || waiting == null) begin
      fail($sformatf("heldcut %s: packet on VL 1 %s, packet on VL 0 %s", where, (held == null) ? "never sent" : "sent",
                     (waiting == null) ? "never requested" : "requested"));
      scheduler.hold[0] = 1'b0;
      drain(6000, where);
      return;
    end
    core_cycles(4);
    scheduler.hold[0] = 1'b0;
    while (waiting.grant_cycle == 0 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end

    // both wait for each other until the cut
    $display("HELDCUT %s: VL 0 unused %0d, sender holds %0d, next packet needs %0d, %0d of %0d beats of the open packet sent",
             where, model.unused(0), source.available(0), next.blocks(), held.tx_cycle.size(), open_beats);
    if (source.available(0) >= next.blocks() || model.unused(0) >= next.blocks() || source.queue.size() == 0) begin
      fail($sformatf("heldcut %s: VL 0 holds %0d unused credits for a packet of %0d blocks", where, model.unused(0),
                     next.blocks()));
    end

    waited = 0;
    while (source.queue.size() > 0 && waited < CUT_BOUND) begin
      @(negedge clk);
      waited++;
    end
    if (source.queue.size() > 0) begin
      fail($sformatf("heldcut %s: next packet on VL 0 not sent within %0d cycles of the grant behind, VL 0 unused %0d, %0d beats of the open packet sent",
                     where, CUT_BOUND, model.unused(0), held.tx_cycle.size()));
      source.queue.delete();
      send(packet_of(15, 66, random_key(0)));
    end
    drain(6000, where);
    wait_drained(where);
    check_credits_returned(where);

    check_cut(where, held, open_beats, waiting);
    check_whole($sformatf("%s, packet behind", where), waiting, first.beats());
    check_whole($sformatf("%s, next packet", where), model.last_sent, next.beats());
    if (model.stall_cuts - cuts != 1) begin
      fail($sformatf("heldcut %s: %0d stall cuts, expected 1", where, model.stall_cuts - cuts));
    end
    if (model.delivered - earlier != 3) begin
      fail($sformatf("heldcut %s: %0d packets delivered, expected 3", where, model.delivered - earlier));
    end
    read_counters(closing);
    check_rest(where, vl_max, opening, closing, 3, 1);
  endtask

  // A legal packet P of VL 1 whose link pauses after a few beats, with the
  // grant of X behind it or with no grant waiting. The link is released at a
  // cycle counted from the beat ahead of the held one on xbar_tx_, so that
  // the held beat leaves four cycles inside the limit, or long past it.
  localparam int PAUSE_BEAT = 8;       // P's held beat
  localparam int RELEASE_TO_TX = 8;    // the next beat is at the pins 2 cycles after the release, and frees the held beat 6 later
  localparam int AIM_MARGIN = 4;       // cycles inside the limit for a pause that must not cut

  task automatic held_pause(string where, int hold_cycles, bit grant_behind);
    int        vl_max [DATA_VLS];
    int        opening [COUNTERS];
    int        closing [COUNTERS];
    longint    cuts;
    longint    previous;
    longint    gap;
    int        waited;
    bit        cut;
    ipp_packet first;
    ipp_packet paused_packet;
    ipp_entry  waiting;
    ipp_entry  held;
    void'(vl_max_all(2, vl_max));
    vl_max[0] = 6;
    vl_max[1] = 6;
    held_setup(where, vl_max, opening);
    cuts = model.stall_cuts;
    cut = grant_behind && hold_cycles >= STALL_CYCLES;
    scheduler.hold[0] = 1'b1;
    scheduler.book = 1'b0;

    first = packet_of(0, length_of(95), random_key(0));
    paused_packet = packet_of(1, length_of(95), random_key(0));
    if (grant_behind) begin
      send(first);
    end
    send(paused_packet);
    waited = 0;
    while (!(source.current == paused_packet && source.beat_index == PAUSE_BEAT + 1) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    source.paused = 1'b1;

    // X granted behind P, then P's beats up to the held one out
    while (!(model.sending != null && model.sending.vl == 1) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    held = model.sending;
    scheduler.hold[0] = 1'b0;
    wait_sending(held, PAUSE_BEAT, 200, where);
    if (held == null || held.tx_cycle.size() < PAUSE_BEAT) begin
      source.paused = 1'b0;
      scheduler.book = 1'b1;
      drain(6000, where);
      return;
    end
    previous = held.tx_cycle[PAUSE_BEAT-1];
    waiting = entry_on(0);

    while (cycle < previous + hold_cycles - RELEASE_TO_TX) begin
      @(negedge clk);
    end
    source.paused = 1'b0;
    drain(6000, where);
    wait_drained(where);
    scheduler.book = 1'b1;
    check_credits_returned(where);

    if (cut) begin
      check_cut(where, held, PAUSE_BEAT + 1, waiting);
      if (!held.rx_done || held.rx_end_cycle <= held.tx_cycle[PAUSE_BEAT]) begin
        fail($sformatf("heldpause %s: the rest of the cut packet ended at cycle %0d, before the cut", where,
                       held.rx_end_cycle));
      end
    end else begin
      gap = (held.tx_cycle.size() > PAUSE_BEAT) ? held.tx_cycle[PAUSE_BEAT] - previous : -1;
      $display("HELDPAUSE %s: held beat %0d left %0d cycles after beat %0d, grant behind %0d, %0d beats sent, bad %0d",
               where, PAUSE_BEAT, gap, PAUSE_BEAT - 1, grant_behind, held.tx_beats, held.tx_bad);
      check_whole(where, held, paused_packet.beats());
      if (gap != hold_cycles) begin
        fail($sformatf("heldpause %s: held beat left %0d cycles after the one before, aimed at %0d", where, gap,
                       hold_cycles));
      end
    end
    if (grant_behind) begin
      check_whole($sformatf("%s, packet behind", where), waiting, first.beats());
    end
    if (model.stall_cuts - cuts != (cut ? 1 : 0)) begin
      fail($sformatf("heldpause %s: %0d stall cuts, expected %0d", where, model.stall_cuts - cuts, cut ? 1 : 0));
    end
    read_counters(closing);
    check_rest(where, vl_max, opening, closing, grant_behind ? 2 : 1, 0);
  endtask

  task automatic run_heldcut();
    watchdog_cycles = 200000;
    load_random_table(32, 16, 48, rng.range(0, 61), 0);
    scheduler.grant_delay = 1;

    // The maxima only rise from case to case, because an apply is refused
    // while a VL holds more unused credit than its new maximum.
    held_cut("VL 0 at 3", 3, 31, 39, 3, 47);
    for (int beats = 3; beats <= 6; beats++) begin
      held_cut($sformatf("cut after %0d beats", beats), 6, 95, 95, beats, 95);
    end
    held_pause("short pause", STALL_CYCLES - AIM_MARGIN, 1'b1);
    held_pause("long pause", STALL_CYCLES + 300, 1'b1);
    held_pause("no grant behind", STALL_CYCLES + 300, 1'b0);
    check_counters("heldcut");
  endtask

  task automatic finish_run();
    int    total;
    string text;
    text = "";
    for (int i = 0; i < COUNTERS; i++) begin
      text = {text, $sformatf(" %s=%0d", counter_name(i), model.count[i])};
    end
    $display("COUNTS%s", text);
    total = bench_errors + model.errors;
    $display("EXCUSED %0d requests past the lookup cap (%0d behind a backlog), of %0d held back by the request limit",
             model.excused, model.excused_backlog, model.held_back);
    if (model.excused > 0) begin
      $display("EXCUSED longest %s", model.worst_excused_text);
    end
    $display("THIRD BEAT %0d requests due by a late third beat, longest %0d cycles from that beat, cap %0d",
             model.third_beat_late, model.max_third_beat, model.third_beat_cap);
    $display("RUN %s seed %0d: %0d cycles, %0d packets delivered, %0d errors",
             test_name, seed, cycle, model.delivered, total);
    $finish;
  endtask

  // The verdict is printed last, after the simulator's own $finish line.
  final begin
    if (bench_errors + model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test_name, bench_errors + model.errors);
    end
  end

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    mac_rx_valid = 1'b0;
    sched_gnt_valid = 1'b0;
    sched_gnt_slot = 1'b0;
    tw_valid = 1'b0;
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
    model = new("ipp_port", tables);
    window = new();
    source = new(rng);
    scheduler = new();
    watchdog_cycles = 400000;

    repeat (6) @(negedge ring_clk);
    @(negedge clk);
    started = 1'b1;
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    core_cycles(10);

    case (test_name)
      "workload": run_workload();
      "one_vl":   run_one_vl();
      "classes":  run_classes();
      "drops":    run_drops();
      "errors":   run_errors();
      "tables":   run_tables();
      "credits":  run_credits();
      "blocked":  run_blocked();
      "resets":   run_resets();
      "underrun": run_underrun();
      "ring":     run_ring();
      "cuts":     run_cuts();
      "descfull": run_descfull();
      "desccut":  run_desccut();
      "linkcut":  run_linkcut();
      "late":     run_late();
      "ringwait": run_ringwait();
      "applycredit": run_applycredit();
      "openhold": run_openhold();
      "grantlate": run_grantlate();
      "idlebeats": run_idlebeats();
      "bytelen":  run_bytelen();
      "openfirst": run_openfirst();
      "vlwait":   run_vlwait();
      "heldcut":  run_heldcut();
      default:    fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule

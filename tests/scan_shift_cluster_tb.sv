module scan_shift_cluster_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 81;
  localparam int PORTS = 8;
  localparam int LANES = 4;
  localparam int MARGIN = 128;          // pattern bits beyond the longest chain

  // CLOCKS
  // Shift runs both clocks at 10 ns. ring_clk trails clk by a quarter period, so the two
  // domains never switch in the same time step and a chain that strays across them
  // cannot pass by a race.
  logic clk;
  logic ring_clk;

  initial begin
    clk = 1'b0;
    forever #5.0 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #2.5;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // SHIFT MODE
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  ipp_cluster dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mac_rx_data     ({PORTS*256{1'b0}}),
    .mac_rx_valid    ({PORTS{1'b0}}),
    .mac_rx_sop      ({PORTS{1'b0}}),
    .mac_rx_eop      ({PORTS{1'b0}}),
    .mac_rx_err      ({PORTS{1'b0}}),
    .mac_rx_empty    ({PORTS*4{1'b0}}),
    .mac_rx_par      ({PORTS*8{1'b0}}),
    .mac_cred_valid  (),
    .mac_cred_vl     (),
    .mac_cred_limit  (),
    .xbar_tx_data    (),
    .xbar_tx_valid   (),
    .xbar_tx_sop     (),
    .xbar_tx_eop     (),
    .xbar_tx_bad     (),
    .xbar_tx_empty   (),
    .xbar_tx_par     (),
    .sched_req_valid (),
    .sched_req_port  (),
    .sched_req_vl    (),
    .sched_req_oport (),
    .sched_req_sl    (),
    .sched_req_beats (),
    .sched_req_tag   (),
    .sched_gnt_valid ({LANES{1'b0}}),
    .sched_gnt_port  ({LANES{1'b0}}),
    .sched_gnt_vl    ({LANES*3{1'b0}}),
    .sched_gnt_tag   ({LANES*6{1'b0}}),
    .ring_in_valid   (1'b0),
    .ring_in_last    (1'b0),
    .ring_in_data    (16'd0),
    .ring_out_valid  (),
    .ring_out_last   (),
    .ring_out_data   ()
  );

  // EXPECTED CHAINS
  // Lengths and polarity come from the netlists' own connections.
  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;

  initial begin
    automatic int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert[chain])) begin
        $display("SCAN SHIFT FAIL: no length or polarity given for chain %0d", chain);
        $fatal(1, "scan shift");
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + MARGIN;
  end

  // SHIFT
  // Bit t is driven at the falling edge of clk in cycle t and taken by the first flop
  // of each chain at the next rising edge of its own clock. The outputs are sampled at
  // the same falling edge, after both domains have settled.
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] seen [];

  function automatic int find_delay(int chain, bit inverted);
    for (int delay = 0; delay < cycles - MARGIN / 2; delay++) begin
      bit agrees = 1;
      for (int t = 0; t + delay < cycles && agrees; t++) begin
        agrees = seen[t + delay][chain] === (pattern[t][chain] ^ inverted);
      end
      if (agrees) begin
        return delay;
      end
    end
    return -1;
  endfunction

  function automatic int unknown_after(int chain, int from);
    int count = 0;
    for (int t = from; t < cycles; t++) begin
      count += $isunknown(seen[t][chain]);
    end
    return count;
  endfunction

  initial begin
    automatic int failures = 0;
    automatic longint flops = 0;
    int plain;
    int flipped;
    int measured;
    bit measured_invert;

    #1;
    pattern = new[cycles];
    seen = new[cycles];
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[t][chain] = $urandom_range(1);
      end
    end

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      scan_in = pattern[t];
    end

    $display("%5s %6s %7s %9s %7s", "chain", "flops", "cycles", "inverted", "X out");
    for (int chain = 0; chain < CHAINS; chain++) begin
      plain = find_delay(chain, 1'b0);
      flipped = find_delay(chain, 1'b1);
      measured = plain >= 0 ? plain : flipped;
      measured_invert = plain < 0 && flipped >= 0;
      flops += length[chain];
      if (measured < 0) begin
        $display("%5d %6d %7s %9s %7d", chain, length[chain], "none", "-", unknown_after(chain, length[chain]));
        failures++;
      end else begin
        $display("%5d %6d %7d %9s %7d", chain, length[chain], measured, measured_invert ? "yes" : "no",
                 unknown_after(chain, length[chain]));
        if (measured != length[chain] || measured_invert != invert[chain]) begin
          failures++;
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains of %0d flops shift through exactly their length in %0d cycles",
               CHAINS, flops, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains do not shift through exactly their length", failures, CHAINS);
      $error("scan shift");
    end
    $finish;
  end

endmodule

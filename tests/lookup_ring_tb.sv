module lookup_ring_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ipp_pkg::*;

  localparam int MOST = 4096;          // lookups of one case
  localparam int SEQUENCES = 16;

  // CLOCK AND DUT
  logic clk;

  initial begin
    clk = 1'b0;
    forever #0.4705 clk = ~clk;
  end

  logic         rst;
  logic         lookup_valid;
  logic [63:0]  lookup_key;
  logic         trie_wr_valid;
  logic [2:0]   trie_wr_bank;
  logic [5:0]   trie_wr_word;
  logic         trie_wr_ready;
  logic         result_valid;
  logic         result_hit;
  logic [7:0]   result_index;
  logic         busy;

  ipp_lookup dut (
    .clk              (clk),
    .rst              (rst),
    .cfg_start_offset (6'd0),
    .lookup_valid     (lookup_valid),
    .lookup_key       (lookup_key),
    .trie_wr_valid    (trie_wr_valid),
    .trie_wr_bank     (trie_wr_bank),
    .trie_wr_word     (trie_wr_word),
    .trie_wr_data     (256'd0),
    .trie_wr_ready    (trie_wr_ready),
    .result_valid     (result_valid),
    .result_hit       (result_hit),
    .result_index     (result_index),
    .busy             (busy)
  );

  // CASE
  int arrival [MOST];
  int start_class [MOST];
  int model_entry [MOST];
  int model_result [MOST];
  int lookups = 0;

  task automatic read_case(string path);
    int file;
    int fields;
    int values [4];
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("RING MODEL FAIL: cannot open %s", path);
      $fatal(1, "no case");
    end
    while (lookups < MOST) begin
      fields = $fscanf(file, "%d %d %d %d", values[0], values[1], values[2], values[3]);
      if (fields != 4) begin
        break;
      end
      arrival[lookups] = values[0];
      start_class[lookups] = values[1];
      model_entry[lookups] = values[2];
      model_result[lookups] = values[3];
      lookups++;
    end
    $fclose(file);
  endtask

  // MEASURED CYCLES
  // Cycle k runs from the k-th rising edge after the trie is written. Inputs
  // change and outputs are read at the falling edge inside it.
  int rtl_entry [MOST];
  int rtl_result [MOST];
  int cycle = -1;
  int next_arrival = 0;
  int results = 0;
  int strays = 0;

  // The entry bus carries a 4-bit sequence number, so an entry belongs to the
  // oldest lookup with that number that has not entered yet.
  function automatic int owner(logic [3:0] seq);
    for (int i = 0; i < next_arrival; i++) begin
      if (i % SEQUENCES == int'(seq) && rtl_entry[i] < 0) begin
        return i;
      end
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    if (cycle >= 0) begin
      if (dut.u_window.entry_valid) begin
        int i;
        i = owner(dut.u_window.entry_seq);
        if (i < 0) begin
          strays++;
        end else begin
          rtl_entry[i] = cycle;
        end
      end
      if (result_valid) begin
        if (results < lookups) begin
          rtl_result[results] = cycle;
        end else begin
          strays++;
        end
        results++;
      end

      lookup_valid = 1'b0;
      lookup_key = {$urandom, $urandom};
      if (next_arrival < lookups && arrival[next_arrival] == cycle) begin
        lookup_valid = 1'b1;
        lookup_key[2:0] = 3'(start_class[next_arrival]);
        next_arrival++;
      end
      cycle++;
    end
  end

  // RUN
  initial begin
    string path;
    int last;
    int entry_misses;
    int result_misses;
    int shown;
    int worst_wait;

    if (!$value$plusargs("case=%s", path)) begin
      path = "tests/cases/ring_witness.txt";
    end
    read_case(path);
    for (int i = 0; i < MOST; i++) begin
      rtl_entry[i] = -1;
      rtl_result[i] = -1;
    end

    rst = 1'b1;
    lookup_valid = 1'b0;
    lookup_key = '0;
    trie_wr_valid = 1'b0;
    trie_wr_bank = '0;
    trie_wr_word = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Root words of zero end every lookup at level 0, so no bank holds X.
    for (int bank = 0; bank < BANKS; bank++) begin
      trie_wr_valid = 1'b1;
      trie_wr_bank = 3'(bank);
      trie_wr_word = '0;
      #0.1;
      if (!trie_wr_ready) begin
        $fatal(1, "trie write refused on an idle ring");
      end
      @(negedge clk);
    end
    trie_wr_valid = 1'b0;
    repeat (2) @(negedge clk);

    @(posedge clk);
    cycle = 0;
    last = lookups > 0 ? model_result[lookups-1] : 0;
    while (cycle <= last + 40 && !(results >= lookups && !busy && cycle > arrival[lookups-1])) begin
      @(negedge clk);
    end

    entry_misses = 0;
    result_misses = 0;
    shown = 0;
    worst_wait = 0;
    for (int i = 0; i < lookups; i++) begin
      if (rtl_entry[i] != model_entry[i]) begin
        entry_misses++;
      end
      if (rtl_result[i] != model_result[i]) begin
        result_misses++;
      end
      if ((rtl_entry[i] != model_entry[i] || rtl_result[i] != model_result[i]) && shown < 10) begin
        $display("lookup %0d (arrival %0d, class %0d): entry %0d, model %0d; result %0d, model %0d",
                 i, arrival[i], start_class[i], rtl_entry[i], model_entry[i], rtl_result[i], model_result[i]);
        shown++;
      end
      if (rtl_entry[i] - 1 - arrival[i] > worst_wait) begin
        worst_wait = rtl_entry[i] - 1 - arrival[i];
      end
    end

    if (lookups > 0 && entry_misses == 0 && result_misses == 0 && strays == 0) begin
      $display("RING MODEL PASS: %0d lookups of %s enter and leave at the model's cycles (worst wait %0d)",
               lookups, path, worst_wait);
    end else begin
      $display("RING MODEL FAIL: %0d of %0d entries and %0d results off the model, %0d unexpected, in %s",
               entry_misses, lookups, result_misses, strays, path);
      $error("ring model");
    end
    $finish;
  end

endmodule

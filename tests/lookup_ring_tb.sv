module lookup_ring_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ipp_pkg::*;

  localparam int MOST = 4096;          // lookups of one case
  localparam int SEQUENCES = 16;
  localparam int WAIT_LIMIT = 8;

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
  logic [255:0] trie_wr_data;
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
    .trie_wr_data     (trie_wr_data),
    .trie_wr_ready    (trie_wr_ready),
    .result_valid     (result_valid),
    .result_hit       (result_hit),
    .result_index     (result_index),
    .busy             (busy)
  );

  // MODEL
  logic [7:0] model_valid;
  logic [3:0] model_seq [8];
  logic [3:0] model_wait;
  logic       model_lost;

  lookup_ring_model u_model (
    .clk           (clk),
    .rst           (rst),
    .lookup_valid  (lookup_valid),
    .arrival_class (lookup_key[2:0]),
    .entry_valid   (model_valid),
    .entry_seq     (model_seq),
    .arrival_wait  (model_wait),
    .lost          (model_lost)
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
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("RING MODEL FAIL: cannot open %s", path);
      $fatal(1, "no case");
    end
    while (lookups < MOST && $fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %d %d", values[0], values[1], values[2], values[3]);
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
  int rtl_bank [MOST];
  int rtl_result [MOST];
  int sim_entry [MOST];               // the cycle model's
  int sim_bank [MOST];
  int cycle = -1;
  int next_arrival = 0;
  int results = 0;
  int strays = 0;
  int wrong_results = 0;
  int lost = 0;

  // An entry carries a 4-bit sequence number, so it belongs to the oldest
  // lookup with that number that has not entered yet.
  function automatic int owner(logic [3:0] seq, ref int entered [MOST]);
    for (int i = 0; i < next_arrival; i++) begin
      if (i % SEQUENCES == int'(seq) && entered[i] < 0) begin
        return i;
      end
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    if (cycle >= 0) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (dut.u_window.entry_valid[bank]) begin
          int i;
          i = owner(dut.u_window.entry_seq[bank], rtl_entry);
          if (i < 0) begin
            strays++;
          end else begin
            rtl_entry[i] = cycle;
            rtl_bank[i] = bank;
          end
        end
        if (model_valid[bank]) begin
          int i;
          i = owner(model_seq[bank], sim_entry);
          if (i < 0) begin
            strays++;
          end else begin
            sim_entry[i] = cycle;
            sim_bank[i] = bank;
          end
        end
      end

      // Each result names its lookup by the root leaf it read (see RUN).
      if (result_valid) begin
        if (results < lookups) begin
          rtl_result[results] = cycle;
          if (!result_hit || int'(result_index) != 16 * start_class[results] + results % SEQUENCES) begin
            if (wrong_results < 10) begin
              $display("result %0d in cycle %0d: hit %0d, index %0d, expected lookup %0d (index %0d)",
                       results, cycle, result_hit, result_index, results,
                       16 * start_class[results] + results % SEQUENCES);
            end
            wrong_results++;
          end
        end else begin
          strays++;
        end
        results++;
      end

      if (model_lost) begin
        lost++;
      end
      lookup_valid = 1'b0;
      lookup_key = {$urandom, $urandom};
      if (next_arrival < lookups && arrival[next_arrival] == cycle) begin
        lookup_valid = 1'b1;
        lookup_key[2:0] = 3'(start_class[next_arrival]);
        lookup_key[63:60] = 4'(next_arrival % SEQUENCES);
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
    int bank_misses;
    int sim_misses;
    int result_misses;
    int late;
    int shown;
    int worst_wait;

    if (!$value$plusargs("case=%s", path)) begin
      path = "tests/cases/ring_witness.txt";
    end
    read_case(path);
    for (int i = 0; i < MOST; i++) begin
      rtl_entry[i] = -1;
      rtl_bank[i] = -1;
      rtl_result[i] = -1;
      sim_entry[i] = -1;
      sim_bank[i] = -1;
    end

    rst = 1'b1;
    lookup_valid = 1'b0;
    lookup_key = '0;
    trie_wr_valid = 1'b0;
    trie_wr_bank = '0;
    trie_wr_word = '0;
    trie_wr_data = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Every root entry is a leaf, so each lookup ends at level 0 and no bank
    // holds X. Entry n of bank b's root word gives index 16 b + n, and the top
    // key nibble is the arrival number, so a result names its lookup.
    for (int bank = 0; bank < BANKS; bank++) begin
      trie_wr_valid = 1'b1;
      trie_wr_bank = 3'(bank);
      trie_wr_word = '0;
      for (int n = 0; n < 16; n++) begin
        trie_wr_data[16*n +: 16] = {2'b01, 6'd0, 8'(16 * bank + n)};
      end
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

    // The case holds the script model's cycles, and the bank of every entry
    // is the start class.
    entry_misses = 0;
    bank_misses = 0;
    sim_misses = 0;
    result_misses = 0;
    late = 0;
    shown = 0;
    worst_wait = 0;
    for (int i = 0; i < lookups; i++) begin
      logic miss;
      if (rtl_entry[i] != model_entry[i]) begin
        entry_misses++;
      end
      if (rtl_bank[i] != start_class[i]) begin
        bank_misses++;
      end
      if (sim_entry[i] != rtl_entry[i] || sim_bank[i] != rtl_bank[i]) begin
        sim_misses++;
      end
      if (rtl_result[i] != model_result[i]) begin
        result_misses++;
      end
      if (rtl_entry[i] < 0 || rtl_entry[i] - 1 - arrival[i] > WAIT_LIMIT) begin
        late++;
      end
      miss = rtl_entry[i] != model_entry[i] || rtl_bank[i] != start_class[i] || sim_entry[i] != rtl_entry[i]
             || sim_bank[i] != rtl_bank[i] || rtl_result[i] != model_result[i];
      if (miss && shown < 10) begin
        $display("lookup %0d (arrival %0d, class %0d): entry %0d at bank %0d, case %0d, cycle model %0d at bank %0d; result %0d, case %0d",
                 i, arrival[i], start_class[i], rtl_entry[i], rtl_bank[i], model_entry[i], sim_entry[i], sim_bank[i],
                 rtl_result[i], model_result[i]);
        shown++;
      end
      if (rtl_entry[i] - 1 - arrival[i] > worst_wait) begin
        worst_wait = rtl_entry[i] - 1 - arrival[i];
      end
    end

    if (lookups > 0 && entry_misses == 0 && bank_misses == 0 && sim_misses == 0 && result_misses == 0
        && wrong_results == 0 && late == 0 && lost == 0 && strays == 0) begin
      $display("RING MODEL PASS: %0d lookups of %s enter and leave at the model's cycles and banks, results in arrival order (worst wait %0d)",
               lookups, path, worst_wait);
    end else begin
      $display("RING MODEL FAIL: %0d of %0d entries and %0d banks off the case, %0d off the cycle model, %0d results late or early, %0d out of order, %0d waits above %0d, %0d lost by the cycle model, %0d unexpected, in %s",
               entry_misses, lookups, bank_misses, sim_misses, result_misses, wrong_results, late, WAIT_LIMIT,
               lost, strays, path);
      $error("ring model");
    end
    $finish;
  end

endmodule

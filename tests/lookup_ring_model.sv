// The ring's cycle model, as the fixpoint search of the lookup ring follows it:
// the classes chosen in each of the last 17 cycles, where a lookup of class c is
// blocked when the one chosen j cycles ago has class c - j (mod 9); a window of
// 8 lookups in arrival order, from which the oldest one not blocked is chosen,
// the arrival of the cycle last; an arrival that finds the window full is lost,
// as in the RTL. Each lookup's age, the cycles since its arrival, is kept beside
// it and decides nothing.
module lookup_ring_model #(
  parameter int TAIL   = 17,
  parameter int WINDOW = 8
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       lookup_valid,
  input  logic [2:0] arrival_class,

  output logic       entry_valid,        // chosen in the cycle before
  output logic [2:0] entry_class,
  output logic [WINDOW-1:0] window_valid,
  output logic [2:0] window_class [WINDOW],
  output logic [5:0] window_age   [WINDOW],
  output logic [3:0] tail_class   [1:TAIL],   // 8: none chosen in that cycle
  output logic [5:0] tail_age     [1:TAIL],   // age of the lookup chosen then
  output logic       lost                     // an arrival finds the window full
);

  localparam logic [3:0] NONE = 4'd8;

  // CHOICE
  logic [8:0]      blocked;            // by class, and the gap's class 8 that none has
  logic [WINDOW:0] candidate;          // window entries in order, then the arrival
  logic [2:0]      candidate_class [WINDOW+1];
  logic [5:0]      candidate_age   [WINDOW+1];
  logic [WINDOW:0] free_candidate;
  logic [WINDOW:0] chosen;
  logic            any_chosen;
  logic [2:0]      chosen_class;
  logic [5:0]      chosen_age;

  always_comb begin
    blocked = '0;
    for (int j = 1; j <= TAIL; j++) begin
      if (tail_class[j] != NONE) begin
        blocked[(int'(tail_class[j]) + j) % 9] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      candidate[i] = window_valid[i];
      candidate_class[i] = window_class[i];
      candidate_age[i] = window_age[i];
    end
    candidate[WINDOW] = lookup_valid;
    candidate_class[WINDOW] = arrival_class;
    candidate_age[WINDOW] = '0;
    for (int i = 0; i <= WINDOW; i++) begin
      free_candidate[i] = candidate[i] & ~blocked[candidate_class[i]];
    end
    chosen = free_candidate & (~free_candidate + (WINDOW+1)'(1));
    any_chosen = |free_candidate;
    chosen_class = '0;
    chosen_age = '0;
    for (int i = 0; i <= WINDOW; i++) begin
      chosen_class |= {3{chosen[i]}} & candidate_class[i];
      chosen_age |= {6{chosen[i]}} & candidate_age[i];
    end
  end

  // NEXT STATE
  // Entries behind the chosen one move down one place, and an arrival that is
  // not chosen goes behind the last entry kept.
  logic [WINDOW-1:0] kept_valid;
  logic [2:0]        kept_class [WINDOW];
  logic [5:0]        kept_age   [WINDOW];
  logic [3:0]        kept_count;

  always_comb begin
    int k;
    k = 0;
    kept_valid = '0;
    for (int i = 0; i < WINDOW; i++) begin
      kept_class[i] = '0;
      kept_age[i] = '0;
    end
    for (int i = 0; i < WINDOW; i++) begin
      if (window_valid[i] && !chosen[i]) begin
        kept_valid[k] = 1'b1;
        kept_class[k] = window_class[i];
        kept_age[k] = window_age[i];
        k++;
      end
    end
    kept_count = 4'(k);
  end

  assign lost = candidate[WINDOW] && !chosen[WINDOW] && kept_count == 4'(WINDOW);

  function automatic logic [5:0] older(logic [5:0] age);
    return age == '1 ? age : age + 6'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 1; j <= TAIL; j++) begin
        tail_class[j] <= NONE;
        tail_age[j] <= '0;
      end
      window_valid <= '0;
      entry_valid <= 1'b0;
    end else begin
      tail_class[1] <= any_chosen ? {1'b0, chosen_class} : NONE;
      tail_age[1] <= any_chosen ? older(chosen_age) : '0;
      for (int j = 2; j <= TAIL; j++) begin
        tail_class[j] <= tail_class[j-1];
        tail_age[j] <= tail_class[j-1] == NONE ? '0 : older(tail_age[j-1]);
      end
      window_valid <= kept_valid;
      for (int i = 0; i < WINDOW; i++) begin
        window_class[i] <= kept_class[i];
        window_age[i] <= older(kept_age[i]);
      end
      if (candidate[WINDOW] && !chosen[WINDOW] && kept_count < 4'(WINDOW)) begin
        window_valid[kept_count[2:0]] <= 1'b1;
        window_class[kept_count[2:0]] <= arrival_class;
        window_age[kept_count[2:0]] <= 6'd1;
      end
      entry_valid <= any_chosen;
      entry_class <= chosen_class;
    end
  end

endmodule

// Entry window that books each arriving lookup a ring slot at its start bank.
module ipp_lookup_window
  import ipp_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [5:0]       cfg_start_offset,
  input  logic             lookup_valid,
  input  logic [63:0]      lookup_key,
  output logic [BANKS-1:0] entry_valid,     // lookup enters at this bank now
  output logic [63:0]      entry_key [BANKS],
  output logic [3:0]       entry_seq [BANKS],
  output logic             busy
);

  // A lookup holds its slot for two turns of the ring and may wait at most
  // WAIT_LIMIT cycles for a booking, so at most PENDING lookups wait at once
  // when arrivals come three or more cycles apart.
  localparam int POSITIONS  = RING_STAGES;
  localparam int HOLD       = 2 * RING_STAGES;
  localparam int WAIT_LIMIT = RING_STAGES - 1;
  localparam int PENDING    = 3;

  // ARRIVAL
  logic [2:0] arrival_class;
  logic [3:0] arrival_seq;

  assign arrival_class = 3'(lookup_key >> cfg_start_offset);

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_seq <= '0;
    end else if (lookup_valid) begin
      arrival_seq <= arrival_seq + 4'd1;
    end
  end

  // SLOT BOOKINGS
  // busy_for[p] counts the cycles until the slot now at ring position p may
  // be entered again; it moves with the slot.
  logic [4:0] busy_for [POSITIONS];

  // FIRST FREE SLOT AT THE START BANK
  // A wait of d enters at bank c in the cycle after next d, in the slot now at
  // position (c - 1 - d) mod 9.
  logic [WAIT_LIMIT:0] fits [BANKS];
  logic [WAIT_LIMIT:0] fits_arrival;
  logic [WAIT_LIMIT:0] chosen_wait;
  logic [3:0]          wait_cycles;
  logic                booked;
  logic [POSITIONS-1:0] book_position;

  always_comb begin
    for (int c = 0; c < BANKS; c++) begin
      for (int d = 0; d <= WAIT_LIMIT; d++) begin
        fits[c][d] = busy_for[(c + POSITIONS - 1 - d) % POSITIONS] <= 5'(d + 1);
      end
    end
  end

  assign fits_arrival = fits[arrival_class];
  assign chosen_wait  = fits_arrival & (~fits_arrival + 1'b1);
  assign booked       = lookup_valid & (|fits_arrival);

  always_comb begin
    wait_cycles   = '0;
    book_position = '0;
    for (int d = 0; d <= WAIT_LIMIT; d++) begin
      wait_cycles |= {4{chosen_wait[d]}} & 4'(d);
      for (int c = 0; c < BANKS; c++) begin
        book_position[(c + POSITIONS - 1 - d) % POSITIONS] |=
          booked & chosen_wait[d] & (arrival_class == 3'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < POSITIONS; p++) begin
        busy_for[p] <= '0;
      end
    end else begin
      for (int p = 0; p < POSITIONS; p++) begin
        if (book_position[p]) begin
          busy_for[(p + 1) % POSITIONS] <= 5'(HOLD) + 5'(wait_cycles);
        end else begin
          busy_for[(p + 1) % POSITIONS] <= busy_for[p] - 5'(busy_for[p] != '0);
        end
      end
    end
  end

  // WAITING LOOKUPS
  logic [PENDING-1:0] pending_valid;
  logic [3:0]         pending_wait  [PENDING];
  logic [2:0]         pending_class [PENDING];
  logic [BANKS-1:0]   pending_due   [PENDING];   // enters at this bank now
  logic [63:0]        pending_key   [PENDING];
  logic [3:0]         pending_seq   [PENDING];
  logic [PENDING-1:0] pending_free;
  logic [PENDING-1:0] pending_write;

  always_comb begin
    for (int i = 0; i < PENDING; i++) begin
      pending_free[i] = ~pending_valid[i] | (|pending_due[i]);
    end
  end

  assign pending_write = {PENDING{booked}} & pending_free & (~pending_free + 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
      for (int i = 0; i < PENDING; i++) begin
        pending_due[i] <= '0;
      end
    end else begin
      for (int i = 0; i < PENDING; i++) begin
        if (pending_write[i]) begin
          pending_valid[i] <= 1'b1;
          pending_due[i]   <= (wait_cycles == '0) ? BANKS'(1) << arrival_class : '0;
        end else if (|pending_due[i]) begin
          pending_valid[i] <= 1'b0;
          pending_due[i]   <= '0;
        end else begin
          pending_due[i]   <= {BANKS{pending_valid[i] && pending_wait[i] == 4'd1}}
                            & (BANKS'(1) << pending_class[i]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING; i++) begin
      if (pending_write[i]) begin
        pending_wait[i]  <= wait_cycles;
        pending_class[i] <= arrival_class;
        pending_key[i]   <= lookup_key;
        pending_seq[i]   <= arrival_seq;
      end else begin
        pending_wait[i]  <= pending_wait[i] - 4'(pending_wait[i] != '0);
      end
    end
  end

  // ENTRY AT EACH BANK
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      entry_valid[bank] = 1'b0;
      entry_key[bank]   = '0;
      entry_seq[bank]   = '0;
      for (int i = 0; i < PENDING; i++) begin
        entry_valid[bank] |= pending_due[i][bank];
        entry_key[bank]   |= {64{pending_due[i][bank]}} & pending_key[i];
        entry_seq[bank]   |= {4{pending_due[i][bank]}} & pending_seq[i];
      end
    end
  end

  assign busy = |pending_valid;

  // WINDOW CHECKS
  logic [BANKS-1:0] due_overlap;

  always_comb begin
    due_overlap = '0;
    for (int i = 0; i < PENDING; i++) begin
      for (int j = i + 1; j < PENDING; j++) begin
        due_overlap |= pending_due[i] & pending_due[j];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(lookup_valid && !(|fits_arrival)));
      assert (!(booked && !(|pending_free)));
      assert (due_overlap == '0);
    end
  end

endmodule

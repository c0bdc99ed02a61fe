// Cycle model of the lookup ring's slot booking, kept as a table of bookings.
module lookup_ring_model #(
  parameter int HOLD       = 18,
  parameter int WAIT_LIMIT = 8,
  parameter int BOOKINGS   = 18
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       lookup_valid,
  input  logic [2:0] arrival_class,

  output logic [7:0] entry_valid,         // a lookup enters at this bank now
  output logic [3:0] entry_seq [8],       // its arrival number, modulo 16
  output logic [3:0] arrival_wait,        // wait booked for this cycle's arrival
  output logic       lost                 // no slot within WAIT_LIMIT, or no free booking
);

  localparam int POSITIONS = 9;

  // BOOKINGS
  // A booking covers the cycles from its entry to HOLD - 1 after it. until counts
  // the cycles to the entry and goes negative while the lookup holds its slot.
  logic                booking_valid [BOOKINGS];
  logic [2:0]          booking_bank  [BOOKINGS];
  logic signed [6:0]   booking_until [BOOKINGS];
  logic [3:0]          booking_seq   [BOOKINGS];
  logic [3:0]          arrival_seq;

  // CANDIDATE WAITS
  // A wait d enters at the start bank in the cycle after next d. A booking at bank
  // b blocks it when both use the same slot, so the cycles between the two entries
  // match the bank distance modulo 9, and their holds overlap.
  logic [WAIT_LIMIT:0] blocked;
  logic                fits;
  int                  free_place;

  always_comb begin
    blocked = '0;
    for (int d = 0; d <= WAIT_LIMIT; d++) begin
      for (int i = 0; i < BOOKINGS; i++) begin
        int apart;
        apart = 1 + d - int'(booking_until[i]);
        if (booking_valid[i] && apart > -HOLD && apart < HOLD
            && (apart - int'(arrival_class) + int'(booking_bank[i]) + 4 * POSITIONS) % POSITIONS == 0) begin
          blocked[d] = 1'b1;
        end
      end
    end

    fits = 1'b0;
    arrival_wait = '0;
    for (int d = WAIT_LIMIT; d >= 0; d--) begin
      if (!blocked[d]) begin
        fits = 1'b1;
        arrival_wait = 4'(d);
      end
    end

    free_place = -1;
    for (int i = BOOKINGS - 1; i >= 0; i--) begin
      if (!booking_valid[i]) begin
        free_place = i;
      end
    end
  end

  assign lost = lookup_valid && (!fits || free_place < 0);

  // ENTRIES
  always_comb begin
    entry_valid = '0;
    for (int bank = 0; bank < 8; bank++) begin
      entry_seq[bank] = '0;
    end
    for (int i = 0; i < BOOKINGS; i++) begin
      if (booking_valid[i] && booking_until[i] == 0) begin
        entry_valid[booking_bank[i]] = 1'b1;
        entry_seq[booking_bank[i]] = booking_seq[i];
      end
    end
  end

  // NEXT STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_seq <= '0;
      for (int i = 0; i < BOOKINGS; i++) begin
        booking_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < BOOKINGS; i++) begin
        if (booking_valid[i]) begin
          booking_until[i] <= booking_until[i] - 7'sd1;
          if (booking_until[i] == 7'(1 - HOLD)) begin
            booking_valid[i] <= 1'b0;
          end
        end
      end
      if (lookup_valid) begin
        arrival_seq <= arrival_seq + 4'd1;
      end
      if (lookup_valid && !lost) begin
        booking_valid[free_place] <= 1'b1;
        booking_bank[free_place] <= arrival_class;
        booking_until[free_place] <= 7'(arrival_wait);
        booking_seq[free_place] <= arrival_seq;
      end
    end
  end

endmodule

// Sample-period slot counter locked to the input frame.
module frame_timer
  import patina_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,                   // for the checks alone
  input  logic                 pair_valid,
  input  logic                 pair_frame,
  input  logic [5:0]           pair_channel,
  input  logic                 refill_done_pulse,
  input  logic                 switch_pending,
  output logic [SLOT_BITS-1:0] slot,
  output logic                 locked,
  output logic                 output_valid,
  output logic                 frame_miss_pulse
);

  localparam logic [SLOT_BITS-1:0] WINDOW_FIRST = SLOT_BITS'(FRAME_SLOT - 1);
  localparam logic [SLOT_BITS-1:0] WINDOW_LAST = SLOT_BITS'(FRAME_SLOT + 1);
  localparam logic [SLOT_BITS-1:0] MISS_SLOT = SLOT_BITS'(FRAME_SLOT + 2);
  localparam logic [SLOT_BITS-1:0] LOCK_NEXT_SLOT = SLOT_BITS'(FRAME_SLOT + 1);
  localparam logic [3:0] VALID_PERIODS = 4'd15;

  // Channel 63's pair follows the frame pair by 2016 cycles. A period whose
  // pair is not there by the end of its window has lost words, and its beams
  // would mix two periods, so the check after the window is a miss as well. It
  // comes before channel 63 is read and before the period's first output word.
  localparam int LAST_PAIR_SLOT = (FRAME_SLOT + 2016) % SLOTS;
  localparam logic [SLOT_BITS-1:0] LAST_FIRST = SLOT_BITS'(LAST_PAIR_SLOT - 2);
  localparam logic [SLOT_BITS-1:0] LAST_LAST = SLOT_BITS'(LAST_PAIR_SLOT + 2);
  localparam logic [SLOT_BITS-1:0] LAST_CHECK_SLOT = SLOT_BITS'(LAST_PAIR_SLOT + 3);

  // The last bank write of a refill can leave the weight generator in the last
  // slot of the period, land in its bank at slot 2 and be read at slot 4 (one
  // cycle later in an east lane of the four-lane chip), and the done pulse and
  // switch_pending follow it by a few cycles. The output decision is therefore
  // taken at slot 8. Delays switch only where a bank set's period starts, so
  // nothing between slot 0 and slot 8 changes the beams of the period.
  localparam logic [SLOT_BITS-1:0] DECISION_SLOT = SLOT_BITS'(8);

  logic [SLOT_BITS-1:0] slot_q;
  logic                 locked_q;
  logic                 frame_seen_q;
  logic                 last_seen_q;
  logic [3:0]           locked_periods_q;
  logic                 refill_seen_q;
  logic                 frame_miss_q;
  logic                 decision_q;

  // FRAME CHECK
  logic frame;
  logic in_window;
  logic last_pair;
  logic miss;

  assign frame = pair_valid && pair_frame;
  assign in_window = (slot_q >= WINDOW_FIRST) && (slot_q <= WINDOW_LAST);
  assign last_pair = pair_valid && (pair_channel == 6'd63) && (slot_q >= LAST_FIRST) && (slot_q <= LAST_LAST);
  assign miss = locked_q && ((frame && !in_window) || (slot_q == MISS_SLOT && !frame_seen_q)
                             || (slot_q == LAST_CHECK_SLOT && !last_seen_q));

  // SLOT COUNTER AND LOCK
  // locked_periods_q counts the slot-0 starts since lock, so at its limit of 15
  // a delay of 14 reads the period of the locking frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
      locked_q <= 1'b0;
      frame_seen_q <= 1'b0;
      locked_periods_q <= '0;
      frame_miss_q <= 1'b0;
    end else begin
      frame_miss_q <= miss;
      if (!locked_q && frame) begin
        slot_q <= LOCK_NEXT_SLOT;
        locked_q <= 1'b1;
        frame_seen_q <= 1'b1;
        locked_periods_q <= '0;
      end else begin
        slot_q <= slot_q + 1'b1;
        if (miss) begin
          locked_q <= 1'b0;
          locked_periods_q <= '0;
        end else if (locked_q && slot_q == '0 && locked_periods_q != VALID_PERIODS) begin
          locked_periods_q <= locked_periods_q + 1'b1;
        end
        if (slot_q == MISS_SLOT) begin
          frame_seen_q <= 1'b0;
        end else if (frame && in_window) begin
          frame_seen_q <= 1'b1;
        end
      end
    end
  end

  // LAST PAIR SEEN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_seen_q <= 1'b0;
    end else if ((!locked_q && frame) || slot_q == LAST_CHECK_SLOT) begin
      last_seen_q <= 1'b0;
    end else if (last_pair) begin
      last_seen_q <= 1'b1;
    end
  end

  // At four lanes, channel 63's pair reaches the timer only inside its window
  // while locked, and no frame pair meets a set last_seen_q, because the flag
  // is cleared at the end of the window and a lock clears it too. The window's
  // upper bound and the lock condition of the clear then decide nothing. The
  // two-lane chip does not hold the first property after a reset in mid-traffic.
  // Both rest in shift, where the registers carry scan data.
  if (LANES == 4) begin : g_last_pair_checks
    last_pair_in_window: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
      $past(rst_n, 33) && locked_q && pair_valid && pair_channel == 6'd63
      |-> slot_q >= LAST_FIRST && slot_q <= LAST_CHECK_SLOT);
    last_seen_clear_at_frame: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
      $past(rst_n, 33) && locked_q && frame |-> !last_seen_q || slot_q == LAST_CHECK_SLOT);
  end

  // REFILL SEEN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_seen_q <= 1'b0;
    end else if (refill_done_pulse) begin
      refill_seen_q <= 1'b1;
    end
  end

  // OUTPUT DECISION
  // Taken at slot 8 for the beams computed from that period's slot 0, and
  // dropped at once by a miss. Once open the output stays open through later
  // pings, because the host ignores the beams of a refill during blanking.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_q <= 1'b0;
    end else if (miss) begin
      decision_q <= 1'b0;
    end else if (slot_q == DECISION_SLOT && !decision_q) begin
      decision_q <= locked_q && (locked_periods_q == VALID_PERIODS) && refill_seen_q && !switch_pending;
    end
  end

  assign slot = slot_q;
  assign locked = locked_q;
  assign output_valid = decision_q;
  assign frame_miss_pulse = frame_miss_q;

endmodule

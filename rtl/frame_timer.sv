// Sample-period slot counter locked to the input frame.
module frame_timer
  import patina_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pair_valid,
  input  logic                 pair_frame,
  input  logic                 refill_done_pulse,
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

  logic [SLOT_BITS-1:0] slot_q;
  logic                 locked_q;
  logic                 frame_seen_q;
  logic [3:0]           locked_periods_q;
  logic                 refill_seen_q;
  logic                 frame_miss_q;

  // FRAME CHECK
  logic frame;
  logic in_window;
  logic miss;

  assign frame = pair_valid && pair_frame;
  assign in_window = (slot_q >= WINDOW_FIRST) && (slot_q <= WINDOW_LAST);
  assign miss = locked_q && ((frame && !in_window) || (slot_q == MISS_SLOT && !frame_seen_q));

  // SLOT COUNTER AND LOCK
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

  // REFILL SEEN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_seen_q <= 1'b0;
    end else if (refill_done_pulse) begin
      refill_seen_q <= 1'b1;
    end
  end

  assign slot = slot_q;
  assign locked = locked_q;
  assign output_valid = locked_q && (locked_periods_q == VALID_PERIODS) && refill_seen_q;
  assign frame_miss_pulse = frame_miss_q;

endmodule

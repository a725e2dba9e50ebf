// Clock and four-phase handshake of the temperature sensor.
module sensor_if (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       request,
  output logic       busy,
  output logic       result_valid,
  output logic [9:0] result,
  output logic       done_pulse,
  output logic       ts_clk,
  output logic       ts_start,
  input  logic [9:0] ts_result,
  input  logic       ts_done
);

  localparam int FLUSH_PERIODS = 20;

  typedef enum logic [1:0] {
    FLUSH,
    IDLE,
    CONVERT,
    RELEASE
  } state_t;

  // SENSOR CLOCK
  logic [5:0] divider_q;
  logic       tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_q <= '0;
    end else begin
      divider_q <= divider_q + 6'd1;
    end
  end

  clock_hold u_ts_clk_hold (
    .clk_in    (divider_q[5]),
    .test_mode (test_mode),
    .clk_out   (ts_clk)
  );

  // The sensor samples start at the rising ts_clk edge (divider 31 to 32).
  // Start and the captures change at divider 0 to 1, half a period away, and
  // are timed as multicycle paths.
  assign tick = divider_q == 6'd0;

  // HANDSHAKE
  state_t     state_q;
  logic [4:0] flush_count_q;
  logic       pending_q;
  logic       done_q;
  logic [9:0] captured_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      captured_q <= '0;
    end else if (tick) begin
      done_q <= ts_done;
      captured_q <= ts_result;
    end
  end

  // The ts_clk to clk multicycle paths take the result on the 33rd clk edge
  // after the rising ts_clk edge that launched it, and no earlier. Shift has
  // no such paths.
  capture_phase: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    tick && $past(rst_n, 33) |-> $past(divider_q[5], 32) && !$past(divider_q[5], 33));

  // After reset the sensor may still be in a conversion, so start stays low
  // and done is ignored for 20 sensor periods and until done is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= FLUSH;
      flush_count_q <= '0;
      pending_q <= 1'b0;
      ts_start <= 1'b0;
      result_valid <= 1'b0;
      result <= '0;
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= 1'b0;
      if (request && state_q == IDLE) begin
        pending_q <= 1'b1;
      end
      if (tick) begin
        case (state_q)
          FLUSH: begin
            if (flush_count_q != 5'(FLUSH_PERIODS)) begin
              flush_count_q <= flush_count_q + 5'd1;
            end else if (!done_q) begin
              state_q <= IDLE;
            end
          end
          IDLE: begin
            if (pending_q) begin
              pending_q <= 1'b0;
              ts_start <= 1'b1;
              state_q <= CONVERT;
            end
          end
          CONVERT: begin
            if (done_q) begin
              ts_start <= 1'b0;
              result <= captured_q;
              result_valid <= 1'b1;
              done_pulse <= 1'b1;
              state_q <= RELEASE;
            end
          end
          default: begin
            if (!done_q) begin
              state_q <= IDLE;
            end
          end
        endcase
      end
    end
  end

  assign busy = (state_q != IDLE) | pending_q;

endmodule

// Behavioural model of the temperature sensor black box, with checks of its interface timing.
module temp_sensor (
  input        clk,
  input        start,
  output [9:0] result,
  output       done,
  inout        avdd,
  inout        avss
);

  timeunit 1ns;
  timeprecision 1ps;

  // SENSOR FIGURES
  localparam int CONVERSION_CYCLES = 12;
  localparam realtime SETUP = 20.0ns;
  localparam realtime HOLD = 5.0ns;
  localparam realtime OUTPUT_DELAY_MIN = 30.0ns;
  localparam realtime OUTPUT_DELAY_MAX = 40.0ns;
  localparam realtime LAUNCH_WINDOW = 10.0ns;   // a request rises this soon after clk falls
  localparam logic [9:0] FIRST_READING = 10'h155;
  localparam logic [9:0] READING_STEP = 10'd37;

  typedef enum logic [1:0] {IDLE, CONVERT, HOLD_RESULT} state_t;

  state_t state = IDLE;
  int cycles = 0;
  int unsigned conversions = 0;                 // conversions begun since start was first seen low
  bit armed = 1'b0;                             // start seen low at a rising edge after time zero
  bit aborted = 1'b0;
  logic [9:0] reading = '0;
  logic [9:0] result_out = '0;
  logic done_out = 1'b0;
  realtime last_rise = -1.0us;
  realtime last_fall = -1.0us;
  realtime last_start_change = -1.0us;
  bit request_waiting = 1'b0;                   // start rose and no rising edge has sampled it yet
  bit request_in_window = 1'b0;
  realtime request_delay = 0.0;

  assign result = result_out;
  assign done = done_out;

  function automatic realtime output_delay();
    return OUTPUT_DELAY_MIN + real'($urandom_range(100)) / 100.0 * (OUTPUT_DELAY_MAX - OUTPUT_DELAY_MIN);
  endfunction

  // CONVERSION
  // A conversion counts only once start has been seen low at a rising edge.
  // Until the chip's first reset has acted, start comes from the simulator's
  // start state, and a conversion begun there would shift every reading.
  always @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start === 1'b0 && $realtime > 0.0)
          armed = 1'b1;
        else if (start && armed) begin
          reading = FIRST_READING + 10'(conversions) * READING_STEP;
          conversions++;
          aborted = 1'b0;
          cycles = 0;
          state = CONVERT;
        end
      end
      CONVERT: begin
        restart_in_conversion: assert (!(start && aborted))
          else $error("temp_sensor: start rose again before the abandoned conversion ended");
        if (!start)
          aborted = 1'b1;
        cycles++;
        if (cycles == CONVERSION_CYCLES) begin
          state = HOLD_RESULT;
          drive_result(reading, 1'b1);
        end
      end
      HOLD_RESULT: begin
        restart_with_done: assert (!(start && aborted))
          else $error("temp_sensor: start rose again while done was still high");
        if (!start) begin
          state = IDLE;
          drive_result(reading, 1'b0);
        end
      end
      default: state = IDLE;
    endcase
  end

  task automatic drive_result(input logic [9:0] value, input logic flag);
    fork
      begin
        // Outputs are unknown until the output delay has passed, so a capture that comes too early takes X.
        result_out = 'x;
        done_out = 1'bx;
        #(output_delay());
        result_out = value;
        done_out = flag;
      end
    join_none
  endtask

  // INTERFACE CHECKS
  // Edges at time zero come from the start state, not from the interface, so they are not judged.
  // A rising start is held to the launch window at the edge that samples it, since a start that moves while
  // the clock is held low, as in test mode, reaches no conversion.
  always @(posedge clk) begin
    if ($realtime > 0.0) begin
      start_setup: assert ($realtime - last_start_change >= SETUP)
        else $error("temp_sensor: start moved %0.3f ns before the rising clock edge", $realtime - last_start_change);
      start_phase: assert (!request_waiting || request_in_window)
        else $error("temp_sensor: start moved %0.3f ns after the falling clock edge, outside its launch window", request_delay);
      request_waiting = 1'b0;
      last_rise = $realtime;
    end
  end

  always @(negedge clk)
    if ($realtime > 0.0)
      last_fall = $realtime;

  // A chip reset clears start and the clock divider together, so a change of start at the instant that clk
  // falls is a reset and is outside the interface timing. Only a rising start is held to the launch window,
  // because a reset can lower start at any time.
  always @(start) begin
    automatic bit clock_falls_now = clk == 1'b0 && (last_rise > last_fall || last_fall == $realtime);
    automatic realtime low_since = clock_falls_now ? $realtime : last_fall;
    if (clock_falls_now)
      request_waiting = 1'b0;
    if ($realtime > 0.0 && last_rise >= 0.0 && !clock_falls_now) begin
      start_hold: assert ($realtime - last_rise >= HOLD)
        else $error("temp_sensor: start moved %0.3f ns after the rising clock edge", $realtime - last_rise);
      request_waiting = start;
      request_in_window = clk == 1'b0 && $realtime - low_since <= LAUNCH_WINDOW;
      request_delay = $realtime - low_since;
    end
    if ($realtime > 0.0)
      last_start_change = $realtime;
  end

endmodule

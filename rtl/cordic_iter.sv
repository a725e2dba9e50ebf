// Iterative CORDIC giving the sine of a binary angle in 18 cycles.
module cordic_iter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic [15:0]        theta,
  output logic               busy,
  output logic               done,
  output logic signed [15:0] sine
);

  localparam logic signed [17:0] GAIN = 18'sd39797;   // CORDIC gain correction, Q1.16

  logic signed [19:0] folded_angle;
  logic               folded_flip;
  logic [3:0]         angle_index;
  logic [19:0]        angle;
  logic [19:0]        angle_q;                  // arctangent of the coming iteration
  logic signed [15:0] sine_next;

  logic               running_q;
  logic               finish_q;
  logic [3:0]         iteration_q;
  logic               flip_q;
  logic signed [17:0] x_q;
  logic signed [17:0] y_q;
  logic signed [19:0] z_q;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;

  cordic_fold u_fold (
    .theta (theta),
    .angle (folded_angle),
    .flip  (folded_flip)
  );

  assign angle_index = start ? 4'd0 : iteration_q + 4'd1;

  cordic_angle u_angle (
    .index (angle_index),
    .angle (angle)
  );

  cordic_round u_round (
    .value  (y_q),
    .flip   (flip_q),
    .result (sine_next)
  );

  assign x_shifted = x_q >>> iteration_q;
  assign y_shifted = y_q >>> iteration_q;

  // ITERATIONS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      finish_q <= 1'b0;
      iteration_q <= '0;
      flip_q <= 1'b0;
      x_q <= '0;
      y_q <= '0;
      z_q <= '0;
      angle_q <= '0;
    end else if (clear) begin
      running_q <= 1'b0;
      finish_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      finish_q <= 1'b0;
      iteration_q <= '0;
      flip_q <= folded_flip;
      x_q <= GAIN;
      y_q <= '0;
      z_q <= folded_angle;
      angle_q <= angle;
    end else if (running_q) begin
      angle_q <= angle;
      iteration_q <= iteration_q + 4'd1;
      running_q <= iteration_q != 4'd15;
      finish_q <= iteration_q == 4'd15;
      if (z_q[19]) begin
        x_q <= x_q + y_shifted;
        y_q <= y_q - x_shifted;
        z_q <= z_q + signed'(angle_q);
      end else begin
        x_q <= x_q - y_shifted;
        y_q <= y_q + x_shifted;
        z_q <= z_q - signed'(angle_q);
      end
    end else begin
      finish_q <= 1'b0;
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      sine <= '0;
    end else begin
      done <= finish_q & ~clear;
      if (finish_q) begin
        sine <= sine_next;
      end
    end
  end

  assign busy = running_q | finish_q;

endmodule

// Pipelined CORDIC giving the cosine and sine of a binary angle each cycle.
module cordic_pipe #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                in_valid,
  input  logic [15:0]         in_theta,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                late_valid,    // in the last iteration stage
  output logic [TAG_BITS-1:0] late_tag,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic signed [15:0]  out_cos,
  output logic signed [15:0]  out_sin
);

  localparam int ITERATIONS = 16;
  localparam logic signed [17:0] GAIN = 18'sd39797;   // CORDIC gain correction, Q1.16

  logic signed [19:0] folded_angle;
  logic               folded_flip;

  logic signed [17:0] x [ITERATIONS+1];
  logic signed [17:0] y [ITERATIONS+1];
  logic signed [19:0] z [ITERATIONS+1];

  logic                valid_q [ITERATIONS+2];
  logic                flip_q  [ITERATIONS+1];
  logic [TAG_BITS-1:0] tag_q   [ITERATIONS+2];

  logic signed [15:0] cos_next;
  logic signed [15:0] sin_next;

  // ANGLE FOLD
  cordic_fold u_fold (
    .theta (in_theta),
    .angle (folded_angle),
    .flip  (folded_flip)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z[0] <= '0;
    end else begin
      z[0] <= folded_angle;
    end
  end

  assign x[0] = GAIN;
  assign y[0] = '0;

  // ITERATIONS
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_stage
    cordic_stage #(
      .SHIFT  (i),
      .Z_BITS (19 - i)
    ) u_stage (
      .clk   (clk),
      .rst_n (rst_n),
      .x_in  (x[i]),
      .y_in  (y[i]),
      .z_in  (z[i]),
      .x_out (x[i+1]),
      .y_out (y[i+1]),
      .z_out (z[i+1])
    );
  end

  // OUTPUT ROUNDING
  cordic_round u_round_cos (
    .value  (x[ITERATIONS]),
    .flip   (flip_q[ITERATIONS]),
    .result (cos_next)
  );

  cordic_round u_round_sin (
    .value  (y[ITERATIONS]),
    .flip   (flip_q[ITERATIONS]),
    .result (sin_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_cos <= '0;
      out_sin <= '0;
    end else begin
      out_cos <= cos_next;
      out_sin <= sin_next;
    end
  end

  // VALID, FLIP AND TAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= ITERATIONS + 1; stage++) begin
        valid_q[stage] <= 1'b0;
        tag_q[stage] <= '0;
      end
      for (int stage = 0; stage <= ITERATIONS; stage++) begin
        flip_q[stage] <= 1'b0;
      end
    end else begin
      valid_q[0] <= in_valid & ~clear;
      tag_q[0] <= in_tag;
      flip_q[0] <= folded_flip;
      for (int stage = 1; stage <= ITERATIONS + 1; stage++) begin
        valid_q[stage] <= valid_q[stage-1] & ~clear;
        tag_q[stage] <= tag_q[stage-1];
      end
      for (int stage = 1; stage <= ITERATIONS; stage++) begin
        flip_q[stage] <= flip_q[stage-1];
      end
    end
  end

  assign late_valid = valid_q[ITERATIONS];
  assign late_tag = tag_q[ITERATIONS];
  assign out_valid = valid_q[ITERATIONS+1];
  assign out_tag = tag_q[ITERATIONS+1];

endmodule

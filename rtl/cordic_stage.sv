// One registered rotation-mode CORDIC iteration.
module cordic_stage #(
  parameter int SHIFT = 0,
  parameter int Z_BITS = 20                   // residual angle width after this iteration
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [17:0] x_in,
  input  logic signed [17:0] y_in,
  input  logic signed [19:0] z_in,
  output logic signed [17:0] x_out,
  output logic signed [17:0] y_out,
  output logic signed [19:0] z_out
);

  logic [19:0]              angle;
  logic signed [17:0]       x_next;
  logic signed [17:0]       y_next;
  logic signed [Z_BITS-1:0] z_next;
  logic signed [Z_BITS-1:0] z_q;

  cordic_angle u_angle (
    .index (4'(SHIFT)),
    .angle (angle)
  );

  // ROTATION
  always_comb begin
    if (z_in[19]) begin
      x_next = x_in + (y_in >>> SHIFT);
      y_next = y_in - (x_in >>> SHIFT);
      z_next = Z_BITS'(z_in + signed'(angle));
    end else begin
      x_next = x_in - (y_in >>> SHIFT);
      y_next = y_in + (x_in >>> SHIFT);
      z_next = Z_BITS'(z_in - signed'(angle));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_out <= '0;
      y_out <= '0;
      z_q <= '0;
    end else begin
      x_out <= x_next;
      y_out <= y_next;
      z_q <= z_next;
    end
  end

  assign z_out = 20'(z_q);

endmodule

// Divided clock with a burst enable that test mode holds low.
module clock_burst (
  input  logic clk_in,
  input  logic enable,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  sg13g2_inv_1 u_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // Generated clock source pin
  sg13g2_and3_1 u_and (
    .A (clk_in),
    .B (enable),
    .C (test_mode_n),
    .X (clk_out)
  );

endmodule

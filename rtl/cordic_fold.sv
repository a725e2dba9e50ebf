// Folds a binary angle into the CORDIC's range of convergence.
module cordic_fold (
  input  logic [15:0]        theta,
  output logic signed [19:0] angle,
  output logic               flip
);

  logic [15:0] folded;

  // Angles beyond a quarter turn are rotated by a half turn and the result negated
  assign flip = (~theta[15] & theta[14] & (|theta[13:0])) | (theta[15] & ~theta[14]);
  assign folded = {theta[15] ^ flip, theta[14:0]};
  assign angle = {folded, 4'b0000};

endmodule

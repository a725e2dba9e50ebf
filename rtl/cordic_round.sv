// Negates, rounds and saturates a CORDIC output to Q1.15.
module cordic_round (
  input  logic signed [17:0] value,
  input  logic               flip,
  output logic signed [15:0] result
);

  logic signed [18:0] adjusted;
  logic signed [17:0] halved;

  assign adjusted = flip ? (19'sd1 - 19'(value)) : (19'(value) + 19'sd1);
  assign halved = 18'(adjusted >>> 1);

  always_comb begin
    if (halved > 18'sd32767) begin
      result = 16'sh7fff;
    end else if (halved < -18'sd32768) begin
      result = 16'sh8000;
    end else begin
      result = halved[15:0];
    end
  end

endmodule

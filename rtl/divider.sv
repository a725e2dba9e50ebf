// Restoring division of 2**30 by a 16-bit divisor of at least 16.
module divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] divisor,
  output logic        done,
  output logic [26:0] quotient
);

  logic        running_q;
  logic [4:0]  count_q;
  logic [15:0] divisor_q;
  logic [15:0] remainder_q;
  logic [16:0] doubled;
  logic        fits;
  logic [15:0] difference;

  assign doubled = {remainder_q, 1'b0};
  assign fits = doubled >= {1'b0, divisor_q};
  assign difference = doubled[15:0] - divisor_q;

  // The upper four quotient bits are zero for a divisor of 16 or more, so the
  // division starts with the partial remainder 8 at quotient bit 26.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      done <= 1'b0;
      count_q <= '0;
      divisor_q <= '0;
      remainder_q <= '0;
      quotient <= '0;
    end else if (start) begin
      running_q <= 1'b1;
      done <= 1'b0;
      count_q <= '0;
      divisor_q <= divisor;
      remainder_q <= 16'd8;
      quotient <= '0;
    end else if (running_q) begin
      count_q <= count_q + 5'd1;
      running_q <= count_q != 5'd26;
      done <= count_q == 5'd26;
      quotient <= {quotient[25:0], fits};
      if (fits) begin
        remainder_q <= difference;
      end else begin
        remainder_q <= doubled[15:0];
      end
    end else begin
      done <= 1'b0;
    end
  end

endmodule

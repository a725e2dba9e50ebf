// Shift-and-add multiplier, one multiplier bit per cycle, least significant first.
module serial_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic               signed_mode,     // multiplier is two's complement
  input  logic [26:0]        multiplicand,
  input  logic [15:0]        multiplier,
  output logic               busy,
  output logic               done,
  output logic signed [43:0] product
);

  logic               running_q;
  logic               signed_q;
  logic               last_q;
  logic [3:0]         count_q;
  logic [26:0]        multiplicand_q;
  logic signed [28:0] upper_q;                // partial product above the retired bits
  logic [15:0]        lower_q;                // unused multiplier bits, then retired product bits
  logic [28:0]        term;
  logic               subtract;
  logic signed [28:0] sum;

  // The last bit of a two's complement multiplier carries negative weight, so
  // that step subtracts (inverted term plus a carry in).
  assign term = lower_q[0] ? {2'b00, multiplicand_q} : '0;
  assign subtract = signed_q & last_q;
  assign sum = upper_q + signed'(term ^ {29{subtract}}) + 29'(subtract);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      signed_q <= 1'b0;
      last_q <= 1'b0;
      count_q <= '0;
      multiplicand_q <= '0;
      upper_q <= '0;
      lower_q <= '0;
      done <= 1'b0;
    end else if (clear) begin
      running_q <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      signed_q <= signed_mode;
      last_q <= 1'b0;
      count_q <= '0;
      multiplicand_q <= multiplicand;
      upper_q <= '0;
      lower_q <= multiplier;
      done <= 1'b0;
    end else if (running_q) begin
      count_q <= count_q + 4'd1;
      last_q <= count_q == 4'd14;
      running_q <= count_q != 4'd15;
      done <= count_q == 4'd15;
      upper_q <= sum >>> 1;
      lower_q <= {sum[0], lower_q[15:1]};
    end else begin
      done <= 1'b0;
    end
  end

  assign busy = running_q;
  assign product = 44'({upper_q, lower_q});

endmodule

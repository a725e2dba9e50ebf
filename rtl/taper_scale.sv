// Channel taper multiply of a unit phasor, in two stages.
module taper_scale (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  input  logic [15:0]        taper,           // unsigned Q0.16
  output logic signed [15:0] weight_i,
  output logic signed [15:0] weight_q
);

  localparam logic signed [32:0] HALF = 33'sd32768;

  logic signed [23:0] cos_high_q;
  logic signed [23:0] cos_low_q;
  logic signed [23:0] sin_high_q;
  logic signed [23:0] sin_low_q;
  logic signed [15:0] scaled_i;
  logic signed [16:0] scaled_q;

  // PARTIAL PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_high_q <= '0;
      cos_low_q <= '0;
      sin_high_q <= '0;
      sin_low_q <= '0;
    end else begin
      cos_high_q <= 24'(cosine) * signed'({16'd0, taper[15:8]});
      cos_low_q <= 24'(cosine) * signed'({16'd0, taper[7:0]});
      sin_high_q <= 24'(sine) * signed'({16'd0, taper[15:8]});
      sin_low_q <= 24'(sine) * signed'({16'd0, taper[7:0]});
    end
  end

  // SUM, ROUND AND SATURATE
  // Only the quadrature term can reach +1.0 (a sine of -1 at full taper), so
  // only it is clamped.
  assign scaled_i = 16'(((33'(cos_high_q) <<< 8) + 33'(cos_low_q) + HALF) >>> 16);
  assign scaled_q = 17'((HALF - (33'(sin_high_q) <<< 8) - 33'(sin_low_q)) >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_i <= '0;
      weight_q <= '0;
    end else begin
      weight_i <= scaled_i;
      if (scaled_q > 17'sd32767) begin
        weight_q <= 16'sh7fff;
      end else begin
        weight_q <= scaled_q[15:0];
      end
    end
  end

endmodule

// Subarray delays of one sector from its delay slope, in two passes.
module delay_calc (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic [2:0]         sector,
  input  logic signed [39:0] slope,           // samples per element times sine, Q.16 times Q1.15
  output logic               write_valid,
  output logic [5:0]         write_index,     // sector * 8 + subarray
  output logic [3:0]         write_delay
);

  // The 47-bit sum is added as a low and a high word in alternate cycles to
  // keep the carry chain short.
  localparam logic [22:0] HALF_HIGH = 23'd64;   // 2**30 in the high word

  logic               running_q;
  logic               writing_q;              // second pass, after the minimum is known
  logic               high_phase_q;
  logic [2:0]         sector_q;
  logic [2:0]         subarray_q;
  logic signed [46:0] step_q;                 // 8 * slope
  logic [23:0]        low_q;
  logic [22:0]        high_q;
  logic               carry_q;
  logic signed [15:0] minimum_q;
  logic [24:0]        low_sum;
  logic signed [15:0] raw;
  logic signed [15:0] difference;
  logic               write_now;

  assign low_sum = {1'b0, low_q} + {1'b0, step_q[23:0]};
  assign raw = high_q[22:7];
  assign difference = raw - minimum_q;
  assign write_now = running_q & writing_q & ~high_phase_q;

  // The raw delay is monotonic in the subarray, so its minimum is that of
  // subarray 0 (zero) for a positive slope and of subarray 7 for a negative
  // one. The first pass sums to subarray 7 only for a negative slope.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      writing_q <= 1'b0;
      high_phase_q <= 1'b0;
      sector_q <= '0;
      subarray_q <= '0;
      step_q <= '0;
      low_q <= '0;
      high_q <= '0;
      carry_q <= 1'b0;
      minimum_q <= '0;
    end else if (clear) begin
      running_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      writing_q <= ~slope[39];
      high_phase_q <= 1'b0;
      sector_q <= sector;
      subarray_q <= '0;
      step_q <= 47'(slope) <<< 3;
      low_q <= '0;
      high_q <= HALF_HIGH;
      minimum_q <= '0;
    end else if (running_q) begin
      high_phase_q <= ~high_phase_q;
      if (!high_phase_q) begin
        low_q <= low_sum[23:0];
        carry_q <= low_sum[24];
      end else begin
        high_q <= high_q + step_q[46:24] + 23'(carry_q);
        subarray_q <= subarray_q + 3'd1;
      end
      if (!writing_q && high_phase_q && subarray_q == 3'd6) begin
        writing_q <= 1'b1;
        subarray_q <= '0;
        low_q <= '0;
        high_q <= HALF_HIGH;
        minimum_q <= 16'(signed'(high_q + step_q[46:24] + 23'(carry_q)) >>> 7);
      end
      if (write_now && subarray_q == 3'd7) begin
        running_q <= 1'b0;
      end
    end
  end

  // TABLE WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_index <= '0;
      write_delay <= '0;
    end else begin
      write_valid <= write_now & ~clear;
      write_index <= {sector_q, subarray_q};
      if (difference > 16'sd14) begin
        write_delay <= 4'd14;
      end else begin
        write_delay <= difference[3:0];
      end
    end
  end

endmodule

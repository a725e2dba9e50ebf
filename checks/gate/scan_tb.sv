// Shift a walking and a random pattern through every scan chain and check where it emerges.
module scan_shift #(
  parameter int WIDTH = 12
) (
  output logic             clk,
  output logic [WIDTH-1:0] chain_in,
  input  logic [WIDTH-1:0] chain_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 40.0ns;          // shift clock of 25 MHz
  localparam int WALK = 48;
  localparam int RANDOM = 128;
  localparam int PATTERN = WALK + RANDOM;

  int chains;
  int head [WIDTH];
  int tail [WIDTH];
  int length [WIDTH];
  int longest;
  int seed;
  logic stimulus [WIDTH][];
  logic observed [WIDTH][];

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // CHAIN LIST
  initial begin
    string entry;

    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > WIDTH)
      $fatal(1, "scan_shift: +chains=N missing or out of range");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    longest = 0;
    for (int k = 0; k < chains; k++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%s", k), entry)
          || $sscanf(entry, "%d,%d,%d", head[k], tail[k], length[k]) != 3)
        $fatal(1, "scan_shift: +chain%0d=HEAD,TAIL,LENGTH missing", k);
      if (length[k] > longest)
        longest = length[k];
    end

    // PATTERNS
    // A single one walks across the heads every 12 cycles, then every head gets its own random bits.
    void'($urandom(seed));
    for (int h = 0; h < WIDTH; h++) begin
      stimulus[h] = new[longest + PATTERN];
      observed[h] = new[longest + PATTERN + 1];
      for (int c = 0; c < longest + PATTERN; c++)
        stimulus[h][c] = c < WALK ? c % 12 == h % 12 : 1'($urandom());
    end

    // SHIFT
    chain_in = '0;
    for (int h = 0; h < WIDTH; h++)
      chain_in[h] = stimulus[h][0];
    for (int edges = 1; edges <= longest + PATTERN; edges++) begin
      @(negedge clk);
      for (int t = 0; t < WIDTH; t++)
        observed[t][edges] = chain_out[t];
      if (edges < longest + PATTERN)
        for (int h = 0; h < WIDTH; h++)
          chain_in[h] = stimulus[h][edges];
    end

    // CHECK
    for (int k = 0; k < chains; k++) begin
      int first_known;
      int wrong;

      first_known = -1;
      for (int edges = 1; edges <= longest + PATTERN; edges++)
        if (!$isunknown(observed[tail[k]][edges])) begin
          first_known = edges;
          break;
        end
      wrong = 0;
      for (int c = 0; c < PATTERN; c++)
        if (observed[tail[k]][length[k] + c] !== stimulus[head[k]][c])
          wrong++;
      if (first_known == length[k] && wrong == 0)
        $display("PASS chain %0d length %0d, %0d bits out after exactly %0d edges", k, length[k], PATTERN, length[k]);
      else
        $error("FAIL chain %0d length %0d, first known bit after %0d edges, %0d of %0d bits wrong",
               k, length[k], first_known, wrong, PATTERN);
    end
    $finish;
  end
endmodule

// CHIP TOP IN SHIFT MODE
module patina_scan_tb;
  logic clk;
  logic [11:0] in_data;
  wire [15:0] out_data;
  wire out_clk;
  wire out_frame;
  wire spi_miso;
  wire irq;
  wire ts_avdd;
  wire ts_avss;

  patina u_dut (
    .clk(clk), .rst_n(1'b1), .test_mode(1'b1), .scan_en(1'b1), .ping(1'b0),
    .in_clk(1'b0), .in_frame(1'b0), .in_data(in_data),
    .spi_sclk(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso), .irq(irq),
    .out_clk(out_clk), .out_frame(out_frame), .out_data(out_data),
    .ts_avdd(ts_avdd), .ts_avss(ts_avss)
  );

  scan_shift #(.WIDTH(12)) u_shift (.clk(clk), .chain_in(in_data), .chain_out(out_data[11:0]));
endmodule

// LANE IN SHIFT MODE
module bf_lane_scan_tb;
  logic clk;
  logic [1:0] scan_in;
  wire [1:0] scan_out;

  bf_lane u_dut (.clk(clk), .rst_n(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  scan_shift #(.WIDTH(2)) u_shift (.clk(clk), .chain_in(scan_in), .chain_out(scan_out));
endmodule

// FOUR-LANE CHIP TOP IN SHIFT MODE
module patina_x4_scan_tb;
  logic clk;
  logic [11:0] in_data;
  wire [15:0] out_data;
  wire out_clk;
  wire out_frame;
  wire spi_miso;
  wire irq;
  wire ts_avdd;
  wire ts_avss;

  patina_x4 u_dut (
    .clk(clk), .rst_n(1'b1), .test_mode(1'b1), .scan_en(1'b1), .ping(1'b0),
    .in_clk(1'b0), .in_frame(1'b0), .in_data(in_data),
    .spi_sclk(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso), .irq(irq),
    .out_clk(out_clk), .out_frame(out_frame), .out_data(out_data),
    .ts_avdd(ts_avdd), .ts_avss(ts_avss)
  );

  scan_shift #(.WIDTH(12)) u_shift (.clk(clk), .chain_in(in_data), .chain_out(out_data[11:0]));
endmodule

// FOUR-LANE LANE IN SHIFT MODE
module bf_lane_x4_scan_tb;
  logic clk;
  logic [1:0] scan_in;
  wire [1:0] scan_out;

  bf_lane_x4 u_dut (.clk(clk), .rst_n(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  scan_shift #(.WIDTH(2)) u_shift (.clk(clk), .chain_in(scan_in), .chain_out(scan_out));
endmodule

// Start the chip in an unknown state, reset it for the shortest time allowed and check that its control outputs are known.
`ifndef XPROP_TOP
`define XPROP_TOP patina
`endif
`ifndef XPROP_ID
`define XPROP_ID 16'h5042
`endif

module patina_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 9.765625ns;
  localparam realtime IN_CLK_PERIOD = 156.25ns;
  localparam realtime IN_CLK_PHASE = 3.7ns;    // unknown phase to clk
  localparam realtime SPI_HALF = 25.0ns;
  localparam realtime RESET_START = 300.0ns;
  localparam realtime RESET_LENGTH = 4 * IN_CLK_PERIOD;
  localparam realtime RESET_ACTED = 2 * CLK_PERIOD;
  localparam realtime RUN = 30.0us;
  localparam logic [15:0] ID = `XPROP_ID;

  logic clk = 1'b0;
  logic in_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ping = 1'b0;
  logic in_frame = 1'b0;
  logic [11:0] in_data = '0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;
  wire out_clk;
  wire out_frame;
  wire [15:0] out_data;
  wire ts_avdd;
  wire ts_avss;

  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int nonzero = 0;

  `XPROP_TOP u_dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .ping(ping),
    .in_clk(in_clk), .in_frame(in_frame), .in_data(in_data),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .irq(irq),
    .out_clk(out_clk), .out_frame(out_frame), .out_data(out_data),
    .ts_avdd(ts_avdd), .ts_avss(ts_avss)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(IN_CLK_PHASE);
    forever #(IN_CLK_PERIOD / 2) in_clk = ~in_clk;
  end

  // DIGITIZER
  // Words change on the falling edge of in_clk, 128 of them in each period of 256, with in_frame on word 0.
  // The idle half carries random data, which the chip ignores.
  initial begin
    int word;

    word = 0;
    forever begin
      @(negedge in_clk);
      in_frame = word == 0;
      in_data = 12'($urandom());
      word = (word + 1) % 256;
    end
  end

  // OUTPUT CHECK
  // Every control output must be known once reset has acted. The run ends long before a refill and 15 locked
  // periods can raise output_valid, so out_data and out_frame must stay 0.
  always @(negedge clk)
    if (checking) begin
      samples++;
      if ($isunknown({out_clk, out_frame, irq, spi_miso, out_data})) begin
        if (unknown < 10)
          $display("%0.1f ns: unknown output: out_clk %b out_frame %b irq %b spi_miso %b out_data %h",
                   $realtime, out_clk, out_frame, irq, spi_miso, out_data);
        unknown++;
      end
      else if (out_data != 0 || out_frame != 0) begin
        if (nonzero < 10)
          $display("%0.1f ns: output before valid: out_frame %b out_data %h", $realtime, out_frame, out_data);
        nonzero++;
      end
    end

  // SPI READ
  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] frame;

    frame = {1'b0, address, 8'h00, 16'h0000};
    data = 'x;
    spi_cs_n = 1'b0;
    for (int edge_number = 1; edge_number <= 32; edge_number++) begin
      spi_mosi = frame[32 - edge_number];
      #(SPI_HALF);
      if (edge_number >= 17)
        data[32 - edge_number] = spi_miso;
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SPI_HALF);
  endtask

  // SEQUENCE
  initial begin
    logic [15:0] id;
    logic [15:0] status;
    logic [15:0] flags;
    logic [15:0] irq_enable;

    #(RESET_START);
    $display("before reset: out_clk %b out_frame %b irq %b spi_miso %b out_data %h",
             out_clk, out_frame, irq, spi_miso, out_data);
    rst_n = 1'b0;
    #(RESET_ACTED);
    checking = 1'b1;
    #(RESET_LENGTH - RESET_ACTED);
    rst_n = 1'b1;

    // The host starts no frame within 1 us of reset release.
    #2us;
    spi_read(7'h00, id);
    spi_read(7'h02, status);
    spi_read(7'h03, flags);
    spi_read(7'h04, irq_enable);
    #1us;
    ping = 1'b1;
    #(10 * CLK_PERIOD);
    ping = 1'b0;
    #(RUN);

    $display("reset %0.1f ns, %0d output samples after reset acted, %0d unknown, %0d not zero before valid",
             RESET_LENGTH, samples, unknown, nonzero);
    $display("ID %h, STATUS %h, FLAGS %h, IRQ_ENABLE %h", id, status, flags, irq_enable);
    if (unknown == 0 && nonzero == 0)
      $display("PASS outputs known and out_data zero from reset on");
    else
      $error("FAIL outputs: %0d unknown, %0d not zero before valid", unknown, nonzero);
    // FLAGS and IRQ_ENABLE read all zero after reset, bit 5 of the metal fix included.
    if (id === ID && !$isunknown(status) && flags === 16'h0000 && irq_enable === 16'h0000)
      $display("PASS SPI read after reset: ID %h, FLAGS %h, IRQ_ENABLE %h", id, flags, irq_enable);
    else
      $error("FAIL SPI read after reset: ID %h, STATUS %h, FLAGS %h, IRQ_ENABLE %h", id, status, flags, irq_enable);
    $finish;
  end
endmodule

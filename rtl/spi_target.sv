// SPI target with toggle handshakes to and from the core clock.
module spi_target (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        req_valid,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [15:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [15:0] rsp_rdata
);

  // FRAME RESET
  // A high chip select clears the bit counter and shift registers at once.
  // It is gated off in test mode so that scan controls every register.
  logic frame_rst_n;

  assign frame_rst_n = rst_n & ~(spi_cs_n & ~test_mode);

  // SHIFT IN
  logic [5:0]  count_q;                       // rising edges in this frame, up to 32
  logic [30:0] shift_q;
  logic        address_edge;
  logic        last_edge;

  assign address_edge = count_q == 6'd7;
  assign last_edge = count_q == 6'd31;

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      count_q <= '0;
      shift_q <= '0;
    end else if (!count_q[5]) begin
      count_q <= count_q + 6'd1;
      shift_q <= {shift_q[29:0], spi_mosi};
    end
  end

  // REQUEST HOLD
  // The held word and the toggle are cleared by reset alone, so a frame cut
  // short after its request still completes once.
  logic        request_toggle_q;
  logic        held_write_q;
  logic [6:0]  held_addr_q;
  logic [15:0] held_data_q;

  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle_q <= 1'b0;
      held_write_q <= 1'b0;
      held_addr_q <= '0;
      held_data_q <= '0;
    end else if (address_edge && !shift_q[6]) begin
      request_toggle_q <= ~request_toggle_q;
      held_write_q <= 1'b0;
      held_addr_q <= {shift_q[5:0], spi_mosi};
    end else if (last_edge && shift_q[30]) begin
      request_toggle_q <= ~request_toggle_q;
      held_write_q <= 1'b1;
      held_addr_q <= shift_q[29:23];
      held_data_q <= {shift_q[14:0], spi_mosi};
    end
  end

  // CORE SIDE
  logic request_sync;
  logic request_seen_q;
  logic answer_toggle_q;
  logic [15:0] answer_q;

  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle_q),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_q <= 1'b0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else begin
      request_seen_q <= request_sync;
      req_valid <= request_sync ^ request_seen_q;
      if (request_sync ^ request_seen_q) begin
        req_write <= held_write_q;
        req_addr <= held_addr_q;
        req_wdata <= held_data_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_toggle_q <= 1'b0;
      answer_q <= '0;
    end else if (rsp_valid) begin
      answer_toggle_q <= ~answer_toggle_q;
      answer_q <= rsp_rdata;
    end
  end

  // SHIFT OUT
  // The answer is taken after the 16th edge if its toggle has caught up with
  // the request toggle, so a stale answer of an earlier frame is never sent.
  logic answer_sync;
  logic [14:0] out_q;
  logic        miso_q;
  logic        answer_edge;

  synchronizer #(
    .WIDTH (1)
  ) u_answer_sync (
    .clk   (spi_sclk),
    .rst_n (rst_n),
    .d     (answer_toggle_q),
    .q     (answer_sync)
  );

  assign answer_edge = count_q == 6'd15;

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      out_q <= '0;
      miso_q <= 1'b0;
    end else if (answer_edge && !shift_q[14] && answer_sync == request_toggle_q) begin
      out_q <= answer_q[14:0];
      miso_q <= answer_q[15];
    end else begin
      out_q <= {out_q[13:0], 1'b0};
      miso_q <= out_q[14];
    end
  end

  assign spi_miso = miso_q;

endmodule

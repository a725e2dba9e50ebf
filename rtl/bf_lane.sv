// Beamforming lane that accumulates one beam per group from its own weight banks.
module bf_lane
  import patina_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             scan_in,                  // stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]             scan_out,
  input  logic [LANE_BITS-1:0]   lane_id,
  input  logic [4:0]             out_shift,

  input  logic                   sample_in_tag_valid,
  input  logic [GROUP_BITS-1:0]  sample_in_group,
  input  logic [5:0]             sample_in_channel,
  input  logic                   sample_in_valid,
  input  logic [SAMPLE_BITS-1:0] sample_in_i,
  input  logic [SAMPLE_BITS-1:0] sample_in_q,

  input  logic                   weight_in_valid,
  input  logic [LANE_BITS-1:0]   weight_in_lane,
  input  logic [BANK_BITS-1:0]   weight_in_bank,
  input  logic [9:0]             weight_in_addr,
  input  logic [31:0]            weight_in_data,

  output logic                   beam_out_valid,
  output logic [BEAM_BITS-1:0]   beam_out_i,
  output logic [BEAM_BITS-1:0]   beam_out_q
);

  localparam int PRODUCT_BITS = SAMPLE_BITS + WEIGHT_BITS;
  localparam int SUM_BITS = PRODUCT_BITS + 1;

  // Cycles after the tag is at the input port (sample 4 cycles later):
  //   2  bank address register, read on the clock edge that ends the cycle
  //   4  bank outputs captured
  //   5  weight selected by bank set, sample in its input register
  //   6  products
  //   7  complex sums
  //   8  accumulator
  //   9  rounding constant added (last channel only)
  //   10 shifted and saturated result
  //   11 beam on beam_out

  // INPUT REGISTERS
  logic                   tag_valid_q;
  logic [GROUP_BITS-1:0]  tag_group_q;
  logic [5:0]             tag_channel_q;
  logic                   sample_valid_q;
  logic [SAMPLE_BITS-1:0] sample_i_q;
  logic [SAMPLE_BITS-1:0] sample_q_q;
  logic                   weight_valid_q;
  logic [LANE_BITS-1:0]   weight_lane_q;
  logic [BANK_BITS-1:0]   weight_bank_q;
  logic [9:0]             weight_address_q;
  logic [31:0]            weight_data_q;
  logic [LANE_BITS-1:0]   lane_id_q;
  logic [4:0]             out_shift_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= 1'b0;
      tag_group_q <= '0;
      tag_channel_q <= '0;
      sample_valid_q <= 1'b0;
      sample_i_q <= '0;
      sample_q_q <= '0;
      weight_valid_q <= 1'b0;
      weight_lane_q <= '0;
      weight_bank_q <= '0;
      weight_address_q <= '0;
      weight_data_q <= '0;
      lane_id_q <= '0;
      out_shift_q <= '0;
    end else begin
      tag_valid_q <= sample_in_tag_valid;
      tag_group_q <= sample_in_group;
      tag_channel_q <= sample_in_channel;
      sample_valid_q <= sample_in_valid;
      sample_i_q <= sample_in_i;
      sample_q_q <= sample_in_q;
      weight_valid_q <= weight_in_valid;
      weight_lane_q <= weight_in_lane;
      weight_bank_q <= weight_in_bank;
      weight_address_q <= weight_in_addr;
      weight_data_q <= weight_in_data;
      lane_id_q <= lane_id;
      out_shift_q <= out_shift;
    end
  end

  assign scan_out = 2'b00;

  // BANK WRITE
  logic [BANKS_PER_LANE-1:0] write_enable_q;
  logic [9:0]                write_address_q;
  logic [31:0]               write_data_q;
  logic                      write_here;

  assign write_here = weight_valid_q && (weight_lane_q == lane_id_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= '0;
      write_address_q <= '0;
      write_data_q <= '0;
    end else begin
      for (int bank = 0; bank < BANKS_PER_LANE; bank++) begin
        write_enable_q[bank] <= write_here && (weight_bank_q == BANK_BITS'(bank));
      end
      if (weight_valid_q) begin
        write_address_q <= weight_address_q;
        write_data_q <= weight_data_q;
      end
    end
  end

  // BANK READ
  // Bank k holds groups 16k to 16k + 15 and is read in the k-th bank-set period,
  // a quarter of the sample period with two lanes and a half with four. The
  // registers keep the name quarter for both.
  logic [BANKS_PER_LANE-1:0] read_enable_q;
  logic [9:0]                read_address_q;
  logic [BANK_BITS-1:0]      quarter;

  assign quarter = tag_group_q[GROUP_BITS-1 -: BANK_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= '0;
      read_address_q <= '0;
    end else begin
      for (int bank = 0; bank < BANKS_PER_LANE; bank++) begin
        read_enable_q[bank] <= tag_valid_q && (quarter == BANK_BITS'(bank));
      end
      read_address_q <= {tag_group_q[3:0], tag_channel_q};
    end
  end

  // The weight generator writes a bank set only in quarters in which the lanes
  // do not read it, so the two ports never meet on a bank. The check starts 33
  // cycles after reset, since the state before the first reset is random. It
  // rests in shift, where the enables carry scan data.
  bank_ports_apart: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    $past(rst_n, 33) |-> (read_enable_q & write_enable_q) == '0);

  logic [31:0] bank0_read_data;
  logic [31:0] bank1_read_data;

  sram_tp_1024x32 u_bank0 (
    .clk           (clk),
    .read_enable   (read_enable_q[0]),
    .read_address  (read_address_q),
    .read_data     (bank0_read_data),
    .write_enable  (write_enable_q[0]),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

  sram_tp_1024x32 u_bank1 (
    .clk           (clk),
    .read_enable   (read_enable_q[1]),
    .read_address  (read_address_q),
    .read_data     (bank1_read_data),
    .write_enable  (write_enable_q[1]),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

  // CHANNEL FLAGS
  // Index n holds the flag n cycles after the tag port.
  logic [7:2]           first_q;
  logic [10:2]          last_q;
  logic [BANK_BITS-1:0] quarter_read_q;
  logic [BANK_BITS-1:0] quarter_data_q;
  logic [BANK_BITS-1:0] quarter_capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= '0;
      last_q <= '0;
      quarter_read_q <= '0;
      quarter_data_q <= '0;
      quarter_capture_q <= '0;
    end else begin
      first_q <= {first_q[6:2], tag_channel_q == 6'd0};
      last_q <= {last_q[9:2], tag_valid_q && (tag_channel_q == 6'd63)};
      quarter_read_q <= quarter;
      quarter_data_q <= quarter_read_q;
      quarter_capture_q <= quarter_data_q;
    end
  end

  // WEIGHT CAPTURE
  // Bank outputs go straight into these registers, which sit at the bank pins,
  // because the read leaves too little of the cycle for any logic.
  logic [31:0] bank0_capture_q;
  logic [31:0] bank1_capture_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] bank2_capture_q;              // two lanes only
  logic [31:0] bank3_capture_q;              // two lanes only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] weight_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_capture_q <= '0;
      bank1_capture_q <= '0;
    end else begin
      bank0_capture_q <= bank0_read_data;
      bank1_capture_q <= bank1_read_data;
    end
  end

  // BANKS 2 AND 3
  // Only the two-lane lane has them. Each block takes its bank's name, so the
  // bank keeps the prefix u_bank2 or u_bank3 that the layout scripts look for.
  if (BANKS_PER_LANE == 4) begin : u_bank2
    logic [31:0] read_data;

    sram_tp_1024x32 u_sram (
      .clk           (clk),
      .read_enable   (read_enable_q[2]),
      .read_address  (read_address_q),
      .read_data     (read_data),
      .write_enable  (write_enable_q[2]),
      .write_address (write_address_q),
      .write_data    (write_data_q)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank2_capture_q <= '0;
      end else begin
        bank2_capture_q <= read_data;
      end
    end
  end

  if (BANKS_PER_LANE == 4) begin : u_bank3
    logic [31:0] read_data;

    sram_tp_1024x32 u_sram (
      .clk           (clk),
      .read_enable   (read_enable_q[3]),
      .read_address  (read_address_q),
      .read_data     (read_data),
      .write_enable  (write_enable_q[3]),
      .write_address (write_address_q),
      .write_data    (write_data_q)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank3_capture_q <= '0;
      end else begin
        bank3_capture_q <= read_data;
      end
    end
  end

  // BANK-SET SELECT
  if (BANKS_PER_LANE == 4) begin : g_quarter_select
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        weight_word_q <= '0;
      end else begin
        case (quarter_capture_q)
          2'd0: weight_word_q <= bank0_capture_q;
          2'd1: weight_word_q <= bank1_capture_q;
          2'd2: weight_word_q <= bank2_capture_q;
          default: weight_word_q <= bank3_capture_q;
        endcase
      end
    end
  end else begin : g_half_select
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        weight_word_q <= '0;
      end else if (quarter_capture_q[0]) begin
        weight_word_q <= bank1_capture_q;
      end else begin
        weight_word_q <= bank0_capture_q;
      end
    end
  end

  // PRODUCTS
  logic signed [SAMPLE_BITS-1:0]  sample_i;
  logic signed [SAMPLE_BITS-1:0]  sample_q;
  logic signed [WEIGHT_BITS-1:0]  weight_i;
  logic signed [WEIGHT_BITS-1:0]  weight_q;
  logic signed [PRODUCT_BITS-1:0] product_ii_q;
  logic signed [PRODUCT_BITS-1:0] product_qq_q;
  logic signed [PRODUCT_BITS-1:0] product_iq_q;
  logic signed [PRODUCT_BITS-1:0] product_qi_q;
  logic                           product_valid_q;

  assign sample_i = sample_i_q;
  assign sample_q = sample_q_q;
  assign weight_i = weight_word_q[31:16];
  assign weight_q = weight_word_q[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii_q <= '0;
      product_qq_q <= '0;
      product_iq_q <= '0;
      product_qi_q <= '0;
      product_valid_q <= 1'b0;
    end else begin
      product_ii_q <= PRODUCT_BITS'(sample_i) * PRODUCT_BITS'(weight_i);
      product_qq_q <= PRODUCT_BITS'(sample_q) * PRODUCT_BITS'(weight_q);
      product_iq_q <= PRODUCT_BITS'(sample_i) * PRODUCT_BITS'(weight_q);
      product_qi_q <= PRODUCT_BITS'(sample_q) * PRODUCT_BITS'(weight_i);
      product_valid_q <= sample_valid_q;
    end
  end

  // COMPLEX SUM
  // An invalid sample adds nothing.
  logic signed [SUM_BITS-1:0] sum_re_q;
  logic signed [SUM_BITS-1:0] sum_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re_q <= '0;
      sum_im_q <= '0;
    end else if (product_valid_q) begin
      sum_re_q <= SUM_BITS'(product_ii_q) - SUM_BITS'(product_qq_q);
      sum_im_q <= SUM_BITS'(product_iq_q) + SUM_BITS'(product_qi_q);
    end else begin
      sum_re_q <= '0;
      sum_im_q <= '0;
    end
  end

  // ACCUMULATOR
  logic signed [ACC_BITS-1:0] acc_re_q;
  logic signed [ACC_BITS-1:0] acc_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re_q <= '0;
      acc_im_q <= '0;
    end else if (first_q[7]) begin
      acc_re_q <= ACC_BITS'(sum_re_q);
      acc_im_q <= ACC_BITS'(sum_im_q);
    end else begin
      acc_re_q <= acc_re_q + ACC_BITS'(sum_re_q);
      acc_im_q <= acc_im_q + ACC_BITS'(sum_im_q);
    end
  end

  // ROUND AND SATURATE
  // These registers load once a group, so each stage has a gated clock.
  logic round_clk;
  logic result_clk;

  clock_gate u_round_gate (
    .clk         (clk),
    .enable      (last_q[8]),
    .test_enable (scan_en),
    .gclk        (round_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (last_q[9]),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  logic signed [ACC_BITS-1:0]  round_half;
  logic signed [ACC_BITS-1:0]  rounded_re_q;
  logic signed [ACC_BITS-1:0]  rounded_im_q;
  logic signed [ACC_BITS-1:0]  shifted_re;
  logic signed [ACC_BITS-1:0]  shifted_im;
  logic        [BEAM_BITS-1:0] result_i_q;
  logic        [BEAM_BITS-1:0] result_q_q;

  assign round_half = (ACC_BITS'(1) << out_shift_q) >> 1;
  assign shifted_re = rounded_re_q >>> out_shift_q;
  assign shifted_im = rounded_im_q >>> out_shift_q;

  function automatic logic [BEAM_BITS-1:0] saturate(input logic signed [ACC_BITS-1:0] value);
    logic [ACC_BITS-BEAM_BITS:0] top;
    top = value[ACC_BITS-1:BEAM_BITS-1];
    if (top == '0 || top == '1) begin
      return value[BEAM_BITS-1:0];
    end else if (value[ACC_BITS-1]) begin
      return {1'b1, {(BEAM_BITS-1){1'b0}}};
    end else begin
      return {1'b0, {(BEAM_BITS-1){1'b1}}};
    end
  endfunction

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_re_q <= '0;
      rounded_im_q <= '0;
    end else begin
      rounded_re_q <= acc_re_q + round_half;
      rounded_im_q <= acc_im_q + round_half;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i_q <= '0;
      result_q_q <= '0;
    end else begin
      result_i_q <= saturate(shifted_re);
      result_q_q <= saturate(shifted_im);
    end
  end

  // BEAM OUTPUT
  logic                 beam_out_valid_q;
  logic [BEAM_BITS-1:0] beam_out_i_q;
  logic [BEAM_BITS-1:0] beam_out_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_out_valid_q <= 1'b0;
      beam_out_i_q <= '0;
      beam_out_q_q <= '0;
    end else begin
      beam_out_valid_q <= last_q[10];
      beam_out_i_q <= result_i_q;
      beam_out_q_q <= result_q_q;
    end
  end

  assign beam_out_valid = beam_out_valid_q;
  assign beam_out_i = beam_out_i_q;
  assign beam_out_q = beam_out_q_q;

endmodule

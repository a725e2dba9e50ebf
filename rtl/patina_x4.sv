// Four-lane PATINA-BF chip top with its pad ring, control units and two rows of beamforming lanes.
module patina_x4
  import patina_pkg::*;
(
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         ping,
  input  wire         in_clk,
  input  wire         in_frame,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [11:0] in_data,               // read through inout pad terminals
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  output wire         irq,
  output wire         out_clk,
  output wire         out_frame,
  output wire  [15:0] out_data,
  /* verilator lint_off UNOPTFLAT */
  inout  wire         ts_avdd,                // sensor supply, apart from the core grid
  inout  wire         ts_avss
  /* verilator lint_on UNOPTFLAT */
);

  // Pad supply pins join the pad ring by abutment. The pad terminal is an
  // inout in the kit models, also on input pads.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */

  // WEST PADS
  logic [11:0] in_data_core;
  logic        in_frame_core;
  logic        in_clk_core;

  sg13g2_IOPadIn u_pad_in_data_0 (
    .pad (in_data[0]),
    .p2c (in_data_core[0])
  );

  sg13g2_IOPadIn u_pad_in_data_1 (
    .pad (in_data[1]),
    .p2c (in_data_core[1])
  );

  sg13g2_IOPadIn u_pad_in_data_2 (
    .pad (in_data[2]),
    .p2c (in_data_core[2])
  );

  sg13g2_IOPadIn u_pad_in_data_3 (
    .pad (in_data[3]),
    .p2c (in_data_core[3])
  );

  sg13g2_IOPadIn u_pad_in_data_4 (
    .pad (in_data[4]),
    .p2c (in_data_core[4])
  );

  sg13g2_IOPadIn u_pad_in_data_5 (
    .pad (in_data[5]),
    .p2c (in_data_core[5])
  );

  sg13g2_IOPadIn u_pad_in_data_6 (
    .pad (in_data[6]),
    .p2c (in_data_core[6])
  );

  sg13g2_IOPadIn u_pad_in_data_7 (
    .pad (in_data[7]),
    .p2c (in_data_core[7])
  );

  sg13g2_IOPadIn u_pad_in_data_8 (
    .pad (in_data[8]),
    .p2c (in_data_core[8])
  );

  sg13g2_IOPadIn u_pad_in_data_9 (
    .pad (in_data[9]),
    .p2c (in_data_core[9])
  );

  sg13g2_IOPadIn u_pad_in_data_10 (
    .pad (in_data[10]),
    .p2c (in_data_core[10])
  );

  sg13g2_IOPadIn u_pad_in_data_11 (
    .pad (in_data[11]),
    .p2c (in_data_core[11])
  );

  sg13g2_IOPadIn u_pad_in_frame (
    .pad (in_frame),
    .p2c (in_frame_core)
  );

  sg13g2_IOPadIn u_pad_in_clk (
    .pad (in_clk),
    .p2c (in_clk_core)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_west_vss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss1 ();

  // EAST PADS
  logic [15:0] out_data_drive;
  logic        out_frame_core;
  logic        out_clk_core;

  sg13g2_IOPadOut16mA u_pad_out_data_0 (
    .pad (out_data[0]),
    .c2p (out_data_drive[0])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_1 (
    .pad (out_data[1]),
    .c2p (out_data_drive[1])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_2 (
    .pad (out_data[2]),
    .c2p (out_data_drive[2])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_3 (
    .pad (out_data[3]),
    .c2p (out_data_drive[3])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_4 (
    .pad (out_data[4]),
    .c2p (out_data_drive[4])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_5 (
    .pad (out_data[5]),
    .c2p (out_data_drive[5])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_6 (
    .pad (out_data[6]),
    .c2p (out_data_drive[6])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_7 (
    .pad (out_data[7]),
    .c2p (out_data_drive[7])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_8 (
    .pad (out_data[8]),
    .c2p (out_data_drive[8])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_9 (
    .pad (out_data[9]),
    .c2p (out_data_drive[9])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_10 (
    .pad (out_data[10]),
    .c2p (out_data_drive[10])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_11 (
    .pad (out_data[11]),
    .c2p (out_data_drive[11])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_12 (
    .pad (out_data[12]),
    .c2p (out_data_drive[12])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_13 (
    .pad (out_data[13]),
    .c2p (out_data_drive[13])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_14 (
    .pad (out_data[14]),
    .c2p (out_data_drive[14])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_15 (
    .pad (out_data[15]),
    .c2p (out_data_drive[15])
  );

  sg13g2_IOPadOut16mA u_pad_out_frame (
    .pad (out_frame),
    .c2p (out_frame_core)
  );

  sg13g2_IOPadOut30mA u_pad_out_clk (
    .pad (out_clk),
    .c2p (out_clk_core)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_east_vss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss1 ();

  // NORTH PADS
  logic spi_sclk_core;
  logic spi_cs_n_core;
  logic spi_mosi_core;
  logic spi_miso_core;
  logic irq_core;
  /* verilator lint_off UNOPTFLAT */
  wire  sensor_avdd;
  wire  sensor_avss;
  /* verilator lint_on UNOPTFLAT */

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (irq_core)
  );

  sg13g2_IOPadAnalog u_pad_ts_avdd (
    .pad    (ts_avdd),
    .padres (sensor_avdd)
  );

  sg13g2_IOPadAnalog u_pad_ts_avss (
    .pad    (ts_avss),
    .padres (sensor_avss)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss0 ();

  // SOUTH PADS
  logic clk_core;
  logic rst_n_core;
  logic test_mode_core;
  logic scan_en_core;
  logic ping_core;

  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  sg13g2_IOPadIn u_pad_ping (
    .pad (ping),
    .p2c (ping_core)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss0 ();

  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

  // CLOCKS AND RESETS
  // In test mode every register runs from the clk pad.
  logic in_clk_selected;
  logic spi_sclk_selected;
  logic core_rst_n;
  logic in_rst_n;

  clock_mux u_in_clk_mux (
    .clk_func  (in_clk_core),
    .clk_test  (clk_core),
    .test_mode (test_mode_core),
    .clk_out   (in_clk_selected)
  );

  clock_mux u_spi_clk_mux (
    .clk_func  (spi_sclk_core),
    .clk_test  (clk_core),
    .test_mode (test_mode_core),
    .clk_out   (spi_sclk_selected)
  );

  reset_sync u_rst_sync_core (
    .clk       (clk_core),
    .rst_n_in  (rst_n_core),
    .test_mode (test_mode_core),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_sync_in (
    .clk       (in_clk_selected),
    .rst_n_in  (rst_n_core),
    .test_mode (test_mode_core),
    .rst_n_out (in_rst_n)
  );

  // SAMPLE INPUT
  logic                   pair_valid;
  logic                   pair_frame;
  logic [5:0]             pair_channel;
  logic [SAMPLE_BITS-1:0] pair_i;
  logic [SAMPLE_BITS-1:0] pair_q;

  input_port u_input_port (
    .in_clk       (in_clk_selected),
    .in_rst_n     (in_rst_n),
    .in_data      (in_data_core),
    .in_frame     (in_frame_core),
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .pair_valid   (pair_valid),
    .pair_frame   (pair_frame),
    .pair_channel (pair_channel),
    .pair_i       (pair_i),
    .pair_q       (pair_q)
  );

  // SCHEDULE
  logic [SLOT_BITS-1:0] slot;
  logic                 locked;
  logic                 output_valid;
  logic                 frame_miss;
  logic                 refill_busy;
  logic                 refill_done;
  logic                 refill_overrun;
  logic                 switch_pending;

  frame_timer u_frame_timer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en_core),
    .pair_valid        (pair_valid),
    .pair_frame        (pair_frame),
    .pair_channel      (pair_channel),
    .refill_done_pulse (refill_done),
    .switch_pending    (switch_pending),
    .slot              (slot),
    .locked            (locked),
    .output_valid      (output_valid),
    .frame_miss_pulse  (frame_miss)
  );

  // HISTORY
  logic [SECTORS*SUBARRAYS*DELAY_BITS-1:0] delays;
  logic                                    tag_valid;
  logic [GROUP_BITS-1:0]                   tag_group;
  logic [5:0]                              tag_channel;
  logic                                    sample_valid;
  logic [SAMPLE_BITS-1:0]                  sample_i;
  logic [SAMPLE_BITS-1:0]                  sample_q;

  history u_history (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en_core),
    .slot         (slot),
    .locked       (locked),
    .pair_valid   (pair_valid),
    .pair_frame   (pair_frame),
    .pair_channel (pair_channel),
    .pair_i       (pair_i),
    .pair_q       (pair_q),
    .delays       (delays),
    .tag_valid    (tag_valid),
    .tag_group    (tag_group),
    .tag_channel  (tag_channel),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q)
  );

  // REGISTERS AND SPI
  logic        request_valid;
  logic        request_write;
  logic [6:0]  request_address;
  logic [15:0] request_data;
  logic        response_valid;
  logic [15:0] response_data;
  logic [4:0]  out_shift;
  logic [15:0] roll;
  logic [15:0] sound_speed;
  logic [15:0] swath_start;
  logic [15:0] swath_step;
  logic [15:0] pitch_f0;
  logic [15:0] pitch_fs;
  logic        taper_write;
  logic [5:0]  taper_address;
  logic [15:0] taper_write_data;
  logic [15:0] taper_read_data;
  logic        sensor_request;
  logic        sensor_busy;
  logic        sensor_result_valid;
  logic [9:0]  sensor_result;
  logic        sensor_done;

  spi_target u_spi_target (
    .spi_sclk  (spi_sclk_selected),
    .spi_cs_n  (spi_cs_n_core),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core),
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_core),
    .req_valid (request_valid),
    .req_write (request_write),
    .req_addr  (request_address),
    .req_wdata (request_data),
    .rsp_valid (response_valid),
    .rsp_rdata (response_data)
  );

  reg_file u_reg_file (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .req_valid           (request_valid),
    .req_write           (request_write),
    .req_addr            (request_address),
    .req_wdata           (request_data),
    .rsp_valid           (response_valid),
    .rsp_rdata           (response_data),
    .locked              (locked),
    .output_valid        (output_valid),
    .refill_busy         (refill_busy),
    .sensor_busy         (sensor_busy),
    .frame_miss_pulse    (frame_miss),
    .refill_done_pulse   (refill_done),
    .overrun_pulse       (refill_overrun),
    .sensor_done_pulse   (sensor_done),
    .sensor_result_valid (sensor_result_valid),
    .sensor_result       (sensor_result),
    .out_shift           (out_shift),
    .roll                (roll),
    .sound_speed         (sound_speed),
    .swath_start         (swath_start),
    .swath_step          (swath_step),
    .pitch_f0            (pitch_f0),
    .pitch_fs            (pitch_fs),
    .taper_write         (taper_write),
    .taper_addr          (taper_address),
    .taper_wdata         (taper_write_data),
    .taper_rdata         (taper_read_data),
    .sensor_request      (sensor_request),
    .irq                 (irq_core)
  );

  // WEIGHT GENERATOR
  logic                 weight_valid;
  logic [LANE_BITS-1:0] weight_lane;
  logic [BANK_BITS-1:0] weight_bank;
  logic [9:0]           weight_address;
  logic [31:0]          weight_data;

  weight_gen u_weight_gen (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en_core),
    .ping           (ping_core),
    .slot           (slot),
    .locked         (locked),
    .roll           (roll),
    .sound_speed    (sound_speed),
    .swath_start    (swath_start),
    .swath_step     (swath_step),
    .pitch_f0       (pitch_f0),
    .pitch_fs       (pitch_fs),
    .taper_write    (taper_write),
    .taper_addr     (taper_address),
    .taper_wdata    (taper_write_data),
    .taper_rdata    (taper_read_data),
    .weight_valid   (weight_valid),
    .weight_lane    (weight_lane),
    .weight_bank    (weight_bank),
    .weight_addr    (weight_address),
    .weight_data    (weight_data),
    .delays         (delays),
    .busy           (refill_busy),
    .done_pulse     (refill_done),
    .overrun_pulse  (refill_overrun),
    .switch_pending (switch_pending)
  );

  // TEMPERATURE SENSOR
  logic       ts_clk;
  logic       ts_start;
  logic [9:0] ts_result;
  logic       ts_done;

  sensor_if u_sensor_if (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode_core),
    .request      (sensor_request),
    .busy         (sensor_busy),
    .result_valid (sensor_result_valid),
    .result       (sensor_result),
    .done_pulse   (sensor_done),
    .ts_clk       (ts_clk),
    .ts_start     (ts_start),
    .ts_result    (ts_result),
    .ts_done      (ts_done)
  );

  temp_sensor u_temp_sensor (
    .clk    (ts_clk),
    .start  (ts_start),
    .result (ts_result),
    .done   (ts_done),
    .avdd   (sensor_avdd),
    .avss   (sensor_avss)
  );

  // LANE BUS REGISTERS
  // One register stage drives the west lane of both rows in the same cycle, so
  // both rows compute in step.
  logic                   bus_tag_valid_q;
  logic [GROUP_BITS-1:0]  bus_group_q;
  logic [5:0]             bus_channel_q;
  logic                   bus_valid_q;
  logic [SAMPLE_BITS-1:0] bus_i_q;
  logic [SAMPLE_BITS-1:0] bus_q_q;
  logic                   bus_weight_valid_q;
  logic [LANE_BITS-1:0]   bus_weight_lane_q;
  logic [BANK_BITS-1:0]   bus_weight_bank_q;
  logic [9:0]             bus_weight_address_q;
  logic [31:0]            bus_weight_data_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_tag_valid_q <= 1'b0;
      bus_group_q <= '0;
      bus_channel_q <= '0;
      bus_valid_q <= 1'b0;
      bus_i_q <= '0;
      bus_q_q <= '0;
      bus_weight_valid_q <= 1'b0;
      bus_weight_lane_q <= '0;
      bus_weight_bank_q <= '0;
      bus_weight_address_q <= '0;
      bus_weight_data_q <= '0;
    end else begin
      bus_tag_valid_q <= tag_valid;
      bus_group_q <= tag_group;
      bus_channel_q <= tag_channel;
      bus_valid_q <= sample_valid;
      bus_i_q <= sample_i;
      bus_q_q <= sample_q;
      bus_weight_valid_q <= weight_valid;
      bus_weight_lane_q <= weight_lane;
      bus_weight_bank_q <= weight_bank;
      bus_weight_address_q <= weight_address;
      bus_weight_data_q <= weight_data;
    end
  end

  // LANES
  // Lane L computes beam 4g + L of group g. Row 0 is u_lane0 west of u_lane1,
  // row 1 is u_lane2 west of u_lane3. Each west lane passes both buses on to
  // its east lane and its beam into the east lane's beam chain, and the east
  // lanes' chains go to the output port. The east lanes' forwarded buses and
  // the west lanes' beam inputs are the row's open ends.
  logic                   row0_tag_valid;
  logic [GROUP_BITS-1:0]  row0_group;
  logic [5:0]             row0_channel;
  logic                   row0_valid;
  logic [SAMPLE_BITS-1:0] row0_i;
  logic [SAMPLE_BITS-1:0] row0_q;
  logic                   row0_weight_valid;
  logic [LANE_BITS-1:0]   row0_weight_lane;
  logic [BANK_BITS-1:0]   row0_weight_bank;
  logic [9:0]             row0_weight_address;
  logic [31:0]            row0_weight_data;
  logic                   row0_west_beam_valid;
  logic [BEAM_BITS-1:0]   row0_west_beam_i;
  logic [BEAM_BITS-1:0]   row0_west_beam_q;
  logic                   row0_beam_valid;
  logic [BEAM_BITS-1:0]   row0_beam_i;
  logic [BEAM_BITS-1:0]   row0_beam_q;

  logic                   row1_tag_valid;
  logic [GROUP_BITS-1:0]  row1_group;
  logic [5:0]             row1_channel;
  logic                   row1_valid;
  logic [SAMPLE_BITS-1:0] row1_i;
  logic [SAMPLE_BITS-1:0] row1_q;
  logic                   row1_weight_valid;
  logic [LANE_BITS-1:0]   row1_weight_lane;
  logic [BANK_BITS-1:0]   row1_weight_bank;
  logic [9:0]             row1_weight_address;
  logic [31:0]            row1_weight_data;
  logic                   row1_west_beam_valid;
  logic [BEAM_BITS-1:0]   row1_west_beam_i;
  logic [BEAM_BITS-1:0]   row1_west_beam_q;
  logic                   row1_beam_valid;
  logic [BEAM_BITS-1:0]   row1_beam_i;
  logic [BEAM_BITS-1:0]   row1_beam_q;

  // Scan ports are joined when the chains are stitched.
  /* verilator lint_off PINCONNECTEMPTY */
  bf_lane_x4 u_lane0 (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en_core),
    .scan_in              (2'b00),
    .scan_out             (),
    .lane_id              (2'd0),
    .out_shift            (out_shift),
    .sample_in_tag_valid  (bus_tag_valid_q),
    .sample_in_group      (bus_group_q),
    .sample_in_channel    (bus_channel_q),
    .sample_in_valid      (bus_valid_q),
    .sample_in_i          (bus_i_q),
    .sample_in_q          (bus_q_q),
    .sample_out_tag_valid (row0_tag_valid),
    .sample_out_group     (row0_group),
    .sample_out_channel   (row0_channel),
    .sample_out_valid     (row0_valid),
    .sample_out_i         (row0_i),
    .sample_out_q         (row0_q),
    .weight_in_valid      (bus_weight_valid_q),
    .weight_in_lane       (bus_weight_lane_q),
    .weight_in_bank       (bus_weight_bank_q),
    .weight_in_addr       (bus_weight_address_q),
    .weight_in_data       (bus_weight_data_q),
    .weight_out_valid     (row0_weight_valid),
    .weight_out_lane      (row0_weight_lane),
    .weight_out_bank      (row0_weight_bank),
    .weight_out_addr      (row0_weight_address),
    .weight_out_data      (row0_weight_data),
    .beam_in_valid        (1'b0),
    .beam_in_i            ('0),
    .beam_in_q            ('0),
    .beam_out_valid       (row0_west_beam_valid),
    .beam_out_i           (row0_west_beam_i),
    .beam_out_q           (row0_west_beam_q)
  );

  bf_lane_x4 u_lane1 (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en_core),
    .scan_in              (2'b00),
    .scan_out             (),
    .lane_id              (2'd1),
    .out_shift            (out_shift),
    .sample_in_tag_valid  (row0_tag_valid),
    .sample_in_group      (row0_group),
    .sample_in_channel    (row0_channel),
    .sample_in_valid      (row0_valid),
    .sample_in_i          (row0_i),
    .sample_in_q          (row0_q),
    .sample_out_tag_valid (),
    .sample_out_group     (),
    .sample_out_channel   (),
    .sample_out_valid     (),
    .sample_out_i         (),
    .sample_out_q         (),
    .weight_in_valid      (row0_weight_valid),
    .weight_in_lane       (row0_weight_lane),
    .weight_in_bank       (row0_weight_bank),
    .weight_in_addr       (row0_weight_address),
    .weight_in_data       (row0_weight_data),
    .weight_out_valid     (),
    .weight_out_lane      (),
    .weight_out_bank      (),
    .weight_out_addr      (),
    .weight_out_data      (),
    .beam_in_valid        (row0_west_beam_valid),
    .beam_in_i            (row0_west_beam_i),
    .beam_in_q            (row0_west_beam_q),
    .beam_out_valid       (row0_beam_valid),
    .beam_out_i           (row0_beam_i),
    .beam_out_q           (row0_beam_q)
  );

  bf_lane_x4 u_lane2 (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en_core),
    .scan_in              (2'b00),
    .scan_out             (),
    .lane_id              (2'd2),
    .out_shift            (out_shift),
    .sample_in_tag_valid  (bus_tag_valid_q),
    .sample_in_group      (bus_group_q),
    .sample_in_channel    (bus_channel_q),
    .sample_in_valid      (bus_valid_q),
    .sample_in_i          (bus_i_q),
    .sample_in_q          (bus_q_q),
    .sample_out_tag_valid (row1_tag_valid),
    .sample_out_group     (row1_group),
    .sample_out_channel   (row1_channel),
    .sample_out_valid     (row1_valid),
    .sample_out_i         (row1_i),
    .sample_out_q         (row1_q),
    .weight_in_valid      (bus_weight_valid_q),
    .weight_in_lane       (bus_weight_lane_q),
    .weight_in_bank       (bus_weight_bank_q),
    .weight_in_addr       (bus_weight_address_q),
    .weight_in_data       (bus_weight_data_q),
    .weight_out_valid     (row1_weight_valid),
    .weight_out_lane      (row1_weight_lane),
    .weight_out_bank      (row1_weight_bank),
    .weight_out_addr      (row1_weight_address),
    .weight_out_data      (row1_weight_data),
    .beam_in_valid        (1'b0),
    .beam_in_i            ('0),
    .beam_in_q            ('0),
    .beam_out_valid       (row1_west_beam_valid),
    .beam_out_i           (row1_west_beam_i),
    .beam_out_q           (row1_west_beam_q)
  );

  bf_lane_x4 u_lane3 (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en_core),
    .scan_in              (2'b00),
    .scan_out             (),
    .lane_id              (2'd3),
    .out_shift            (out_shift),
    .sample_in_tag_valid  (row1_tag_valid),
    .sample_in_group      (row1_group),
    .sample_in_channel    (row1_channel),
    .sample_in_valid      (row1_valid),
    .sample_in_i          (row1_i),
    .sample_in_q          (row1_q),
    .sample_out_tag_valid (),
    .sample_out_group     (),
    .sample_out_channel   (),
    .sample_out_valid     (),
    .sample_out_i         (),
    .sample_out_q         (),
    .weight_in_valid      (row1_weight_valid),
    .weight_in_lane       (row1_weight_lane),
    .weight_in_bank       (row1_weight_bank),
    .weight_in_addr       (row1_weight_address),
    .weight_in_data       (row1_weight_data),
    .weight_out_valid     (),
    .weight_out_lane      (),
    .weight_out_bank      (),
    .weight_out_addr      (),
    .weight_out_data      (),
    .beam_in_valid        (row1_west_beam_valid),
    .beam_in_i            (row1_west_beam_i),
    .beam_in_q            (row1_west_beam_q),
    .beam_out_valid       (row1_beam_valid),
    .beam_out_i           (row1_beam_i),
    .beam_out_q           (row1_beam_q)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // BEAM OUTPUT
  logic [BEAM_BITS-1:0] out_data_core;

  output_port u_output_port (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode_core),
    .slot         (slot),
    .output_valid (output_valid),
    .lane0_valid  (row0_beam_valid),
    .lane0_i      (row0_beam_i),
    .lane0_q      (row0_beam_q),
    .lane1_valid  (row1_beam_valid),
    .lane1_i      (row1_beam_i),
    .lane1_q      (row1_beam_q),
    .out_data     (out_data_core),
    .out_frame    (out_frame_core),
    .out_clk      (out_clk_core)
  );

  // SCAN OUTPUTS
  // The chain tails replace the low output bits in test mode. The stitcher
  // connects scan_tail, which is tied low here.
  logic [11:0] scan_tail;

  assign scan_tail = '0;
  assign out_data_drive = test_mode_core ? {4'd0, scan_tail} : out_data_core;

endmodule

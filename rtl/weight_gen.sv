// Steering weights and subarray delays, recomputed at each ping.
module weight_gen
  import patina_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    ping,
  input  logic [SLOT_BITS-1:0]                    slot,
  input  logic [15:0]                             roll,
  input  logic [15:0]                             sound_speed,
  input  logic [15:0]                             swath_start,
  input  logic [15:0]                             swath_step,
  input  logic [15:0]                             pitch_f0,
  input  logic [15:0]                             pitch_fs,
  output logic [5:0]                              taper_addr,
  input  logic [15:0]                             taper_data,
  output logic                                    weight_valid,
  output logic [1:0]                              weight_lane,
  output logic [BANK_BITS-1:0]                    weight_bank,
  output logic [9:0]                              weight_addr,
  output logic [31:0]                             weight_data,
  output logic [SECTORS*SUBARRAYS*DELAY_BITS-1:0] delays,
  output logic                                    busy,
  output logic                                    done_pulse,
  output logic                                    overrun_pulse
);

  localparam int ISSUE_LEAD = 20;                       // phase issue to output register
  localparam int LANE_BITS = $clog2(LANES);
  localparam int TABLE_BITS = SECTORS * SUBARRAYS * DELAY_BITS;
  localparam int HALF_TABLE = TABLE_BITS / 2;           // sectors 0 to 3
  localparam logic [11:0] LAST_WRITE = 12'hfff;         // beam 63 of a set, channel 63

  typedef enum logic [1:0] {
    JOB_K1,
    JOB_K2,
    JOB_BEAM,
    JOB_SECTOR
  } job_t;

  // PING DETECTION
  logic ping_sync;
  logic ping_last_q;
  logic start;

  synchronizer #(
    .WIDTH (1)
  ) u_ping_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ping),
    .q     (ping_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_last_q <= 1'b0;
    end else begin
      ping_last_q <= ping_sync;
    end
  end

  assign start = ping_sync & ~ping_last_q;

  // REFILL STATUS
  logic busy_q;
  logic run;
  logic complete;
  logic written_q [2];
  logic delays_done_q;

  assign run = busy_q & ~start;
  assign complete = busy_q & written_q[0] & written_q[1] & delays_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_pulse <= 1'b0;
      overrun_pulse <= 1'b0;
    end else begin
      busy_q <= start | (busy_q & ~complete);
      done_pulse <= complete & ~start;
      overrun_pulse <= start & busy_q;
    end
  end

  assign busy = busy_q;

  // DATAPATH CLOCK GATE
  // Every register below runs on the gated clock, which stops once the refill
  // is complete. Registers read after that (delay table, write counts) hold.
  logic gate_enable;
  logic gclk;

  assign gate_enable = start | busy_q;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // PARAMETER LATCH
  logic [15:0] base_angle;
  logic [15:0] base_q;                                  // swath start minus roll
  logic [15:0] step_q;
  logic [16:0] step_wide;
  logic [15:0] pitch_f0_q;
  logic [15:0] pitch_fs_q;

  assign base_angle = swath_start - roll;
  assign step_wide = {step_q[15], step_q};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= '0;
      step_q <= '0;
      pitch_f0_q <= '0;
      pitch_fs_q <= '0;
    end else if (start) begin
      base_q <= base_angle;
      step_q <= swath_step;
      pitch_f0_q <= pitch_f0;
      pitch_fs_q <= pitch_fs;
    end
  end

  // RECIPROCAL OF SOUND SPEED
  logic [15:0] divisor;
  logic        recip_done;
  logic [26:0] recip;
  logic        recip_ready_q;

  assign divisor = (sound_speed < 16'd16) ? 16'd16 : sound_speed;

  divider u_divider (
    .clk      (gclk),
    .rst_n    (rst_n),
    .start    (start),
    .divisor  (divisor),
    .done     (recip_done),
    .quotient (recip)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      recip_ready_q <= 1'b0;
    end else if (start) begin
      recip_ready_q <= 1'b0;
    end else if (recip_done) begin
      recip_ready_q <= 1'b1;
    end
  end

  // SINE ENGINE
  logic               window_q;                         // the issued phase lands in a write slot
  logic               window_set_q;                     // bank set of that write slot
  logic               upcoming_set_q;                   // bank set written a beam later
  logic               want_beam [2];
  logic               sector_wanted;
  logic               sine_start;
  logic               sine_for_sector;
  logic               sine_set;
  logic [15:0]        sine_theta;
  logic               sine_busy;
  logic               sine_done;
  logic signed [15:0] sine;
  logic               sine_job_sector_q;
  logic [2:0]         sine_job_target_q;
  logic               sine_valid_q;                     // sine held for the multiplier
  logic               sine_sector_q;
  logic [2:0]         sine_target_q;                    // bank set of a beam, or sector
  logic               sine_taken;
  logic [15:0]        alpha_q [2];
  logic [16:0]        sector_offset_q;                  // (32s + 15) * step, modulo 2**17
  logic [3:0]         sectors_requested_q;
  logic               sector_active_q;                  // one sector at a time, up to its last delay
  logic               k2_ready_q;
  logic               delay_write_valid;
  logic [5:0]         delay_write_index;
  logic [3:0]         delay_write_value;

  assign sector_wanted = k2_ready_q & ~sectors_requested_q[3] & ~sector_active_q;

  // Beams of the set written a beam from now come first, so that the first
  // beam of a refill is ready for the half in which it will be written.
  always_comb begin
    sine_for_sector = 1'b0;
    sine_set = upcoming_set_q;
    if (want_beam[upcoming_set_q]) begin
      sine_set = upcoming_set_q;
    end else if (want_beam[~upcoming_set_q]) begin
      sine_set = ~upcoming_set_q;
    end else begin
      sine_for_sector = 1'b1;
    end
  end

  assign sine_start = run & ~sine_busy & ~sine_done & ~sine_valid_q
                    & (want_beam[0] | want_beam[1] | sector_wanted);
  assign sine_theta = sine_for_sector ? (base_q + sector_offset_q[16:1]) : alpha_q[sine_set];

  cordic_iter u_sine (
    .clk   (gclk),
    .rst_n (rst_n),
    .clear (start),
    .start (sine_start),
    .theta (sine_theta),
    .busy  (sine_busy),
    .done  (sine_done),
    .sine  (sine)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sine_job_sector_q <= 1'b0;
      sine_job_target_q <= '0;
      sine_valid_q <= 1'b0;
      sine_sector_q <= 1'b0;
      sine_target_q <= '0;
      sector_offset_q <= '0;
      sectors_requested_q <= '0;
      sector_active_q <= 1'b0;
    end else if (start) begin
      sine_valid_q <= 1'b0;
      sector_offset_q <= ({swath_step[15], swath_step} << 4) - {swath_step[15], swath_step};
      sectors_requested_q <= '0;
      sector_active_q <= 1'b0;
    end else begin
      if (sine_start) begin
        sine_job_sector_q <= sine_for_sector;
        if (sine_for_sector) begin
          sine_job_target_q <= sectors_requested_q[2:0];
        end else begin
          sine_job_target_q <= {2'b00, sine_set};
        end
      end
      if (sine_start && sine_for_sector) begin
        sector_offset_q <= sector_offset_q + (step_wide << 5);
        sectors_requested_q <= sectors_requested_q + 4'd1;
        sector_active_q <= 1'b1;
      end else if (delay_write_valid && delay_write_index[2:0] == 3'd7) begin
        sector_active_q <= 1'b0;
      end
      if (sine_done) begin
        sine_valid_q <= 1'b1;
        sine_sector_q <= sine_job_sector_q;
        sine_target_q <= sine_job_target_q;
      end else if (sine_taken) begin
        sine_valid_q <= 1'b0;
      end
    end
  end

  // SERIAL MULTIPLIER
  logic               take_k1;
  logic               take_sine;
  logic               take_k2;
  logic               multiply_start;
  logic               multiply_signed;
  logic [26:0]        multiply_multiplicand;
  logic [15:0]        multiply_multiplier;
  job_t               multiply_job;
  job_t               multiply_job_q;
  logic [2:0]         multiply_target_q;
  logic               multiply_busy;
  logic               multiply_done;
  logic signed [43:0] product;
  logic [23:0]        product_delta;
  logic               k1_started_q;
  logic               k2_started_q;
  logic               k1_ready_q;
  logic [23:0]        k1_q;                             // turns per element, Q.16
  logic [23:0]        k2_q;                             // samples per element, Q.16

  assign take_k1 = recip_ready_q & ~k1_started_q;
  assign take_sine = sine_valid_q & (sine_sector_q ? k2_ready_q : k1_ready_q);
  assign take_k2 = k1_ready_q & ~k2_started_q;
  assign multiply_start = run & ~multiply_busy & (take_k1 | take_sine | take_k2);
  assign sine_taken = multiply_start & ~take_k1 & take_sine;

  always_comb begin
    if (take_k1) begin
      multiply_job = JOB_K1;
      multiply_signed = 1'b0;
      multiply_multiplicand = recip;
      multiply_multiplier = pitch_f0_q;
    end else if (take_sine && sine_sector_q) begin
      multiply_job = JOB_SECTOR;
      multiply_signed = 1'b1;
      multiply_multiplicand = {3'b000, k2_q};
      multiply_multiplier = sine;
    end else if (take_sine) begin
      multiply_job = JOB_BEAM;
      multiply_signed = 1'b1;
      multiply_multiplicand = {3'b000, k1_q};
      multiply_multiplier = sine;
    end else begin
      multiply_job = JOB_K2;
      multiply_signed = 1'b0;
      multiply_multiplicand = recip;
      multiply_multiplier = pitch_fs_q;
    end
  end

  serial_multiplier u_multiplier (
    .clk          (gclk),
    .rst_n        (rst_n),
    .clear        (start),
    .start        (multiply_start),
    .signed_mode  (multiply_signed),
    .multiplicand (multiply_multiplicand),
    .multiplier   (multiply_multiplier),
    .busy         (multiply_busy),
    .done         (multiply_done),
    .product      (product)
  );

  // Phase step per channel, turns Q.24, modulo one turn
  assign product_delta = product[30:7];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_job_q <= JOB_K1;
      multiply_target_q <= '0;
      k1_started_q <= 1'b0;
      k2_started_q <= 1'b0;
      k1_ready_q <= 1'b0;
      k2_ready_q <= 1'b0;
      k1_q <= '0;
      k2_q <= '0;
    end else if (start) begin
      k1_started_q <= 1'b0;
      k2_started_q <= 1'b0;
      k1_ready_q <= 1'b0;
      k2_ready_q <= 1'b0;
    end else begin
      if (multiply_start) begin
        multiply_job_q <= multiply_job;
        multiply_target_q <= sine_target_q;
      end
      if (multiply_start && multiply_job == JOB_K1) begin
        k1_started_q <= 1'b1;
      end
      if (multiply_start && multiply_job == JOB_K2) begin
        k2_started_q <= 1'b1;
      end
      if (multiply_done && multiply_job_q == JOB_K1) begin
        k1_ready_q <= 1'b1;
        if (|product[43:38]) begin
          k1_q <= '1;
        end else begin
          k1_q <= product[37:14];
        end
      end
      if (multiply_done && multiply_job_q == JOB_K2) begin
        k2_ready_q <= 1'b1;
        if (|product[43:42]) begin
          k2_q <= '1;
        end else begin
          k2_q <= product[41:18];
        end
      end
    end
  end

  // BEAM QUEUES AND PHASE ISSUE
  // Each bank set keeps its own issue position, because a beam in progress at
  // the end of a half continues in that set's next half.
  logic [SLOT_BITS-1:0] predicted_slot;
  logic [SLOT_BITS-1:0] upcoming_slot;
  logic                 issue;
  logic [6:0]           requested_q [2];
  logic [1:0]           reserved_q [2];                 // beams requested and not yet issued
  logic [1:0]           filled_q [2];                   // phase steps ready
  logic [23:0]          delta_q [2];
  logic [23:0]          ahead_q [2];
  logic [5:0]           beam_q [2];
  logic [5:0]           channel_q [2];
  logic [23:0]          phase_q [2];                    // channel phase plus rounding, turns Q.24
  logic                 issued_q [2];

  assign predicted_slot = slot + SLOT_BITS'(ISSUE_LEAD + 1);
  assign upcoming_slot = slot + SLOT_BITS'(ISSUE_LEAD + CHANNELS + 1);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= 1'b0;
      window_set_q <= 1'b0;
      upcoming_set_q <= 1'b0;
    end else begin
      window_q <= predicted_slot[SLOT_BITS-2:0] >= (SLOT_BITS-1)'(WRITE_GUARD);
      window_set_q <= ~predicted_slot[SLOT_BITS-1];
      upcoming_set_q <= ~upcoming_slot[SLOT_BITS-1];
    end
  end

  assign issue = run & window_q & ~issued_q[window_set_q] & (filled_q[window_set_q] != 2'd0);

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic request;
    logic push;
    logic advance;
    logic pop;

    assign want_beam[set] = ~requested_q[set][6] & (reserved_q[set] != 2'd2);
    assign request = sine_start & ~sine_for_sector & (sine_set == 1'(set));
    assign push = multiply_done & (multiply_job_q == JOB_BEAM) & (multiply_target_q[0] == 1'(set));
    assign advance = issue & (window_set_q == 1'(set));
    assign pop = advance & (channel_q[set] == 6'd63);

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        alpha_q[set] <= '0;
        requested_q[set] <= '0;
        reserved_q[set] <= '0;
        filled_q[set] <= '0;
        delta_q[set] <= '0;
        ahead_q[set] <= '0;
        beam_q[set] <= '0;
        channel_q[set] <= '0;
        phase_q[set] <= '0;
        issued_q[set] <= 1'b0;
      end else if (start) begin
        if (set == 0) begin
          alpha_q[set] <= base_angle;
        end else begin
          alpha_q[set] <= base_angle + {swath_step[9:0], 6'd0};
        end
        requested_q[set] <= '0;
        reserved_q[set] <= '0;
        filled_q[set] <= '0;
        beam_q[set] <= '0;
        channel_q[set] <= '0;
        phase_q[set] <= 24'd128;
        issued_q[set] <= 1'b0;
      end else begin
        if (request) begin
          alpha_q[set] <= alpha_q[set] + step_q;
          requested_q[set] <= requested_q[set] + 7'd1;
        end
        reserved_q[set] <= reserved_q[set] + 2'(request) - 2'(pop);

        // Phase step queue
        if (push && !pop) begin
          filled_q[set] <= filled_q[set] + 2'd1;
          if (filled_q[set] == 2'd0) begin
            delta_q[set] <= product_delta;
          end else begin
            ahead_q[set] <= product_delta;
          end
        end else if (pop && !push) begin
          filled_q[set] <= filled_q[set] - 2'd1;
          delta_q[set] <= ahead_q[set];
        end else if (pop && push) begin
          if (filled_q[set] == 2'd1) begin
            delta_q[set] <= product_delta;
          end else begin
            delta_q[set] <= ahead_q[set];
            ahead_q[set] <= product_delta;
          end
        end

        // Channel phase accumulation
        if (advance) begin
          channel_q[set] <= channel_q[set] + 6'd1;
          if (pop) begin
            phase_q[set] <= 24'd128;
            beam_q[set] <= beam_q[set] + 6'd1;
            issued_q[set] <= beam_q[set] == 6'd63;
          end else begin
            phase_q[set] <= phase_q[set] + delta_q[set];
          end
        end
      end
    end
  end

  // WEIGHT PIPELINE
  logic               late_valid;
  logic               late_set;
  logic               pipe_valid;
  logic               pipe_set;
  logic signed [15:0] pipe_cos;
  logic signed [15:0] pipe_sin;
  logic [5:0]         late_channel_q [2];
  logic [15:0]        taper_q;
  logic               scale_valid_q;
  logic               scale_set_q;
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;

  cordic_pipe #(
    .TAG_BITS (1)
  ) u_cordic_pipe (
    .clk        (gclk),
    .rst_n      (rst_n),
    .clear      (start),
    .in_valid   (issue),
    .in_theta   (phase_q[window_set_q][23:8]),
    .in_tag     (window_set_q),
    .late_valid (late_valid),
    .late_tag   (late_set),
    .out_valid  (pipe_valid),
    .out_tag    (pipe_set),
    .out_cos    (pipe_cos),
    .out_sin    (pipe_sin)
  );

  // Weights leave the pipeline in issue order, so each set's channel and
  // write position are counted here instead of travelling with the phase.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      late_channel_q[0] <= '0;
      late_channel_q[1] <= '0;
      taper_q <= '0;
      scale_valid_q <= 1'b0;
      scale_set_q <= 1'b0;
    end else if (start) begin
      late_channel_q[0] <= '0;
      late_channel_q[1] <= '0;
      scale_valid_q <= 1'b0;
    end else begin
      if (late_valid) begin
        late_channel_q[late_set] <= late_channel_q[late_set] + 6'd1;
      end
      taper_q <= taper_data;
      scale_valid_q <= pipe_valid;
      scale_set_q <= pipe_set;
    end
  end

  assign taper_addr = late_channel_q[late_set];

  taper_scale u_taper_scale (
    .clk      (gclk),
    .rst_n    (rst_n),
    .cosine   (pipe_cos),
    .sine     (pipe_sin),
    .taper    (taper_q),
    .weight_i (scaled_i),
    .weight_q (scaled_q)
  );

  // BANK WRITE
  logic                  output_load;
  logic [11:0]           write_count_q [2];             // beam in set and channel of the next write
  logic [11:0]           write_count;
  logic [6:0]            write_beam;
  logic [GROUP_BITS-1:0] write_group;
  logic                  last_write;

  assign output_load = run & scale_valid_q;
  assign write_count = write_count_q[scale_set_q];
  assign write_beam = {scale_set_q, write_count[11:6]};
  assign write_group = write_beam[6:LANE_BITS];
  assign last_write = output_load & (write_count == LAST_WRITE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= output_load;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_count_q[0] <= '0;
      write_count_q[1] <= '0;
      written_q[0] <= 1'b0;
      written_q[1] <= 1'b0;
      weight_lane <= '0;
      weight_bank <= '0;
      weight_addr <= '0;
    end else if (start) begin
      write_count_q[0] <= '0;
      write_count_q[1] <= '0;
      written_q[0] <= 1'b0;
      written_q[1] <= 1'b0;
    end else if (output_load) begin
      write_count_q[scale_set_q] <= write_count + 12'd1;
      if (last_write) begin
        written_q[scale_set_q] <= 1'b1;
      end
      weight_lane <= 2'(write_beam[LANE_BITS-1:0]);
      weight_bank <= write_group[GROUP_BITS-1:GROUP_BITS-BANK_BITS];
      weight_addr <= {write_group[3:0], write_count[5:0]};
    end
  end

  assign weight_data = {scaled_i, scaled_q};

  // SECTOR DELAYS
  logic [TABLE_BITS-1:0] next_delays_q;

  delay_calc u_delay_calc (
    .clk         (gclk),
    .rst_n       (rst_n),
    .clear       (start),
    .start       (multiply_done & (multiply_job_q == JOB_SECTOR)),
    .sector      (multiply_target_q),
    .slope       (product[39:0]),
    .write_valid (delay_write_valid),
    .write_index (delay_write_index),
    .write_delay (delay_write_value)
  );

  // The entry is decoded with constant indices, because one RTL reader wrote
  // every entry of an indexed part-select with a computed base to entry 0.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      next_delays_q <= '0;
      delays_done_q <= 1'b0;
    end else if (start) begin
      delays_done_q <= 1'b0;
    end else if (delay_write_valid) begin
      for (int entry = 0; entry < SECTORS * SUBARRAYS; entry++) begin
        if (delay_write_index == 6'(entry)) begin
          next_delays_q[entry * DELAY_BITS +: DELAY_BITS] <= delay_write_value;
        end
      end
      if (&delay_write_index) begin
        delays_done_q <= 1'b1;
      end
    end
  end

  // DELAY TABLE SWITCH
  // Sectors 0 to 3 take their new delays at the first slot 0 after the last
  // low-bank write, sectors 4 to 7 at the first slot 1024 after the last
  // high-bank write, so that no beam leaves with new weights and old delays.
  logic low_pending_q;
  logic high_pending_q;
  logic switch_low;
  logic switch_high;

  assign switch_low = low_pending_q & delays_done_q & (slot == SLOT_BITS'(SLOTS - 1));
  assign switch_high = high_pending_q & delays_done_q & (slot == SLOT_BITS'(HALF_SLOTS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_pending_q <= 1'b0;
      high_pending_q <= 1'b0;
      delays <= '0;
    end else begin
      if (start) begin
        low_pending_q <= 1'b0;
      end else if (last_write && !scale_set_q) begin
        low_pending_q <= 1'b1;
      end else if (switch_low) begin
        low_pending_q <= 1'b0;
      end
      if (start) begin
        high_pending_q <= 1'b0;
      end else if (last_write && scale_set_q) begin
        high_pending_q <= 1'b1;
      end else if (switch_high) begin
        high_pending_q <= 1'b0;
      end
      if (switch_low) begin
        delays[HALF_TABLE-1:0] <= next_delays_q[HALF_TABLE-1:0];
      end
      if (switch_high) begin
        delays[TABLE_BITS-1:HALF_TABLE] <= next_delays_q[TABLE_BITS-1:HALF_TABLE];
      end
    end
  end

endmodule

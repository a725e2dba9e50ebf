// Steering weights and subarray delays, recomputed at each ping.
module weight_gen
  import patina_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    ping,
  input  logic [SLOT_BITS-1:0]                    slot,
  input  logic                                    locked,
  input  logic [15:0]                             roll,
  input  logic [15:0]                             sound_speed,
  input  logic [15:0]                             swath_start,
  input  logic [15:0]                             swath_step,
  input  logic [15:0]                             pitch_f0,
  input  logic [15:0]                             pitch_fs,
  input  logic                                    taper_write,
  input  logic [5:0]                              taper_addr,
  input  logic [15:0]                             taper_wdata,
  output logic [15:0]                             taper_rdata,
  output logic                                    weight_valid,
  output logic [LANE_BITS-1:0]                    weight_lane,
  output logic [BANK_BITS-1:0]                    weight_bank,
  output logic [9:0]                              weight_addr,
  output logic [31:0]                             weight_data,
  output logic [SECTORS*SUBARRAYS*DELAY_BITS-1:0] delays,
  output logic                                    switch_pending,
  output logic                                    busy,
  output logic                                    done_pulse,
  output logic                                    overrun_pulse
);

  localparam int ISSUE_LEAD = 20;                       // phase issue to output register
  localparam int SETS = BANKS_PER_LANE;
  localparam int SET_BEAMS = BEAMS / SETS;
  localparam int SET_BEAM_BITS = $clog2(SET_BEAMS);
  localparam int OFFSET_BITS = $clog2(SET_SLOTS);
  localparam int LAST_START = SET_SLOTS - CHANNELS;     // last offset at which a beam ends in its window
  localparam int TABLE_BITS = SECTORS * SUBARRAYS * DELAY_BITS;
  localparam int SET_TABLE_BITS = TABLE_BITS / SETS;    // sectors read from one bank set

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

  // A lock moves the slot counter, so the beam in flight and the writes in
  // the pipeline no longer match the lanes' reads. A lock during a refill
  // therefore restarts it with the parameters latched at the last ping, which
  // clears the pipeline but raises no overrun.
  logic ping_start;
  logic lock_start;
  logic locked_last_q;
  logic busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_last_q <= 1'b0;
    end else begin
      locked_last_q <= locked;
    end
  end

  assign ping_start = ping_sync & ~ping_last_q;
  assign lock_start = busy_q & locked & ~locked_last_q;
  assign start = ping_start | lock_start;

  // REFILL STATUS
  logic run;
  logic complete;
  logic [SETS-1:0] written_q;
  logic delays_done_q;

  assign run = busy_q & ~start;
  assign complete = busy_q & (&written_q) & delays_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_pulse <= 1'b0;
      overrun_pulse <= 1'b0;
    end else begin
      busy_q <= start | (busy_q & ~complete);
      done_pulse <= complete & ~start;
      overrun_pulse <= ping_start & busy_q;
    end
  end

  assign busy = busy_q;

  // DATAPATH CLOCK GATE
  // Every register below runs on the gated clock, which stops once the refill
  // is complete. Registers read after that (delay table, written flags) hold.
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
  // The registers are taken at the ping alone. A lock restart recomputes from
  // the latched values, since the host may already have written the next
  // ping's parameters.
  logic [15:0] base_q;                                  // swath start minus roll
  logic [15:0] step_q;
  logic [15:0] speed_q;
  logic [15:0] pitch_f0_q;
  logic [15:0] pitch_fs_q;
  logic [15:0] start_base;
  logic [15:0] start_step;
  logic [15:0] start_speed;
  logic [16:0] step_wide;

  assign start_base = ping_start ? swath_start - roll : base_q;
  assign start_step = ping_start ? swath_step : step_q;
  assign start_speed = ping_start ? sound_speed : speed_q;
  assign step_wide = {step_q[15], step_q};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= '0;
      step_q <= '0;
      speed_q <= '0;
      pitch_f0_q <= '0;
      pitch_fs_q <= '0;
    end else if (ping_start) begin
      base_q <= start_base;
      step_q <= swath_step;
      speed_q <= sound_speed;
      pitch_f0_q <= pitch_f0;
      pitch_fs_q <= pitch_fs;
    end
  end

  // RECIPROCAL OF SOUND SPEED
  logic [15:0] divisor;
  logic        recip_done;
  logic [26:0] recip;
  logic        recip_ready_q;

  assign divisor = (start_speed < 16'd16) ? 16'd16 : start_speed;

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

  // WRITE SLOT PREDICTION
  // The lanes read bank set k in window k, the SET_SLOTS slots from slot
  // k * SET_SLOTS (a quarter of the period with two lanes, a half with four).
  // A phase issued now reaches the output register ISSUE_LEAD cycles later,
  // in its write slot. The slot counter is taken as free running, which holds
  // because a lock restarts the refill.
  // The lane writes its bank three cycles after the write slot and reads it
  // four cycles after the read slot. A write in the last slot before window k
  // therefore lands two cycles before the first read of set k, and the guard
  // keeps the first write after a boundary eight cycles clear of the last read.
  // An east lane of the four-lane row takes the weight bus and the sample tag
  // a cycle after its west lane, so both margins hold there as well.
  // The next beam starts once the beam in flight has issued its last channel.
  // That beam issues channel_q in this cycle, so the next beam's first write
  // is predicted_slot plus the channels left after this cycle's.
  // A pause over the guard moves that start within the next window only, so
  // the window of the next beam's last write needs no allowance for it.
  logic [SLOT_BITS-1:0] predicted_slot;
  logic [SLOT_BITS-1:0] remaining;                      // channels of the beam in flight left after this cycle's
  logic [BANK_BITS-1:0] upcoming_window;                // window of the last write of the next beam
  logic                 window_q;                       // write slot outside the guard
  logic                 active_q;
  logic [5:0]           channel_q;

  assign predicted_slot = slot + SLOT_BITS'(ISSUE_LEAD + 1);
  assign remaining = active_q ? SLOT_BITS'(CHANNELS - 1) - SLOT_BITS'(channel_q) : '0;
  assign upcoming_window = BANK_BITS'((predicted_slot + remaining + SLOT_BITS'(CHANNELS - 1)) >> OFFSET_BITS);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= 1'b0;
    end else begin
      window_q <= predicted_slot[OFFSET_BITS-1:0] >= OFFSET_BITS'(WRITE_GUARD);
    end
  end

  // SINE ENGINE
  logic [SETS-1:0]      want_beam;
  logic                 sector_wanted;
  logic                 sine_start;
  logic                 sine_for_sector;
  logic [BANK_BITS-1:0] sine_set;
  logic [BANK_BITS-1:0] sine_candidate;
  logic                 sine_for_sector_q;
  logic [BANK_BITS-1:0] sine_set_q;
  logic                 sine_job_wanted;
  logic [15:0]          sine_theta;
  logic                 sine_busy;
  logic                 sine_done;
  logic signed [15:0]   sine;
  logic                 sine_job_sector_q;
  logic [2:0]           sine_job_target_q;
  logic                 sine_valid_q;                   // sine held for the multiplier
  logic                 sine_sector_q;
  logic [2:0]           sine_target_q;                  // bank set of a beam, or sector
  logic                 sine_taken;
  logic [15:0]          alpha_q [SETS];
  logic [16:0]          sector_offset_q;                // (32s + 15) * step, modulo 2**17
  logic [3:0]           sectors_requested_q;
  logic                 sector_active_q;                // one sector at a time, up to its last delay
  logic                 k2_ready_q;
  logic                 delay_write_valid;
  logic [5:0]           delay_write_index;
  logic [3:0]           delay_write_value;

  assign sector_wanted = k2_ready_q & ~sectors_requested_q[3] & ~sector_active_q;

  // Sets are served in the order the lanes read them after the next beam's
  // last write, which is the pick's order at that beam's start. The choice is
  // registered and checked again at the request, since a request blocks the
  // engine for longer than the choice can be stale.
  always_comb begin
    sine_for_sector = 1'b1;
    sine_set = '0;
    for (int distance = SETS; distance >= 1; distance--) begin
      sine_candidate = upcoming_window + BANK_BITS'(distance);
      if (want_beam[sine_candidate]) begin
        sine_for_sector = 1'b0;
        sine_set = sine_candidate;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sine_for_sector_q <= 1'b1;
      sine_set_q <= '0;
    end else if (start) begin
      sine_for_sector_q <= 1'b1;
    end else begin
      sine_for_sector_q <= sine_for_sector;
      sine_set_q <= sine_set;
    end
  end

  assign sine_job_wanted = sine_for_sector_q ? sector_wanted : want_beam[sine_set_q];
  assign sine_start = run & ~sine_busy & ~sine_done & ~sine_valid_q & sine_job_wanted;
  assign sine_theta = sine_for_sector_q ? (base_q + sector_offset_q[16:1]) : alpha_q[sine_set_q];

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
      sector_offset_q <= ({start_step[15], start_step} << 4) - {start_step[15], start_step};
      sectors_requested_q <= '0;
      sector_active_q <= 1'b0;
    end else begin
      if (sine_start) begin
        sine_job_sector_q <= sine_for_sector_q;
        if (sine_for_sector_q) begin
          sine_job_target_q <= sectors_requested_q[2:0];
        end else begin
          sine_job_target_q <= 3'(sine_set_q);
        end
      end
      if (sine_start && sine_for_sector_q) begin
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

  // PHASE STEP QUEUES
  // Each set holds one ready phase step, requested in its own beam order.
  logic [SETS-1:0]        open;                         // beams left to start
  logic                   reserved_q [SETS];            // step requested and not yet started
  logic                   filled_q [SETS];              // step ready
  logic [SET_BEAM_BITS:0] requested_q [SETS];
  logic [23:0]            ready_step_q [SETS];
  logic                   begin_beam;
  logic [BANK_BITS-1:0]   pick_set_q;

  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic request;
    logic push;
    logic pop;

    assign want_beam[set] = ~requested_q[set][SET_BEAM_BITS] & ~reserved_q[set];
    assign open[set] = ~requested_q[set][SET_BEAM_BITS] | reserved_q[set];
    assign request = sine_start & ~sine_for_sector_q & (sine_set_q == BANK_BITS'(set));
    assign push = multiply_done & (multiply_job_q == JOB_BEAM) & (multiply_target_q == 3'(set));
    assign pop = begin_beam & (pick_set_q == BANK_BITS'(set));

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        alpha_q[set] <= '0;
        requested_q[set] <= '0;
        reserved_q[set] <= 1'b0;
        filled_q[set] <= 1'b0;
        ready_step_q[set] <= '0;
      end else if (start) begin
        alpha_q[set] <= start_base + 16'(start_step * 16'(set * SET_BEAMS));
        requested_q[set] <= '0;
        reserved_q[set] <= 1'b0;
        filled_q[set] <= 1'b0;
      end else begin
        if (request) begin
          alpha_q[set] <= alpha_q[set] + step_q;
          requested_q[set] <= requested_q[set] + 1'b1;
          reserved_q[set] <= 1'b1;
        end else if (pop) begin
          reserved_q[set] <= 1'b0;
        end
        if (push) begin
          filled_q[set] <= 1'b1;
          ready_step_q[set] <= product_delta;
        end else if (pop) begin
          filled_q[set] <= 1'b0;
        end
      end
    end
  end

  // BEAM PICK
  // A beam goes to the unfinished set that the lanes read soonest among those
  // unread until its last write. A beam that straddles a window boundary
  // pauses over the guard, so it may not take the set read next. With two
  // sets that set is the only candidate, so a beam then starts only if its
  // last write falls in the window in which it starts. The pick is registered
  // a cycle ahead, which is safe because the sets left change only when a
  // beam starts, and the next pick is a beam later.
  logic [BANK_BITS-1:0] predicted_window;
  logic                 straddle;
  logic                 pick_found;
  logic [BANK_BITS-1:0] pick_set;
  logic [BANK_BITS-1:0] pick_candidate;
  logic                 pick_found_q;

  assign predicted_window = predicted_slot[SLOT_BITS-1 -: BANK_BITS];
  assign straddle = predicted_slot[OFFSET_BITS-1:0] > OFFSET_BITS'(LAST_START);

  always_comb begin
    pick_found = 1'b0;
    pick_set = '0;
    for (int distance = SETS - 1; distance >= 1; distance--) begin
      pick_candidate = predicted_window + BANK_BITS'(distance);
      if (open[pick_candidate] && (distance > 1 || !straddle)) begin
        pick_found = 1'b1;
        pick_set = pick_candidate;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pick_found_q <= 1'b0;
      pick_set_q <= '0;
    end else begin
      pick_found_q <= pick_found;
      pick_set_q <= pick_set;
    end
  end

  // PHASE ISSUE
  logic                 issue;
  logic [BANK_BITS-1:0] issue_set;
  logic [23:0]          step_operand;
  logic [BANK_BITS-1:0] active_set_q;
  logic [23:0]          delta_q;
  logic [23:0]          phase_q;                        // channel phase plus rounding, turns Q.24

  assign begin_beam = run & window_q & ~active_q & pick_found_q & filled_q[pick_set_q];
  assign issue = begin_beam | (run & window_q & active_q);
  assign issue_set = active_q ? active_set_q : pick_set_q;
  assign step_operand = active_q ? delta_q : ready_step_q[pick_set_q];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      active_set_q <= '0;
      channel_q <= '0;
      delta_q <= '0;
      phase_q <= '0;
    end else if (start) begin
      active_q <= 1'b0;
      channel_q <= '0;
      phase_q <= 24'd128;
    end else if (issue) begin
      channel_q <= channel_q + 6'd1;
      if (channel_q == 6'd63) begin
        active_q <= 1'b0;
        phase_q <= 24'd128;
      end else begin
        phase_q <= phase_q + step_operand;
      end
      if (!active_q) begin
        active_q <= 1'b1;
        active_set_q <= pick_set_q;
        delta_q <= ready_step_q[pick_set_q];
      end
    end
  end

  // With two sets no beam crosses a window, so a beam once begun is issued in
  // every cycle until its last channel or a restart. active_set_q is then
  // read only in cycles that issue, and its hold path is never used. The
  // check starts 33 cycles after reset, since a netlist starts from random
  // register values before the first reset, and rests in shift, where the
  // registers carry scan data.
  if (SETS == 2) begin : g_beam_unbroken
    beam_unbroken: assert property (@(posedge gclk) disable iff (!rst_n || scan_en)
      $past(rst_n, 33) && active_q |-> issue || start);
  end

  // WEIGHT PIPELINE
  logic                 late_valid;
  logic                 pipe_valid;
  logic [BANK_BITS-1:0] pipe_set;
  logic signed [15:0]   pipe_cos;
  logic signed [15:0]   pipe_sin;
  logic [5:0]           late_channel_q;
  logic [15:0]          taper_data;
  logic [15:0]          taper_q;
  logic                 scale_valid_q;
  logic [BANK_BITS-1:0] scale_set_q;
  logic signed [15:0]   scaled_i;
  logic signed [15:0]   scaled_q;

  // The set tag is needed only at the output, since the taper address is counted.
  /* verilator lint_off PINCONNECTEMPTY */
  cordic_pipe #(
    .TAG_BITS (BANK_BITS)
  ) u_cordic_pipe (
    .clk        (gclk),
    .rst_n      (rst_n),
    .clear      (start),
    .in_valid   (issue),
    .in_theta   (phase_q[23:8]),
    .in_tag     (issue_set),
    .late_valid (late_valid),
    .late_tag   (),
    .out_valid  (pipe_valid),
    .out_tag    (pipe_set),
    .out_cos    (pipe_cos),
    .out_sin    (pipe_sin)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Beams leave the pipeline whole and in issue order, so one channel count
  // serves the taper and another the bank write.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      late_channel_q <= '0;
      taper_q <= '0;
      scale_valid_q <= 1'b0;
      scale_set_q <= '0;
    end else if (start) begin
      late_channel_q <= '0;
      scale_valid_q <= 1'b0;
    end else begin
      if (late_valid) begin
        late_channel_q <= late_channel_q + 6'd1;
      end
      taper_q <= taper_data;
      scale_valid_q <= pipe_valid;
      scale_set_q <= pipe_set;
    end
  end

  // TAPER TABLE
  // Each word has its own clock gate, opened only by a host write to it. The
  // words are stored inverted so that they reset to 0xffff.
  logic [15:0] taper_inverted [CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_taper
    logic        word_clock;
    logic [15:0] word_q;

    clock_gate u_taper_gate (
      .clk         (clk),
      .enable      (taper_write & (taper_addr == 6'(channel))),
      .test_enable (scan_en),
      .gclk        (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= ~taper_wdata;
      end
    end

    assign taper_inverted[channel] = word_q;
  end

  assign taper_data = ~taper_inverted[late_channel_q];
  assign taper_rdata = ~taper_inverted[taper_addr];

  // TAPER MULTIPLY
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
  logic                     output_load;
  logic [5:0]               write_channel_q;
  logic [SET_BEAM_BITS-1:0] write_beam_q [SETS];        // beam in set of the next write
  logic [SET_BEAM_BITS-1:0] write_beam;
  logic [GROUP_BITS-1:0]    write_group;
  logic                     beam_end;
  logic                     last_write;

  assign output_load = run & scale_valid_q;
  assign write_beam = write_beam_q[scale_set_q];
  assign write_group = {scale_set_q, write_beam[SET_BEAM_BITS-1:LANE_BITS]};
  assign beam_end = write_channel_q == 6'd63;
  assign last_write = output_load & beam_end & (&write_beam);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= output_load;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_channel_q <= '0;
      for (int set = 0; set < SETS; set++) begin
        write_beam_q[set] <= '0;
      end
      written_q <= '0;
      weight_lane <= '0;
      weight_bank <= '0;
      weight_addr <= '0;
    end else if (start) begin
      write_channel_q <= '0;
      for (int set = 0; set < SETS; set++) begin
        write_beam_q[set] <= '0;
      end
      written_q <= '0;
    end else if (output_load) begin
      write_channel_q <= write_channel_q + 6'd1;
      if (beam_end) begin
        write_beam_q[scale_set_q] <= write_beam + 1'b1;
      end
      if (last_write) begin
        written_q[scale_set_q] <= 1'b1;
      end
      weight_lane <= write_beam[LANE_BITS-1:0];
      weight_bank <= write_group[GROUP_BITS-1 -: BANK_BITS];
      weight_addr <= {write_group[GROUP_BITS-BANK_BITS-1:0], write_channel_q};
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
  // The sectors of window k take their new delays at the first start of
  // window k after the last write to bank set k, so that no beam leaves with
  // new weights and old delays.
  logic [SETS-1:0] switch_wait_q;                       // set not yet switched since the ping
  logic [SETS-1:0] switch_now;

  for (genvar set = 0; set < SETS; set++) begin : g_switch
    assign switch_now[set] = switch_wait_q[set] & written_q[set] & delays_done_q
                           & (slot == SLOT_BITS'(set * SET_SLOTS + SLOTS - 1));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_wait_q <= '0;
      delays <= '0;
    end else begin
      for (int set = 0; set < SETS; set++) begin
        if (start) begin
          switch_wait_q[set] <= 1'b1;
        end else if (switch_now[set]) begin
          switch_wait_q[set] <= 1'b0;
        end
        if (switch_now[set]) begin
          delays[set * SET_TABLE_BITS +: SET_TABLE_BITS] <= next_delays_q[set * SET_TABLE_BITS +: SET_TABLE_BITS];
        end
      end
    end
  end

  assign switch_pending = |switch_wait_q;

endmodule

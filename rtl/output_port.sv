// East beam output on an eighth of the core clock, two words for each beam of a group.
module output_port
  import patina_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [SLOT_BITS-1:0] slot,
  input  logic                 output_valid,
  input  logic                 lane0_valid,      // lane 0, or the beam chain of row 0
  input  logic [BEAM_BITS-1:0] lane0_i,
  input  logic [BEAM_BITS-1:0] lane0_q,
  input  logic                 lane1_valid,      // lane 1, or the beam chain of row 1
  input  logic [BEAM_BITS-1:0] lane1_i,
  input  logic [BEAM_BITS-1:0] lane1_q,
  output logic [BEAM_BITS-1:0] out_data,
  output logic                 out_frame,
  output logic                 out_clk
);

  // Two lanes: both beams of group g leave the lanes at slot 64g + 76. Word 0
  // of the group is loaded at slot 64g + 80 and word 3 at 64g + 104, and out_clk
  // rises four cycles after each load. The burst position counts slots from
  // 64g + 80.
  // Four lanes: the first beam of each row's chain arrives at slot 64g + 78 and
  // the second at 64g + 79. Word k of the group is loaded at slot 64g + 81 + 8k,
  // so word 7 leaves before the next group overwrites it, and out_clk runs
  // without a gap. The position trails the slot by one cycle, so the burst
  // position again counts from the load of word 0.
  localparam int WORDS = 2 * LANES;                             // words per group
  localparam int WORD_BITS = $clog2(WORDS);
  localparam logic [5:0] BURST_OFFSET = 6'd16;                  // 80 mod 64
  localparam logic [SLOT_BITS-1:0] FIRST_PICK_SLOT = SLOT_BITS'(LANES == 4 ? 79 : 78);

  logic burst_enable_q;
  logic open_q;

  // POSITION AND DIVIDER
  // The low three bits of position_q are the divider.
  logic [SLOT_BITS-1:0] slot_before_q;
  logic [5:0] position_q;
  logic [5:0] position_next;
  logic [5:0] burst_next;
  logic [2:0] div_q;

  if (LANES == 4) begin : g_run_position
    // While out_clk is held low, position_q takes the slot one cycle back. Once
    // the output runs it counts on by itself, so a relock never shortens a pulse,
    // and the output closes before the position follows the new slot.
    assign position_next = (burst_enable_q || open_q) ? position_q + 6'd1 : slot_before_q[5:0] + 6'd1;
  end else begin : g_burst_position
    // position_q follows slot[5:0]. After a relock moves the slot counter,
    // position_q waits in the quiet part of the group until the slot comes round
    // to it, so out_clk never gets a short pulse.
    logic [5:0] burst_now;
    logic       aligned;
    logic       hold;

    assign aligned = position_q == slot_before_q[5:0] + 6'd1;
    assign burst_now = position_q - BURST_OFFSET;
    assign hold = !aligned && (burst_now >= 6'd33) && (burst_now <= 6'd56);
    assign position_next = hold ? position_q : position_q + 6'd1;
  end

  assign burst_next = position_next - BURST_OFFSET;
  assign div_q = position_q[2:0];

  // The slot counter sits in the west column, so its value is registered here
  // before any logic uses it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_before_q <= '0;
      position_q <= '0;
    end else begin
      slot_before_q <= slot;
      position_q <= position_next;
    end
  end

  // BURST ENABLE
  if (LANES == 4) begin : g_run_enable
    // The enable follows the output gate one cycle later, so it changes at
    // div_q = 1 and out_clk pulses for every word that the gate passes.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        burst_enable_q <= 1'b0;
      end else begin
        burst_enable_q <= open_q;
      end
    end
  end else begin : g_burst_enable
    // The enable rises at burst position 1 and falls at 33, both while div_q[2]
    // is low, so the gate passes whole pulses at positions 4, 12, 20 and 28.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        burst_enable_q <= 1'b0;
      end else begin
        burst_enable_q <= (burst_next >= 6'd1) && (burst_next <= 6'd32);
      end
    end
  end

  burst_enable_phase: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    $past(rst_n, 33) && $changed(burst_enable_q) |-> !div_q[2] && !$past(div_q[2]));

  clock_burst u_out_clk_gate (
    .clk_in    (div_q[2]),
    .enable    (burst_enable_q),
    .test_mode (test_mode),
    .clk_out   (out_clk)
  );

  // BEAM PORTS
  // Beam words change only in a valid cycle. The slot check waits until the
  // slot has counted on for longer than the pipeline from the slot counter to
  // this port, since the tags in the lanes' pipelines still follow the old count
  // after a relock or reset. Lane outputs are also zero at the first edge of a
  // reset, which clears them asynchronously. The checks of this unit rest in
  // test mode, where the registers carry scan data, but for the reset check,
  // which holds in either mode.
  if (LANES == 4) begin : g_row_checks
    // Each row's chain gives two valid cycles per group, at slots 64g + 78 and
    // 64g + 79, 16 cycles after the slot of channel 63.
    localparam logic [5:0] FIRST_BEAM_SLOT = 6'd14;             // 78 mod 64
    localparam logic [5:0] SECOND_BEAM_SLOT = 6'd15;            // 79 mod 64

    row0_beam_slots: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      $past(rst_n, 33) && slot == $past(slot, 17) + SLOT_BITS'(17)
      |-> lane0_valid == (slot[5:0] == FIRST_BEAM_SLOT || slot[5:0] == SECOND_BEAM_SLOT));

    row1_beam_slots: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      $past(rst_n, 33) && slot == $past(slot, 17) + SLOT_BITS'(17)
      |-> lane1_valid == (slot[5:0] == FIRST_BEAM_SLOT || slot[5:0] == SECOND_BEAM_SLOT));
  end else begin : g_lane_checks
    // Each lane gives one beam_out_valid cycle per group, at slot 64g + 76 in
    // both lanes.
    localparam logic [5:0] BEAM_SLOT = 6'd12;                   // 76 mod 64

    lane0_beam_slot: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      $past(rst_n, 33) && slot == $past(slot, 14) + SLOT_BITS'(14) |-> lane0_valid == (slot[5:0] == BEAM_SLOT));

    lane1_beam_slot: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      $past(rst_n, 33) && slot == $past(slot, 14) + SLOT_BITS'(14) |-> lane1_valid == (slot[5:0] == BEAM_SLOT));
  end

  lane0_beam_held: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    $past(rst_n, 33) && ($changed(lane0_i) || $changed(lane0_q)) |-> lane0_valid);

  lane1_beam_held: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    $past(rst_n, 33) && ($changed(lane1_i) || $changed(lane1_q)) |-> lane1_valid);

  lane_beam_reset: assert property (@(posedge clk)
    !rst_n && $past(rst_n) |-> !lane0_valid && !lane1_valid && {lane0_i, lane0_q, lane1_i, lane1_q} == '0);

  // BEAM BUFFER
  logic [BEAM_BITS-1:0] word_q [WORDS];

  if (LANES == 4) begin : g_row_buffer
    // Words 0 to 3 are beams 4g and 4g + 1 from row 0, words 4 to 7 beams
    // 4g + 2 and 4g + 3 from row 1, each beam I then Q. A row's first valid
    // cycle carries its west lane's beam.
    logic row0_before_q;
    logic row1_before_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row0_before_q <= 1'b0;
        row1_before_q <= 1'b0;
        for (int k = 0; k < WORDS; k++) begin
          word_q[k] <= '0;
        end
      end else begin
        row0_before_q <= lane0_valid;
        row1_before_q <= lane1_valid;
        if (lane0_valid && !row0_before_q) begin
          word_q[0] <= lane0_i;
          word_q[1] <= lane0_q;
        end
        if (lane0_valid && row0_before_q) begin
          word_q[2] <= lane0_i;
          word_q[3] <= lane0_q;
        end
        if (lane1_valid && !row1_before_q) begin
          word_q[4] <= lane1_i;
          word_q[5] <= lane1_q;
        end
        if (lane1_valid && row1_before_q) begin
          word_q[6] <= lane1_i;
          word_q[7] <= lane1_q;
        end
      end
    end
  end else begin : g_lane_buffer
    // Words 0 and 1 are beam 2g (I, Q), words 2 and 3 beam 2g + 1.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 4; k++) begin
          word_q[k] <= '0;
        end
      end else begin
        if (lane0_valid) begin
          word_q[0] <= lane0_i;
          word_q[1] <= lane0_q;
        end
        if (lane1_valid) begin
          word_q[2] <= lane1_i;
          word_q[3] <= lane1_q;
        end
      end
    end
  end

  // DRAIN
  // Output registers load when div_q wraps to 0, in the first half of the
  // burst with two lanes and at every wrap with four, four clk cycles ahead of
  // the rising out_clk edge. The word is picked a cycle earlier into a stage
  // register by the beam buffer, and the word select a cycle before that,
  // because the buffer and the pads lie far apart.
  logic [WORD_BITS-1:0] word_select_q;
  logic                 first_word_q;
  logic                 pick_q;
  logic                 drain_q;
  logic [BEAM_BITS-1:0] stage_q;
  logic                 stage_first_q;
  logic [BEAM_BITS-1:0] out_data_q;
  logic                 out_frame_q;
  logic [5:0]           pick_ahead;

  assign pick_ahead = burst_next + 6'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_select_q <= '0;
      first_word_q <= 1'b0;
      pick_q <= 1'b0;
      drain_q <= 1'b0;
    end else begin
      word_select_q <= pick_ahead[WORD_BITS+2:3];
      first_word_q <= (slot_before_q == FIRST_PICK_SLOT - SLOT_BITS'(2)) && (burst_next == 6'd62);
      pick_q <= (pick_ahead[2:0] == 3'd0) && (WORDS == 8 || !pick_ahead[5]);
      drain_q <= pick_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
      stage_first_q <= 1'b0;
    end else if (pick_q) begin
      stage_q <= word_q[word_select_q];
      stage_first_q <= first_word_q;
    end
  end

  // OUTPUT GATE
  // The output opens only at the first word of a frame, because output_valid
  // rises during the period whose words it admits, while words of the period
  // before are still draining. It closes at the first word after
  // output_valid falls.
  logic pass;

  assign pass = output_valid && (open_q || stage_first_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      out_data_q <= '0;
      out_frame_q <= 1'b0;
    end else if (drain_q) begin
      open_q <= pass;
      out_data_q <= pass ? stage_q : '0;
      out_frame_q <= pass && stage_first_q;
    end
  end

  // The clk to out_clk multicycle paths rest on this phase: out_data and
  // out_frame change only four clk cycles before a rising out_clk edge. With
  // four lanes the zero word that closes the output gets no edge, because the
  // enable falls with the gate.
  if (LANES == 4) begin : g_run_phase
    out_data_phase: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      $past(rst_n, 33) && ($past(out_data_q, 4) != $past(out_data_q, 5) || $past(out_frame_q, 4) != $past(out_frame_q, 5))
      |-> div_q == 3'd4 && burst_enable_q == open_q);

    // Every word that the gate passes gets exactly one rising edge.
    out_clk_with_word: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      $past(rst_n, 33) && div_q[2] |-> burst_enable_q == open_q);
  end else begin : g_burst_phase
    out_data_phase: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      $past(rst_n, 33) && ($past(out_data_q, 4) != $past(out_data_q, 5) || $past(out_frame_q, 4) != $past(out_frame_q, 5))
      |-> burst_enable_q && div_q == 3'd4);
  end

  assign out_data = out_data_q;
  assign out_frame = out_frame_q;

endmodule

// East beam output with its forwarded clock at an eighth of the core clock.
module output_port
  import patina_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [SLOT_BITS-1:0] slot,
  input  logic                 output_valid,
  input  logic                 row0_valid,
  input  logic [BEAM_BITS-1:0] row0_i,
  input  logic [BEAM_BITS-1:0] row0_q,
  input  logic                 row1_valid,
  input  logic [BEAM_BITS-1:0] row1_i,
  input  logic [BEAM_BITS-1:0] row1_q,
  output logic [BEAM_BITS-1:0] out_data,
  output logic                 out_frame,
  output logic                 out_clk
);

  // The beams of group g leave the rows at slots 64g + 78 and 64g + 79. Word 0
  // of the group is sent at the first drain cycle from slot 64g + 80 on, and
  // word 7 of the group before is sent by slot 64g + 79, so one buffer serves
  // both groups.
  localparam logic [SLOT_BITS-1:0] DRAIN_START = SLOT_BITS'(80);

  // CLOCK DIVIDER
  logic [2:0] div_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_q <= '0;
    end else begin
      div_q <= div_q + 3'd1;
    end
  end

  clock_hold u_out_clk_hold (
    .clk_in    (div_q[2]),
    .test_mode (test_mode),
    .clk_out   (out_clk)
  );

  // BEAM BUFFER
  // Words 0 to 3 come from row 0 and words 4 to 7 from row 1, the first beam
  // of each row ahead of the second.
  logic                 row0_previous_q;
  logic                 row1_previous_q;
  logic [BEAM_BITS-1:0] word_q [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row0_previous_q <= 1'b0;
      row1_previous_q <= 1'b0;
    end else begin
      row0_previous_q <= row0_valid;
      row1_previous_q <= row1_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        word_q[k] <= '0;
      end
    end else begin
      if (row0_valid && !row0_previous_q) begin
        word_q[0] <= row0_i;
        word_q[1] <= row0_q;
      end
      if (row0_valid && row0_previous_q) begin
        word_q[2] <= row0_i;
        word_q[3] <= row0_q;
      end
      if (row1_valid && !row1_previous_q) begin
        word_q[4] <= row1_i;
        word_q[5] <= row1_q;
      end
      if (row1_valid && row1_previous_q) begin
        word_q[6] <= row1_i;
        word_q[7] <= row1_q;
      end
    end
  end

  // DRAIN
  // Output registers load when div_q wraps to 0, four clk cycles ahead of the
  // rising out_clk edge. The word is picked a cycle earlier into a stage
  // register by the beam buffer, and the word select a cycle before that from
  // the slot, because the buffer, the slot counter and the pads lie far apart.
  logic [SLOT_BITS-1:0] next_position;
  logic [2:0]           word_select_q;
  logic                 first_word_q;
  logic                 pick_q;
  logic                 drain_q;
  logic [BEAM_BITS-1:0] stage_q;
  logic                 stage_first_q;
  logic [BEAM_BITS-1:0] out_data_q;
  logic                 out_frame_q;

  assign next_position = slot - (DRAIN_START - SLOT_BITS'(2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_select_q <= '0;
      first_word_q <= 1'b0;
      pick_q <= 1'b0;
      drain_q <= 1'b0;
    end else begin
      word_select_q <= next_position[5:3];
      first_word_q <= (next_position[SLOT_BITS-1:3] == '0);
      pick_q <= (div_q == 3'd5);
      drain_q <= (div_q == 3'd6);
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
  // can rise while words of an earlier, unchecked period are still draining.
  // It closes at the first word after output_valid falls.
  logic open_q;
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

  assign out_data = out_data_q;
  assign out_frame = out_frame_q;

endmodule

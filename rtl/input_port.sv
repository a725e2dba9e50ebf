// West sample input with I/Q pairing and a held-word crossing into the core clock.
module input_port (
  input  logic        in_clk,
  input  logic        in_rst_n,
  input  logic [11:0] in_data,
  input  logic        in_frame,
  input  logic        clk,
  input  logic        rst_n,
  output logic        pair_valid,
  output logic        pair_frame,
  output logic [5:0]  pair_channel,
  output logic [11:0] pair_i,
  output logic [11:0] pair_q
);

  // WORD COUNT
  // Words 0 to 127 follow in_frame. Later words are ignored until the next
  // in_frame, which restarts at word 0 at any time.
  logic [6:0] word_count_q;
  logic       taking_q;
  logic [6:0] word_index;
  logic       take;

  assign word_index = in_frame ? 7'd0 : word_count_q;
  assign take = in_frame || taking_q;

  // PAIRING
  // The pad inputs are captured straight into the pairing registers, so a pair
  // crosses on the same in_clk edge that takes its Q word.
  logic        frame_hold_q;
  logic [11:0] i_hold_q;
  logic [30:0] held_q;                      // frame, channel, I, Q
  logic        toggle_q;

  always_ff @(posedge in_clk or negedge in_rst_n) begin
    if (!in_rst_n) begin
      word_count_q <= '0;
      taking_q <= 1'b0;
      frame_hold_q <= 1'b0;
      i_hold_q <= '0;
      held_q <= '0;
      toggle_q <= 1'b0;
    end else if (take) begin
      word_count_q <= word_index + 7'd1;
      taking_q <= word_index != 7'd127;
      if (!word_index[0]) begin
        frame_hold_q <= in_frame;
        i_hold_q <= in_data;
      end else begin
        held_q <= {frame_hold_q, word_index[6:1], i_hold_q, in_data};
        toggle_q <= !toggle_q;
      end
    end
  end

  // CROSSING
  logic toggle_sync;
  logic toggle_seen_q;
  logic new_pair;

  synchronizer #(.WIDTH(1)) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle_q),
    .q     (toggle_sync)
  );

  assign new_pair = toggle_sync ^ toggle_seen_q;

  // PAIR OUTPUT
  logic        pair_valid_q;
  logic [30:0] pair_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen_q <= 1'b0;
      pair_valid_q <= 1'b0;
      pair_word_q <= '0;
    end else begin
      toggle_seen_q <= toggle_sync;
      pair_valid_q <= new_pair;
      if (new_pair) begin
        pair_word_q <= held_q;
      end
    end
  end

  assign pair_valid = pair_valid_q;
  assign pair_frame = pair_word_q[30];
  assign pair_channel = pair_word_q[29:24];
  assign pair_i = pair_word_q[23:12];
  assign pair_q = pair_word_q[11:0];

endmodule

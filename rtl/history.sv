// Sample history of the last 16 periods with the delayed sample broadcast.
module history
  import patina_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic [SLOT_BITS-1:0]                     slot,
  input  logic                                     locked,
  input  logic                                     pair_valid,
  input  logic                                     pair_frame,
  input  logic [5:0]                               pair_channel,
  input  logic [SAMPLE_BITS-1:0]                   pair_i,
  input  logic [SAMPLE_BITS-1:0]                   pair_q,
  input  logic [SECTORS*SUBARRAYS*DELAY_BITS-1:0]  delays,
  output logic                                     tag_valid,
  output logic [GROUP_BITS-1:0]                    tag_group,
  output logic [5:0]                               tag_channel,
  output logic                                     sample_valid,
  output logic [SAMPLE_BITS-1:0]                   sample_i,
  output logic [SAMPLE_BITS-1:0]                   sample_q
);

  // Cycles after the slot counter shows slot t:
  //   1  tag registered, delay looked up
  //   2  bank address register, read on the clock edge that ends the cycle
  //   4  bank outputs captured
  //   5  sample selected
  // The chip top adds one register, so the lanes see the tag at t + 2 and the
  // sample at t + 6.

  // PERIODS
  logic [3:0] write_period_q;
  logic [3:0] read_period_q;
  logic [3:0] pair_period;

  assign pair_period = pair_frame ? write_period_q + 4'd1 : write_period_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_period_q <= '0;
      read_period_q <= '0;
    end else begin
      if (pair_valid && pair_frame) begin
        write_period_q <= write_period_q + 4'd1;
      end
      if (slot == '0) begin
        read_period_q <= write_period_q;
      end
    end
  end

  // TAG AND DELAY LOOKUP
  logic                  tag_valid_q;
  logic [GROUP_BITS-1:0] tag_group_q;
  logic [5:0]            tag_channel_q;
  logic [DELAY_BITS-1:0] delay_q;
  logic [5:0]            delay_index;

  assign delay_index = {slot[SLOT_BITS-1 -: 3], slot[5:3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= 1'b0;
      tag_group_q <= '0;
      tag_channel_q <= '0;
      delay_q <= '0;
    end else begin
      tag_valid_q <= 1'b1;
      tag_group_q <= slot[SLOT_BITS-1:6];
      tag_channel_q <= slot[5:0];
      delay_q <= delays[delay_index*DELAY_BITS +: DELAY_BITS];
    end
  end

  // PENDING WRITE
  // Held until the bank that the pair belongs to has a free cycle.
  logic                       pending_valid_q;
  logic                       pending_bank_q;
  logic [8:0]                 pending_address_q;
  logic [2*SAMPLE_BITS-1:0]   pending_data_q;
  logic                       pending_clk;
  logic                       write_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
    end else if (pair_valid) begin
      pending_valid_q <= 1'b1;
    end else if (write_issue) begin
      pending_valid_q <= 1'b0;
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_bank_q <= 1'b0;
      pending_address_q <= '0;
      pending_data_q <= '0;
    end else begin
      pending_bank_q <= pair_channel[0];
      pending_address_q <= {pair_channel[5:1], pair_period};
      pending_data_q <= {pair_i, pair_q};
    end
  end

  // BANK ACCESS
  // Bank c mod 2 is read in slots of parity c and free for a write in the others.
  logic       read_bank;
  logic [3:0] read_row;
  logic [8:0] read_address;

  assign read_bank = tag_channel_q[0];
  assign read_row = read_period_q - delay_q;
  assign read_address = {tag_channel_q[5:1], read_row};
  assign write_issue = pending_valid_q && (pending_bank_q != read_bank);

  // CHANNEL 63 ORDER
  // The frame slot puts the write of channel 63 about 12 cycles ahead of its
  // read in group 0. Both use bank 1, so a read issued in the cycle after the
  // write issue already comes after the write.
  // The check starts at the first slot 0 after lock, since the read period
  // before it was taken at a slot 0 of the unlocked counter. It is off while
  // scan_en is high, because a shift loads these registers with scan data.
  // The lock and order_check_q are sampled with the rest rather than placed in
  // disable iff, which reads current values. order_check_q rises at the very
  // edge at which the channel 63 tag of the last slot is checked against the
  // read period of the unlocked counter, and after a period that lost its last
  // words the two differ.
  // The check is made two cycles after the tag, and only if the lock still
  // holds then. With four lanes the input periods follow without a gap, so a
  // frame one word early cuts off channel 63 of the period before. Its frame
  // pair reaches the timer at slot 63 to 65 as a miss, which closes the output
  // before group 0 leaves.
  logic [3:0] channel63_period_q;
  logic       order_check_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel63_period_q <= '0;
      order_check_q <= 1'b0;
    end else begin
      if (write_issue && pending_bank_q && pending_address_q[8:4] == 5'd31) begin
        channel63_period_q <= pending_address_q[3:0];
      end
      if (!locked) begin
        order_check_q <= 1'b0;
      end else if (slot == '0) begin
        order_check_q <= 1'b1;
      end
    end
  end

  channel63_read_after_write: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    $past(rst_n, 35) && !$past(scan_en, 2) && locked
      && $past(locked && order_check_q && tag_valid_q && tag_channel_q == 6'd63, 2)
    |-> $past(channel63_period_q == read_period_q, 2));

  // Index n holds the value n cycles after the slot.
  logic [1:0] bank_enable_q;
  logic [1:0] bank_write_q;
  logic [8:0] bank0_address_q;
  logic [8:0] bank1_address_q;
  logic [4:2] select_bank_q;
  logic [4:2] sample_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable_q <= '0;
      bank_write_q <= '0;
      bank0_address_q <= '0;
      bank1_address_q <= '0;
      select_bank_q <= '0;
      sample_ready_q <= '0;
    end else begin
      bank_enable_q[0] <= (tag_valid_q && !read_bank) || (write_issue && !pending_bank_q);
      bank_enable_q[1] <= (tag_valid_q && read_bank) || (write_issue && pending_bank_q);
      bank_write_q[0] <= write_issue && !pending_bank_q;
      bank_write_q[1] <= write_issue && pending_bank_q;
      bank0_address_q <= read_bank ? pending_address_q : read_address;
      bank1_address_q <= read_bank ? read_address : pending_address_q;
      select_bank_q <= {select_bank_q[3:2], read_bank};
      sample_ready_q <= {sample_ready_q[3:2], tag_valid_q};
    end
  end

  // The upper byte of a history word is always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] bank0_read_data;
  logic [31:0] bank1_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] bank_write_data;

  assign bank_write_data = {8'd0, pending_data_q};

  sram_sp_512x32 u_bank0 (
    .clk          (clk),
    .enable       (bank_enable_q[0]),
    .write_enable (bank_write_q[0]),
    .address      (bank0_address_q),
    .write_data   (bank_write_data),
    .read_data    (bank0_read_data)
  );

  sram_sp_512x32 u_bank1 (
    .clk          (clk),
    .enable       (bank_enable_q[1]),
    .write_enable (bank_write_q[1]),
    .address      (bank1_address_q),
    .write_data   (bank_write_data),
    .read_data    (bank1_read_data)
  );

  // SAMPLE CAPTURE
  logic [2*SAMPLE_BITS-1:0] bank0_capture_q;
  logic [2*SAMPLE_BITS-1:0] bank1_capture_q;
  logic [2*SAMPLE_BITS-1:0] sample_word_q;
  logic                     sample_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_capture_q <= '0;
      bank1_capture_q <= '0;
      sample_word_q <= '0;
      sample_valid_q <= 1'b0;
    end else begin
      bank0_capture_q <= bank0_read_data[2*SAMPLE_BITS-1:0];
      bank1_capture_q <= bank1_read_data[2*SAMPLE_BITS-1:0];
      sample_word_q <= select_bank_q[4] ? bank1_capture_q : bank0_capture_q;
      sample_valid_q <= sample_ready_q[4];
    end
  end

  assign tag_valid = tag_valid_q;
  assign tag_group = tag_group_q;
  assign tag_channel = tag_channel_q;
  assign sample_valid = sample_valid_q;
  assign sample_i = sample_word_q[2*SAMPLE_BITS-1:SAMPLE_BITS];
  assign sample_q = sample_word_q[SAMPLE_BITS-1:0];

endmodule

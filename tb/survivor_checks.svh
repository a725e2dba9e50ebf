// Conditions under which the surviving mutants of the frame timer, the weight
// generator and the SPI target would change the chip. Bound into those units,
// they are elaborated on the RTL alone, since the netlists keep no instances.

// SETTLING
// Registers are unknown until the first reset, and the other assertions wait
// 33 cycles after each reset.
module survivor_settle (
  input  logic clk,
  input  logic rst_n,
  output logic settled
);

  bit reset_seen = 1'b0;
  int unsigned cycles = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      cycles <= 0;
    end else if (cycles < 33) begin
      cycles <= cycles + 1;
    end
  end

  assign settled = reset_seen && cycles == 33;

endmodule

// FRAME TIMER
module frame_timer_survivor_check (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        locked,
  input logic        frame,
  input logic        pair_valid,
  input logic [5:0]  pair_channel,
  input logic [15:0] slot,
  input logic [15:0] last_first,
  input logic [15:0] last_check_slot,
  input logic        last_seen
);

  logic settled;

  survivor_settle u_settle (
    .clk     (clk),
    .rst_n   (rst_n),
    .settled (settled)
  );

  // Survivor of the window's upper bound. Test mode is left out, because the
  // interface holds test_mode static in use and the last test of a run raises it.
  last_pair_in_window: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    !test_mode && locked && pair_valid && pair_channel == 6'd63
    |-> slot >= last_first && slot <= last_check_slot)
    else $error("channel 63 pair at slot %0d while locked, window %0d to %0d", slot, last_first, last_check_slot);

  // Survivor of the clear at every frame pair
  last_seen_clear_at_frame: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    locked && frame |-> !last_seen || slot == last_check_slot)
    else $error("frame pair at slot %0d while locked with channel 63's pair seen", slot);

endmodule

bind frame_timer frame_timer_survivor_check u_frame_timer_survivor_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .test_mode       (u_spi_target.test_mode),
  .locked          (locked_q),
  .frame           (frame),
  .pair_valid      (pair_valid),
  .pair_channel    (pair_channel),
  .slot            (16'(slot_q)),
  .last_first      (16'(LAST_FIRST)),
  .last_check_slot (16'(LAST_CHECK_SLOT)),
  .last_seen       (last_seen_q)
);

// WEIGHT GENERATOR
// The properties sample on the gated clock of the registers that they read.
module weight_gen_survivor_check (
  input logic       clk,
  input logic       gclk,
  input logic       rst_n,
  input logic       sine_start,
  input logic       sine_for_sector,
  input logic       sine_set_one,
  input logic       sine_taken,
  input logic [2:0] sine_job_target,
  input logic [2:0] sine_target,
  input logic       target_done,
  input logic [2:0] multiply_target
);

  logic settled;

  survivor_settle u_settle (
    .clk     (clk),
    .rst_n   (rst_n),
    .settled (settled)
  );

  // Survivor of the sector term in set 1's beam request
  sector_sine_not_in_set1: assert property (@(posedge gclk) disable iff (!rst_n || !settled)
    sine_start && sine_for_sector |-> !sine_set_one)
    else $error("sector sine started with bank set 1 selected");

  // Survivor of the sine target copied in every cycle
  sine_target_still_until_taken: assert property (@(posedge gclk) disable iff (!rst_n || !settled)
    sine_taken |-> sine_target == $past(sine_job_target))
    else $error("sine target %0d taken after the job's target moved to %0d", sine_target, $past(sine_job_target));

  // Survivor of the multiply target copied in every cycle
  multiply_target_is_last_sine_target: assert property (@(posedge gclk) disable iff (!rst_n || !settled)
    target_done |-> multiply_target == $past(sine_target))
    else $error("multiply ends with target %0d, sine target %0d the cycle before", multiply_target,
                $past(sine_target));

endmodule

bind weight_gen weight_gen_survivor_check u_weight_gen_survivor_check (
  .clk             (clk),
  .gclk            (gclk),
  .rst_n           (rst_n),
  .sine_start      (sine_start),
  .sine_for_sector (sine_for_sector_q),
  .sine_set_one    (sine_set_q == 1),
  .sine_taken      (sine_taken),
  .sine_job_target (sine_job_target_q),
  .sine_target     (sine_target_q),
  .target_done     (multiply_done && (multiply_job_q == JOB_BEAM || multiply_job_q == JOB_SECTOR)),
  .multiply_target (multiply_target_q)
);

// SPI TARGET
module spi_target_survivor_check (
  input logic        clk,
  input logic        rst_n,
  input logic        request_new,
  input logic [23:0] held_request
);

  logic settled;

  survivor_settle u_settle (
    .clk     (clk),
    .rst_n   (rst_n),
    .settled (settled)
  );

  // Survivor of the inverted load condition of the request registers
  held_request_still_when_taken: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    request_new |-> $stable(held_request))
    else $error("held SPI request %h moved from %h in the cycle it was taken", held_request, $past(held_request));

endmodule

bind spi_target spi_target_survivor_check u_spi_target_survivor_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .request_new  (request_sync ^ request_seen_q),
  .held_request ({held_write_q, held_addr_q, held_data_q})
);

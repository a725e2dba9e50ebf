--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -55,7 +55,7 @@
   localparam logic [15:0] RESET_PITCH_F0    = 16'd750;
   // CHIP_ID and RESET_PITCH_FS come from the package, because they differ between the products.
 
-  localparam int FLAG_BITS = 5;
+  localparam int FLAG_BITS = 6;
 
   // The kit has no usable flip-flop with an asynchronous set, so registers
   // whose reset value holds ones are stored as the value XOR that reset value.
@@ -68,11 +68,13 @@
   logic [15:0] pitch_fs_q;
   logic [FLAG_BITS-1:0] flags_q;
   logic [FLAG_BITS-1:0] irq_enable_q;
+  logic        locked_last_q;
 
   logic write;
   logic taper_blocked;
   logic [FLAG_BITS-1:0] flag_events;
   logic [FLAG_BITS-1:0] flag_clear;
+  logic refill_restart;
   logic [15:0] read_data;
 
   assign write = req_valid & req_write;
@@ -131,15 +133,19 @@
   assign pitch_fs = pitch_fs_q ^ RESET_PITCH_FS;
 
   // FLAGS AND INTERRUPT
-  assign flag_events = {sensor_done_pulse, taper_blocked, overrun_pulse, refill_done_pulse, frame_miss_pulse};
+  // The set term equals the generator's restart of a busy refill, because refill_busy is its busy register.
+  assign refill_restart = refill_busy & locked & ~locked_last_q;
+  assign flag_events = {refill_restart, sensor_done_pulse, taper_blocked, overrun_pulse, refill_done_pulse, frame_miss_pulse};
   assign flag_clear = (write && req_addr == ADDR_FLAGS) ? req_wdata[FLAG_BITS-1:0] : '0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       flags_q <= '0;
+      locked_last_q <= 1'b0;
       irq <= 1'b0;
     end else begin
       flags_q <= (flags_q & ~flag_clear) | flag_events;
+      locked_last_q <= locked;
       irq <= |(flags_q & irq_enable_q);
     end
   end
@@ -176,10 +182,10 @@
           read_data = {12'd0, sensor_busy, refill_busy, output_valid, locked};
         end
         ADDR_FLAGS: begin
-          read_data = {11'd0, flags_q};
+          read_data = {10'd0, flags_q};
         end
         ADDR_IRQ_ENABLE: begin
-          read_data = {11'd0, irq_enable_q};
+          read_data = {10'd0, irq_enable_q};
         end
         ADDR_ROLL: begin
           read_data = roll;

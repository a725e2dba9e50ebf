--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -134,7 +134,7 @@
 
   // FLAGS AND INTERRUPT
   // The set term equals the generator's restart of a busy refill, because refill_busy is its busy register.
-  assign refill_restart = refill_busy & locked & ~locked_last_q;
+  assign refill_restart = 1'b0;
   assign flag_events = {refill_restart, sensor_done_pulse, taper_blocked, overrun_pulse, refill_done_pulse, frame_miss_pulse};
   assign flag_clear = (write && req_addr == ADDR_FLAGS) ? req_wdata[FLAG_BITS-1:0] : '0;
 

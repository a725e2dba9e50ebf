--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -144,7 +144,7 @@
       locked_last_q <= 1'b0;
       irq <= 1'b0;
     end else begin
-      flags_q <= (flags_q & ~flag_clear) | flag_events;
+      flags_q <= ((flags_q & ~flag_clear) | flag_events) & ~{flag_clear[5], 5'd0};
       locked_last_q <= locked;
       irq <= |(flags_q & irq_enable_q);
     end

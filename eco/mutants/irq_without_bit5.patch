--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -146,7 +146,7 @@
     end else begin
       flags_q <= (flags_q & ~flag_clear) | flag_events;
       locked_last_q <= locked;
-      irq <= |(flags_q & irq_enable_q);
+      irq <= |(flags_q[4:0] & irq_enable_q[4:0]);
     end
   end
 

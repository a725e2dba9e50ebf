--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -182,7 +182,7 @@
           read_data = {12'd0, sensor_busy, refill_busy, output_valid, locked};
         end
         ADDR_FLAGS: begin
-          read_data = {10'd0, flags_q};
+          read_data = {11'd0, flags_q[4:0]};
         end
         ADDR_IRQ_ENABLE: begin
           read_data = {10'd0, irq_enable_q};

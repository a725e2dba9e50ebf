--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -185,7 +185,7 @@
           read_data = {10'd0, flags_q};
         end
         ADDR_IRQ_ENABLE: begin
-          read_data = {10'd0, irq_enable_q};
+          read_data = {11'd0, irq_enable_q[4:0]};
         end
         ADDR_ROLL: begin
           read_data = roll;

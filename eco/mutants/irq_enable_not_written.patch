--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -98,7 +98,7 @@
           out_shift_q <= req_wdata[4:0];
         end
         ADDR_IRQ_ENABLE: begin
-          irq_enable_q <= req_wdata[FLAG_BITS-1:0];
+          irq_enable_q <= {irq_enable_q[5], req_wdata[FLAG_BITS-2:0]};
         end
         ADDR_ROLL: begin
           roll_q <= req_wdata;

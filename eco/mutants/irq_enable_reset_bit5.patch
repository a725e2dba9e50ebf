--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -85,7 +85,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       out_shift_q <= '0;
-      irq_enable_q <= '0;
+      irq_enable_q <= 6'b100000;
       roll_q <= '0;
       sound_speed_q <= '0;
       swath_start_q <= '0;

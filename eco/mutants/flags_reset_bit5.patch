--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -140,7 +140,7 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      flags_q <= '0;
+      flags_q <= 6'b100000;
       locked_last_q <= 1'b0;
       irq <= 1'b0;
     end else begin

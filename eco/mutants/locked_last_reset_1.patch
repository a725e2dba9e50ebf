--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -141,7 +141,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       flags_q <= '0;
-      locked_last_q <= 1'b0;
+      locked_last_q <= 1'b1;
       irq <= 1'b0;
     end else begin
       flags_q <= (flags_q & ~flag_clear) | flag_events;

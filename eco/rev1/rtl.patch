--- a/rtl/jtx_input.v
+++ b/rtl/jtx_input.v
@@ -102,6 +102,19 @@
     end
   end
 
+  // first start after reset
+  // Vectors ahead of the first symbol or slot start are still dropped, but
+  // they are not counted, since the framer has not aligned to a symbol yet.
+  reg seen_start;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      seen_start <= 1'b0;
+    end else if (valid_in && restart) begin
+      seen_start <= 1'b1;
+    end
+  end
+
   // enables at acceptance
   reg [SITES-1:0] site_enable_held;
 
@@ -121,6 +134,6 @@
   assign group = group_now;
   assign vector = data_in;
   assign site_enable_accepted = site_enable_held;
-  assign vec_drop = valid_in & ~accept;
+  assign vec_drop = valid_in & ~accept & (seen_start | restart);
 
 endmodule
--- a/rtl/jtx_metal_rev.v
+++ b/rtl/jtx_metal_rev.v
@@ -7,10 +7,11 @@
 
   /* verilator lint_off UNUSEDSIGNAL */
   wire [3:0] high;
+  wire       low;
   /* verilator lint_on UNUSEDSIGNAL */
 
-  TIEHIx1_ASAP7_75t_L bit0_hi (.H (high[0]));
-  TIELOx1_ASAP7_75t_L bit0_lo (.L (revision[0]));
+  TIEHIx1_ASAP7_75t_L bit0_hi (.H (revision[0]));
+  TIELOx1_ASAP7_75t_L bit0_lo (.L (low));
 
   TIEHIx1_ASAP7_75t_L bit1_hi (.H (high[1]));
   TIELOx1_ASAP7_75t_L bit1_lo (.L (revision[1]));

--- a/tb/jtx_tb.sv
+++ b/tb/jtx_tb.sv
@@ -115,5 +115,17 @@
   );
 
+  // In carry-on mode a failing check is logged and the run goes on, so that
+  // a comparison of revisions sees every mismatch. A flood of failures or the
+  // watchdog still ends the run, without its closing line.
+  localparam int MISMATCH_LIMIT = 1000;
+  bit carry_on = 0;
+  int mismatches = 0;
+
   function automatic void fail(string reason);
+    if (carry_on && mismatches < MISMATCH_LIMIT) begin
+      mismatches++;
+      $display("BENCH MISMATCH %s (at %0.1f ns)", reason, $realtime);
+      return;
+    end
     $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
     $error("%s", reason);
@@ -653,4 +665,8 @@
     if (!apb_pwrite && error && read_data !== '0)
       fail($sformatf("read of %h ended in an error with data %h", apb_paddr, read_data));
+    // every INFO read that ends without an error is checked, so the
+    // comparison expects one INFO mismatch after each of these lines
+    if (carry_on && !apb_pwrite && apb_paddr == ADDRESS_INFO && !error)
+      $display("BENCH INFO READ %h (at %0.1f ns)", read_data, $realtime);
     apb_tick();
     transfer_end = apb_drive_time - 1.0;
@@ -1275,8 +1291,10 @@
       begin
         #(watchdog_ns + 20000.0);
+        carry_on = 0;
         fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns + 20000.0));
       end
     join_none
 
+    carry_on = 1;
     reset_both();
 
@@ -1284,5 +1302,5 @@
     if (info < 3 || info > 5)
       fail($sformatf("INFO reads %h, not a site count of 3 to 5", info));
-    sites = int'(info);
+    sites = int'(info[3:0]);
 
     for (int index = 0; index < script.size(); index++) begin
@@ -1330,5 +1348,5 @@
         $display("FIGURE subcarrier_cycles %0.2f", real'(span) / real'(group_count - 1));
     end
-    $display("BENCH PASS");
+    $display("BENCH END %0d mismatches", mismatches);
     $finish;
   end

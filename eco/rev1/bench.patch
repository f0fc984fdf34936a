--- a/tb/jtx_tb.sv
+++ b/tb/jtx_tb.sv
@@ -11,6 +11,7 @@
   localparam int SPACING = 10;
   localparam int FLOOD_CYCLES = 74000;
   localparam longint COUNTER_LIMIT = 65535;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
   localparam logic [11:0] ADDRESS_INFO = 12'h008;
   localparam logic [11:0] ADDRESS_GAIN = 12'h010;
@@ -253,6 +254,7 @@
                           "core_pulse_clear", "core_pulse_between_edges", "core_held_access",
                           "test_mode_access", "counter_flood"};
   string test_name = "";
+  string case_folder = "";
   string case_path = "";
   real   watchdog_ns = 0.0;
 
@@ -710,6 +712,11 @@
     return ADDRESS_GAIN + 12'(4 * site);
   endfunction
 
+  // INFO holds the site count in [3:0] and the metal revision in [7:4]
+  function automatic logic [31:0] info_value();
+    return {24'h0, METAL_REVISION, 4'(sites)};
+  endfunction
+
   // resets of both domains
   task automatic reset_both();
     apb_tick();
@@ -812,7 +819,7 @@
       interrupt_with_apb_reset(access_cycles);
       apb_read_expect(gain_address(0), 32'h0000_0305, "apb_reset_read: first read after APB reset");
       apb_read_expect(gain_address(1), 32'h0000_0a0c, "apb_reset_read: GAIN1 after APB reset");
-      apb_read_expect(ADDRESS_INFO, 32'(sites), "apb_reset_read: INFO");
+      apb_read_expect(ADDRESS_INFO, info_value(), "apb_reset_read: INFO");
     end
   endtask
 
@@ -974,7 +981,7 @@
           end else begin
             pulse_during_transfer(1'b0, ADDRESS_INFO, 32'h0, offset, widths[w], 1'b0, read_data, error,
                                   pulse_after_end);
-            if (!error && read_data !== 32'(sites))
+            if (!error && read_data !== info_value())
               fail($sformatf("%s: INFO read gave %h", what, read_data));
             access_after_status(marker, what);
           end
@@ -1077,10 +1084,10 @@
     rst_apb_n = 1'b1;
     apb_setup(1'b0, ADDRESS_INFO, 32'h0);
     apb_finish(read_data, error);
-    if (error || read_data !== 32'(sites))
-      fail($sformatf("test_mode_access: first INFO read after the resets gave %h pslverr %b, expected %0d",
-                     read_data, error, sites));
-    apb_read_expect(ADDRESS_INFO, 32'(sites), "test_mode_access: INFO");
+    if (error || read_data !== info_value())
+      fail($sformatf("test_mode_access: first INFO read after the resets gave %h pslverr %b, expected %h",
+                     read_data, error, info_value()));
+    apb_read_expect(ADDRESS_INFO, info_value(), "test_mode_access: INFO");
     apb_write(gain_address(sites - 1), 32'h0000_0c06);
     apb_read_expect(gain_address(sites - 1), 32'h0000_0c06, "test_mode_access: GAIN read back");
 
@@ -1268,7 +1275,9 @@
 
     if (!$value$plusargs("test=%s", test_name))
       fail("no +test=NAME given");
-    case_path = {"tests/cases/", test_name, ".txt"};
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
+    case_path = {case_folder, "/", test_name, ".txt"};
     read_cases();
 
     fork
@@ -1281,6 +1290,9 @@
     reset_both();
 
     apb_read(ADDRESS_INFO, info);
+    if (info[7:4] !== METAL_REVISION)
+      fail($sformatf("INFO reads %h, not metal revision %0d", info, METAL_REVISION));
+    info[7:4] = 4'h0;
     if (info < 3 || info > 5)
       fail($sformatf("INFO reads %h, not a site count of 3 to 5", info));
     sites = int'(info);

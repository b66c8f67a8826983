diff -ruN a/rtl/hb_reset_sync.sv b/rtl/hb_reset_sync.sv
--- a/rtl/hb_reset_sync.sv
+++ b/rtl/hb_reset_sync.sv
@@ -9,6 +9,7 @@
 
   logic async_meta;
   logic async_out;
+  logic async_copy;
   logic sync_meta;
   logic sync_out;
 
@@ -24,14 +25,20 @@
   end
 
   // Scan mode takes the pin straight, so the pair above is controllable
-  assign rst_n_port = scan_mode ? rst_n_in : async_out;
+  assign async_copy = scan_mode ? rst_n_in : async_out;
 
   // Asserted and released on clock edges
   always_ff @(posedge clk) begin
-    sync_meta <= rst_n_port;
+    sync_meta <= async_copy;
     sync_out <= sync_meta;
   end
 
   assign rst_n_sync = sync_out;
 
+  // The port copy is held until the synchronous copy has been asserted and
+  // released too. A pulse with no clock edge in it reaches the synchronous
+  // copy only as the asynchronous pair releases, so without this the ports
+  // would show the registers' state from before the pulse for a cycle.
+  assign rst_n_port = async_copy & (sync_out | scan_mode);
+
 endmodule

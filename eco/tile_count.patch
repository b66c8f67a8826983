diff -ruN a/rtl/halfbeak.sv b/rtl/halfbeak.sv
--- a/rtl/halfbeak.sv
+++ b/rtl/halfbeak.sv
@@ -112,6 +112,7 @@
   logic [LANES*64-1:0]  tbl_rdata;
   logic                 engine_idle;
   logic                 overlong_pulse;
+  logic                 tile_sent;
 
   hb_csr #(
     .LANES (LANES)
@@ -139,7 +140,8 @@
     .tbl_rvalid     (tbl_rvalid),
     .tbl_rdata      (tbl_rdata),
     .engine_idle    (engine_idle),
-    .overlong_pulse (overlong_pulse)
+    .overlong_pulse (overlong_pulse),
+    .tile_sent      (tile_sent)
   );
 
   // Record input
@@ -335,6 +337,7 @@
     .pix_tlast     (pix_tlast),
     .pix_tready    (pix_tready),
     .credit_return (credit_return),
+    .tile_sent     (tile_sent),
     .idle          (out_idle)
   );
 
diff -ruN a/rtl/hb_csr.sv b/rtl/hb_csr.sv
--- a/rtl/hb_csr.sv
+++ b/rtl/hb_csr.sv
@@ -29,7 +29,8 @@
   input  logic [LANES-1:0]    tbl_rvalid,
   input  logic [LANES*64-1:0] tbl_rdata,
   input  logic                engine_idle,
-  input  logic                overlong_pulse
+  input  logic                overlong_pulse,
+  input  logic                tile_sent
 );
 
   // Word offsets
@@ -39,6 +40,7 @@
   localparam logic [9:0] WORD_CONFIG = 10'h003;
   localparam logic [9:0] WORD_GAIN = 10'h004;
   localparam logic [9:0] WORD_OFFSET = 10'h005;
+  localparam logic [9:0] WORD_TILE_COUNT = 10'h006;
   localparam logic [9:0] WORD_TABLE_ADDR = 10'h008;
   localparam logic [9:0] WORD_TABLE_WDATA_LO = 10'h009;
   localparam logic [9:0] WORD_TABLE_WDATA_HI = 10'h00a;
@@ -102,6 +104,8 @@
   logic [31:0] table_stage;
   logic        hold_clk;
   logic [31:0] table_hold;
+  logic        count_clk;
+  logic [31:0] tile_count;
 
   logic        hit_ctrl;
   logic        hit_status;
@@ -109,6 +113,7 @@
   logic        hit_config;
   logic        hit_gain;
   logic        hit_offset;
+  logic        hit_tile_count;
   logic        hit_table_addr;
   logic        hit_table_wdata_lo;
   logic        hit_table_wdata_hi;
@@ -117,6 +122,8 @@
   logic        mapped;
   logic        idle_only;
   logic        lane_missing;
+  logic        register_error;
+  logic        count_error;
   logic        access_error;
   logic        accept;
   logic [31:0] register_value;
@@ -125,6 +132,7 @@
   logic        clear_overlong;
   logic        write_gain;
   logic        write_offset;
+  logic        write_tile_count;
   logic        write_table_addr;
   logic        write_table_wdata_lo;
   logic        write_table_wdata_hi;
@@ -140,9 +148,15 @@
   logic        finish_write;
   logic        respond;
   logic        response_clk;
+  logic        count_read;
   logic [31:0] response_data;
   logic        response_error;
 
+  // The response of the other registers stays a net of its own, so that in
+  // the layout the count is only a select beside it.
+  (* keep *) logic [31:0] register_response;
+  (* keep *) logic        register_response_error;
+
   // The synchronizer resets to a raised request, so the release state below waits until the real
   // request has come through it.
   hb_sync #(
@@ -228,6 +242,7 @@
   assign hit_config = access_word == WORD_CONFIG;
   assign hit_gain = access_word == WORD_GAIN;
   assign hit_offset = access_word == WORD_OFFSET;
+  assign hit_tile_count = access_word == WORD_TILE_COUNT;
   assign hit_table_addr = access_word == WORD_TABLE_ADDR;
   assign hit_table_wdata_lo = access_word == WORD_TABLE_WDATA_LO;
   assign hit_table_wdata_hi = access_word == WORD_TABLE_WDATA_HI;
@@ -238,13 +253,16 @@
   assign idle_only = hit_gain || hit_offset || hit_table_addr || hit_table_wdata_lo
                      || hit_table_wdata_hi || hit_table_rdata_lo || hit_table_rdata_hi;
   assign lane_missing = hit_table_rdata_lo && !access_write && ({1'b0, tbl_lane} >= 3'(LANES));
-  assign access_error = !rst_n || !mapped || (idle_only && !status_idle) || lane_missing;
+  assign register_error = !rst_n || !mapped || (idle_only && !status_idle) || lane_missing;
+  assign count_error = !rst_n || (access_write && !status_idle);
+  assign access_error = hit_tile_count ? count_error : register_error;
   assign accept = execute && !access_error;
 
   assign write_ctrl = accept && access_write && hit_ctrl;
   assign clear_overlong = accept && access_write && hit_status && access_wdata[1];
   assign write_gain = accept && access_write && hit_gain;
   assign write_offset = accept && access_write && hit_offset;
+  assign write_tile_count = accept && access_write && hit_tile_count;
   assign write_table_addr = accept && access_write && hit_table_addr;
   assign write_table_wdata_lo = accept && access_write && hit_table_wdata_lo;
   assign write_table_wdata_hi = accept && access_write && hit_table_wdata_hi;
@@ -322,6 +340,26 @@
     end
   end
 
+  // Tile count
+  // The gate opens for the registered tile pulse, a write or the core reset. A write
+  // is taken only while idle, when no tile can end, so it never meets an increment.
+  hb_clock_gate u_count_gate (
+    .clk        (clk),
+    .enable     (tile_sent || write_tile_count || !rst_n),
+    .test_enable(scan_en),
+    .gclk       (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
+    if (!rst_n) begin
+      tile_count <= 32'd0;
+    end else if (write_tile_count) begin
+      tile_count <= access_wdata;
+    end else begin
+      tile_count <= tile_count + 32'd1;
+    end
+  end
+
   // Table address. A table write steps it in the cycle after the request, so the request
   // carries the address it was issued for.
   assign table_step = (tbl_req && tbl_write) || read_table_rdata_hi;
@@ -425,17 +463,21 @@
 
   always_comb begin
     if (reading) begin
-      response_error = !rst_n;
-      response_data = rst_n ? lane_rdata[31:0] : 32'd0;
+      register_response_error = !rst_n;
+      register_response = rst_n ? lane_rdata[31:0] : 32'd0;
     end else if (writing) begin
-      response_error = write_lost || !rst_n;
-      response_data = 32'd0;
+      register_response_error = write_lost || !rst_n;
+      register_response = 32'd0;
     end else begin
-      response_error = access_error;
-      response_data = (access_error || access_write) ? 32'd0 : register_value;
+      register_response_error = register_error;
+      register_response = (register_error || access_write) ? 32'd0 : register_value;
     end
   end
 
+  assign count_read = !reading && !writing && hit_tile_count && !access_write && rst_n;
+  assign response_data = register_response | (count_read ? tile_count : 32'd0);
+  assign response_error = (!reading && !writing && hit_tile_count) ? count_error : register_response_error;
+
   hb_clock_gate u_response_gate (
     .clk        (clk),
     .enable     (respond || !prst_n),
@@ -447,4 +489,8 @@
     rdata <= response_data;
   end
 
+  // Checks
+  count_write_not_at_tile_end : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    write_tile_count |-> !tile_sent);
+
 endmodule
diff -ruN a/rtl/hb_out_stage.sv b/rtl/hb_out_stage.sv
--- a/rtl/hb_out_stage.sv
+++ b/rtl/hb_out_stage.sv
@@ -34,6 +34,7 @@
   input  logic                pix_tready,
 
   output logic                credit_return,
+  output logic                tile_sent,
   output logic                idle
 );
 
@@ -508,6 +509,7 @@
       spare_valid <= 1'b0;
       out_valid <= 1'b0;
       credit_return <= 1'b0;
+      tile_sent <= 1'b0;
     end else begin
       if (load) begin
         spare_valid <= 1'b0;
@@ -516,6 +518,7 @@
         spare_valid <= 1'b1;
       end
       credit_return <= out_valid & pix_tready;
+      tile_sent <= out_valid & pix_tready & out_last;
     end
   end
 

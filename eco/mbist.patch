diff -ruN a/rtl/halfbeak.sv b/rtl/halfbeak.sv
--- a/rtl/halfbeak.sv
+++ b/rtl/halfbeak.sv
@@ -113,6 +113,9 @@
   logic                 engine_idle;
   logic                 overlong_pulse;
   logic                 tile_sent;
+  logic                 mbist_start;
+  logic                 mbist_busy;
+  logic [31:0]          mbist_status;
 
   hb_csr #(
     .LANES (LANES)
@@ -141,7 +144,51 @@
     .tbl_rdata      (tbl_rdata),
     .engine_idle    (engine_idle),
     .overlong_pulse (overlong_pulse),
-    .tile_sent      (tile_sent)
+    .tile_sent      (tile_sent),
+    .mbist_start    (mbist_start),
+    .mbist_busy     (mbist_busy),
+    .mbist_status   (mbist_status)
+  );
+
+  // Memory BIST
+  logic        test_table_write;
+  logic        test_table_read;
+  logic [7:0]  test_table_word;
+  logic [1:0]  test_table_pattern;
+  logic        test_edge_mode;
+  logic        test_edge_write;
+  logic        test_edge_write_buffer;
+  logic [7:0]  test_edge_write_word;
+  logic [1:0]  test_edge_write_pattern;
+  logic        test_edge_read;
+  logic        test_edge_read_buffer;
+  logic [7:0]  test_edge_read_word;
+  logic [1:0]  test_edge_read_pattern;
+  logic [7:0]  test_table_miss;
+  logic [1:0]  test_buffer_miss;
+
+  hb_mbist u_mbist (
+    .clk                (clk),
+    .rst_n              (core_rst_n),
+    .scan_en            (scan_en),
+    .start              (mbist_start),
+    .table_write        (test_table_write),
+    .table_read         (test_table_read),
+    .table_word         (test_table_word),
+    .table_pattern      (test_table_pattern),
+    .edge_mode          (test_edge_mode),
+    .edge_write         (test_edge_write),
+    .edge_write_buffer  (test_edge_write_buffer),
+    .edge_write_word    (test_edge_write_word),
+    .edge_write_pattern (test_edge_write_pattern),
+    .edge_read          (test_edge_read),
+    .edge_read_buffer   (test_edge_read_buffer),
+    .edge_read_word     (test_edge_read_word),
+    .edge_read_pattern  (test_edge_read_pattern),
+    .table_miss         (test_table_miss),
+    .buffer_miss        (test_buffer_miss),
+    .busy               (mbist_busy),
+    .status             (mbist_status)
   );
 
   // Record input
@@ -176,7 +223,12 @@
     .tile_accept    (tile_accept),
     .buf_release    (buf_release),
     .overlong_pulse (overlong_pulse),
-    .idle           (edge_in_idle)
+    .idle           (edge_in_idle),
+    .test_mode      (test_edge_mode),
+    .test_write     (test_edge_write),
+    .test_buffer    (test_edge_write_buffer),
+    .test_word      (test_edge_write_word),
+    .test_pattern   (test_edge_write_pattern)
   );
 
   // Edge buffers
@@ -243,6 +295,8 @@
   logic             bc_tbl_re;
   logic [8:0]       bc_tbl_addr;
   logic [1:0]       bc_tbl_lane;
+  logic             bc_tbl_all;
+  logic [1:0]       bc_tbl_pattern;
   logic             seq_idle;
 
   hb_sequencer #(
@@ -279,6 +333,17 @@
     .bc_tbl_re     (bc_tbl_re),
     .bc_tbl_addr   (bc_tbl_addr),
     .bc_tbl_lane   (bc_tbl_lane),
+    .bc_tbl_all    (bc_tbl_all),
+    .bc_tbl_pattern(bc_tbl_pattern),
+    .test_table_write   (test_table_write),
+    .test_table_read    (test_table_read),
+    .test_table_word    (test_table_word),
+    .test_table_pattern (test_table_pattern),
+    .test_read          (test_edge_read),
+    .test_read_buffer   (test_edge_read_buffer),
+    .test_read_word     (test_edge_read_word),
+    .test_read_pattern  (test_edge_read_pattern),
+    .test_buffer_miss   (test_buffer_miss),
     .idle          (seq_idle)
   );
 
@@ -304,11 +369,14 @@
       .bc_tbl_re   (bc_tbl_re),
       .bc_tbl_addr (bc_tbl_addr),
       .bc_tbl_lane (bc_tbl_lane),
+      .bc_tbl_all  (bc_tbl_all),
+      .bc_tbl_pattern (bc_tbl_pattern),
       .res_valid   (res_valid[k]),
       .res_acc     (res_acc[24*k +: 24]),
       .tbl_rvalid  (tbl_rvalid[k]),
       .tbl_rdata   (tbl_rdata[64*k +: 64]),
-      .busy        (lane_busy[k])
+      .busy        (lane_busy[k]),
+      .test_miss   (test_table_miss[2*k +: 2])
     );
   end
 
@@ -343,6 +411,15 @@
 
   assign engine_idle = edge_in_idle & seq_idle & ~(|lane_busy) & out_idle;
 
+  // Memory test checks
+  // No lane takes a record while the test runs, and the two buffers are never read in one cycle,
+  // since their words meet in one OR in front of the broadcast register.
+  no_record_in_test : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0)
+    mbist_busy |-> !bc_valid);
+
+  one_buffer_read : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0)
+    !(seq_ce[0] && seq_ce[1]));
+
   // Scan chains are stitched in the layout; the outputs stay low until then.
   assign scan_out = '0;
 
diff -ruN a/rtl/hb_csr.sv b/rtl/hb_csr.sv
--- a/rtl/hb_csr.sv
+++ b/rtl/hb_csr.sv
@@ -30,7 +30,10 @@
   input  logic [LANES*64-1:0] tbl_rdata,
   input  logic                engine_idle,
   input  logic                overlong_pulse,
-  input  logic                tile_sent
+  input  logic                tile_sent,
+  output logic                mbist_start,
+  input  logic                mbist_busy,
+  input  logic [31:0]         mbist_status
 );
 
   // Word offsets
@@ -46,6 +49,8 @@
   localparam logic [9:0] WORD_TABLE_WDATA_HI = 10'h00a;
   localparam logic [9:0] WORD_TABLE_RDATA_LO = 10'h00b;
   localparam logic [9:0] WORD_TABLE_RDATA_HI = 10'h00c;
+  localparam logic [9:0] WORD_MBIST_CTRL = 10'h013;
+  localparam logic [9:0] WORD_MBIST_STATUS = 10'h014;
 
   localparam logic [15:0] GAIN_RESET = 16'h0010;
 
@@ -122,6 +127,8 @@
   logic        hit_table_wdata_hi;
   logic        hit_table_rdata_lo;
   logic        hit_table_rdata_hi;
+  logic        hit_mbist_ctrl;
+  logic        hit_mbist_status;
   logic        mapped;
   logic        idle_only;
   logic        lane_missing;
@@ -247,12 +254,17 @@
   assign hit_table_wdata_hi = access_word == WORD_TABLE_WDATA_HI;
   assign hit_table_rdata_lo = access_word == WORD_TABLE_RDATA_LO;
   assign hit_table_rdata_hi = access_word == WORD_TABLE_RDATA_HI;
+  assign hit_mbist_ctrl = access_word == WORD_MBIST_CTRL;
+  assign hit_mbist_status = access_word == WORD_MBIST_STATUS;
 
-  assign mapped = hit_ctrl || hit_status || hit_overlong_count || hit_config || idle_only;
+  // A memory test leaves STATUS.IDLE low, so the idle-only registers are refused during it, and
+  // RUN may not be written either.
+  assign mapped = hit_ctrl || hit_status || hit_overlong_count || hit_config || hit_mbist_status || idle_only;
   assign idle_only = hit_gain || hit_offset || hit_table_addr || hit_table_wdata_lo
-                     || hit_table_wdata_hi || hit_table_rdata_lo || hit_table_rdata_hi;
+                     || hit_table_wdata_hi || hit_table_rdata_lo || hit_table_rdata_hi || hit_mbist_ctrl;
   assign lane_missing = hit_table_rdata_lo && !access_write && ({1'b0, tbl_lane} >= 3'(LANES));
-  assign access_error = !rst_n || !mapped || (idle_only && !status_idle) || lane_missing;
+  assign access_error = !rst_n || !mapped || (idle_only && !status_idle) || lane_missing
+                        || (hit_ctrl && access_write && mbist_busy);
   assign accept = execute && !access_error;
 
   assign write_ctrl = accept && access_write && hit_ctrl;
@@ -264,6 +276,7 @@
   assign write_table_wdata_hi = accept && access_write && hit_table_wdata_hi;
   assign read_table_rdata_lo = accept && !access_write && hit_table_rdata_lo;
   assign read_table_rdata_hi = accept && !access_write && hit_table_rdata_hi;
+  assign mbist_start = accept && access_write && hit_mbist_ctrl && access_wdata[0];
 
   // Read data
   always_comb begin
@@ -278,13 +291,14 @@
       WORD_TABLE_ADDR: register_value = {20'd0, tbl_lane, 1'b0, table_parity, table_word};
       WORD_TABLE_WDATA_LO: register_value = table_stage;
       WORD_TABLE_RDATA_HI: register_value = table_hold;
+      WORD_MBIST_STATUS: register_value = mbist_status;
       default: register_value = 32'd0;
     endcase
   end
 
   // Control and status
   always_ff @(posedge clk) begin
-    status_idle <= !run && engine_idle;
+    status_idle <= !run && engine_idle && !mbist_busy;
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/hb_edge_in.sv b/rtl/hb_edge_in.sv
--- a/rtl/hb_edge_in.sv
+++ b/rtl/hb_edge_in.sv
@@ -29,7 +29,13 @@
   input  logic [1:0]  buf_release,
 
   output logic        overlong_pulse,
-  output logic        idle
+  output logic        idle,
+
+  input  logic        test_mode,
+  input  logic        test_write,
+  input  logic        test_buffer,
+  input  logic [7:0]  test_word,
+  input  logic [1:0]  test_pattern
 );
 
   // Handshake
@@ -76,6 +82,8 @@
   assign edge_tready = rst_n_port & ready;
 
   // I1 input register
+  // A memory test write enters here as a beat of one record, so that it reaches the buffers
+  // through the record input's own write path.
   logic        beat_valid;
   logic        beat_last;
   logic        beat_user;
@@ -86,15 +94,15 @@
     if (!rst_n) begin
       beat_valid <= 1'b0;
     end else begin
-      beat_valid <= accept;
+      beat_valid <= accept | test_write;
     end
   end
 
   always_ff @(posedge clk) begin
-    beat_last <= edge_tlast;
+    beat_last <= edge_tlast & ~test_write;
     beat_user <= edge_tuser;
-    beat_buffer <= fill_buffer;
-    beat_data <= edge_tdata;
+    beat_buffer <= test_write ? test_buffer : fill_buffer;
+    beat_data <= test_write ? {32{test_pattern}} : edge_tdata;
   end
 
   // I2 decode and buffer write
@@ -123,7 +131,9 @@
       overlong <= 1'b0;
       overlong_pulse <= 1'b0;
     end else begin
-      if (beat_end) begin
+      if (test_mode) begin
+        record_count <= test_write ? {1'b0, test_word} : 9'd0;
+      end else if (beat_end) begin
         record_count <= '0;
       end else if (keep) begin
         record_count <= record_count + 9'd1;
diff -ruN a/rtl/hb_lane.sv b/rtl/hb_lane.sv
--- a/rtl/hb_lane.sv
+++ b/rtl/hb_lane.sv
@@ -24,12 +24,15 @@
   input  logic        bc_tbl_re,
   input  logic [8:0]  bc_tbl_addr,
   input  logic [1:0]  bc_tbl_lane,
+  input  logic        bc_tbl_all,
+  input  logic [1:0]  bc_tbl_pattern,
 
   output logic        res_valid,
   output logic [23:0] res_acc,
   output logic        tbl_rvalid,
   output logic [63:0] tbl_rdata,
-  output logic        busy
+  output logic        busy,
+  output logic [1:0]  test_miss
 );
 
   typedef struct packed {
@@ -80,16 +83,20 @@
   logic        entry_table_read;
   logic [8:0]  entry_table_address;
   logic [1:0]  entry_table_lane;
+  logic        entry_table_all;
+  logic [1:0]  entry_table_pattern;
 
   always_ff @(posedge entry_clk) begin
     if (!rst_n) begin
       entry_control <= '0;
       entry_table_write <= 1'b0;
       entry_table_read <= 1'b0;
+      entry_table_all <= 1'b0;
     end else begin
       entry_control <= '{valid: bc_valid, first: bc_first, last: bc_last};
       entry_table_write <= bc_tbl_we;
       entry_table_read <= bc_tbl_re;
+      entry_table_all <= bc_tbl_all;
     end
   end
 
@@ -98,6 +105,7 @@
     entry_record <= bc_record;
     entry_table_address <= bc_tbl_addr;
     entry_table_lane <= bc_tbl_lane;
+    entry_table_pattern <= bc_tbl_pattern;
   end
 
   // G1: pixel offsets and multiplier recoding
@@ -239,17 +247,18 @@
   assign render_read = g4_control.valid;
   assign even_read = render_read & ~(g4_angle.fraction_zero & g4_angle.bin[0]);
   assign odd_read = render_read & ~(g4_angle.fraction_zero & ~g4_angle.bin[0]);
-  assign table_read_here = entry_table_read & (entry_table_lane == 2'(LANE));
+  assign table_read_here = entry_table_read & ((entry_table_lane == 2'(LANE)) | entry_table_all);
   assign table_access = entry_table_write | table_read_here;
 
+  // A memory test opens both macros
   always_comb begin
     if (table_access) begin
       next_even_address = entry_table_address[7:0];
       next_odd_address = entry_table_address[7:0];
-      next_even_enable = ~entry_table_address[8];
-      next_odd_enable = entry_table_address[8];
-      next_even_write = entry_table_write & ~entry_table_address[8];
-      next_odd_write = entry_table_write & entry_table_address[8];
+      next_even_enable = ~entry_table_address[8] | entry_table_all;
+      next_odd_enable = entry_table_address[8] | entry_table_all;
+      next_even_write = entry_table_write & (~entry_table_address[8] | entry_table_all);
+      next_odd_write = entry_table_write & (entry_table_address[8] | entry_table_all);
     end else begin
       next_even_address = {even_row, offset_index, position_index[3:2]};
       next_odd_address = {odd_row, offset_index, position_index[3:2]};
@@ -265,6 +274,8 @@
   logic [1:0]  g5_sample;
   logic        g5_table_read;
   logic        g5_table_odd;
+  logic        g5_test_read;
+  logic [1:0]  g5_test_pattern;
   logic [7:0]  even_address;
   logic [7:0]  odd_address;
   logic        even_enable;
@@ -279,6 +290,7 @@
     if (!rst_n) begin
       g5_control <= '0;
       g5_table_read <= 1'b0;
+      g5_test_read <= 1'b0;
       even_enable <= 1'b0;
       odd_enable <= 1'b0;
       even_write <= 1'b0;
@@ -286,6 +298,7 @@
     end else begin
       g5_control <= g4_control;
       g5_table_read <= table_read_here;
+      g5_test_read <= table_read_here & entry_table_all;
       even_enable <= next_even_enable;
       odd_enable <= next_odd_enable;
       even_write <= next_even_write;
@@ -302,6 +315,7 @@
     };
     g5_sample <= position_index[1:0];
     g5_table_odd <= entry_table_address[8];
+    g5_test_pattern <= entry_table_pattern;
     even_address <= next_even_address;
     odd_address <= next_odd_address;
   end
@@ -334,14 +348,18 @@
   logic [1:0] t1_sample;
   logic       t1_table_read;
   logic       t1_table_odd;
+  logic       t1_test_read;
+  logic [1:0] t1_test_pattern;
 
   always_ff @(posedge sample_clk) begin
     if (!rst_n) begin
       t1_control <= '0;
       t1_table_read <= 1'b0;
+      t1_test_read <= 1'b0;
     end else begin
       t1_control <= g5_control;
       t1_table_read <= g5_table_read;
+      t1_test_read <= g5_test_read;
     end
   end
 
@@ -349,8 +367,44 @@
     t1_blend <= g5_blend;
     t1_sample <= g5_sample;
     t1_table_odd <= g5_table_odd;
+    t1_test_pattern <= g5_test_pattern;
   end
 
+  // Memory test compare
+  // The whole word is compared in its read cycle and kept as four group flags beside the sample
+  // registers, so the read path's own registers see no new logic. The read data is masked ahead of
+  // the compare, which then stays still while rendering reads the macros. The masked words are kept,
+  // since the flags' own AND with the test read makes the mask redundant to synthesis.
+  (* keep *) logic [63:0] even_masked;
+  (* keep *) logic [63:0] odd_masked;
+  logic [3:0] even_mismatch;
+  logic [3:0] odd_mismatch;
+  logic       t2_test_read;
+  logic [3:0] t2_even_mismatch;
+  logic [3:0] t2_odd_mismatch;
+
+  assign even_masked = even_data & {64{t1_test_read}};
+  assign odd_masked = odd_data & {64{t1_test_read}};
+
+  for (genvar g = 0; g < 4; g++) begin : g_compare
+    assign even_mismatch[g] = |(even_masked[16*g +: 16] ^ {8{t1_test_pattern}});
+    assign odd_mismatch[g] = |(odd_masked[16*g +: 16] ^ {8{t1_test_pattern}});
+  end
+
+  always_ff @(posedge sample_clk) begin
+    if (!rst_n) begin
+      t2_test_read <= 1'b0;
+      t2_even_mismatch <= '0;
+      t2_odd_mismatch <= '0;
+    end else begin
+      t2_test_read <= t1_test_read;
+      t2_even_mismatch <= {4{t1_test_read}} & even_mismatch;
+      t2_odd_mismatch <= {4{t1_test_read}} & odd_mismatch;
+    end
+  end
+
+  assign test_miss = {|t2_odd_mismatch, |t2_even_mismatch};
+
   // table read data straight from the macro
   assign tbl_rvalid = t1_table_read;
   assign tbl_rdata = t1_table_odd ? odd_data : even_data;
@@ -598,7 +652,7 @@
   assign address_enable = g4_control.valid | table_access | g5_control.valid | even_enable | odd_enable | ~rst_n;
   assign write_enable = entry_table_write | ~rst_n;
   assign sample_enable = g5_control.valid | g5_table_read | t1_control.valid | t1_table_read
-                       | t2_control.valid | ~rst_n;
+                       | t2_control.valid | t2_test_read | ~rst_n;
   assign interpolation_enable = t2_control.valid | p1_control.valid | p2_control.valid
                               | p3_control.valid | p4_valid | ~rst_n;
   assign accumulate_enable = p4_valid | result_valid | ~rst_n;
diff -ruN a/rtl/hb_mbist.sv b/rtl/hb_mbist.sv
--- a/rtl/hb_mbist.sv
+++ b/rtl/hb_mbist.sv
@@ -0,0 +1,250 @@
+// Memory BIST controller.
+// A start runs March C- with a solid and then a checkerboard background, first on the eight table
+// macros at once through the table-access path, then on the two edge buffers, buffer 1 taking each
+// of buffer 0's operations a cycle later. The compares beside the macros' read registers report
+// back here, where each macro keeps a fail bit and the first failing read is recorded.
+module hb_mbist (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+  input  logic        start,
+
+  output logic        table_write,
+  output logic        table_read,
+  output logic [7:0]  table_word,
+  output logic [1:0]  table_pattern,
+
+  output logic        edge_mode,
+  output logic        edge_write,
+  output logic        edge_write_buffer,
+  output logic [7:0]  edge_write_word,
+  output logic [1:0]  edge_write_pattern,
+  output logic        edge_read,
+  output logic        edge_read_buffer,
+  output logic [7:0]  edge_read_word,
+  output logic [1:0]  edge_read_pattern,
+
+  input  logic [7:0]  table_miss,
+  input  logic [1:0]  buffer_miss,
+
+  output logic        busy,
+  output logic [31:0] status
+);
+
+  // A read's compare reaches the miss inputs this many cycles after the cycle it is issued in
+  localparam int TABLE_LATENCY = 6;
+  localparam int BUFFER_LATENCY = 5;
+  localparam int DRAIN_CYCLES = 7;
+
+  logic       test_clk;
+  logic       done;
+  logic       edge_phase;
+  logic       draining;
+  logic [2:0] drain_count;
+  logic       background;
+  logic [2:0] element;
+  logic [7:0] word_count;
+  logic       step;
+  logic       half;
+
+  // March C-
+  // E0 up w0, E1 up r0 w1, E2 up r1 w0, E3 down r0 w1, E4 down r1 w0, E5 up r0
+  logic       read_write_element;
+  logic       op_read;
+  logic       value;
+  logic [7:0] word;
+  logic [1:0] pattern;
+  logic       stretch;
+  logic       issue;
+  logic       word_done;
+  logic       element_done;
+
+  assign read_write_element = (element != 3'd0) && (element != 3'd5);
+  assign op_read = read_write_element ? !step : (element == 3'd5);
+  assign value = (element == 3'd1 || element == 3'd3) ? step
+               : (element == 3'd2 || element == 3'd4) ? !step
+               : 1'b0;
+  assign word = (element == 3'd3 || element == 3'd4) ? ~word_count : word_count;
+
+  // Checkerboard: even bits take the value on odd words, odd bits on even words
+  assign pattern = {value ^ (background & ~word[0]), value ^ (background & word[0])};
+
+  // The edge buffers share one write path and one read path, so the write-only and read-only
+  // elements issue every other cycle there.
+  assign stretch = edge_phase && (element == 3'd0 || element == 3'd5);
+  assign issue = busy && !draining && !(stretch && half);
+  assign word_done = !read_write_element || step;
+  assign element_done = word_done && (word_count == 8'd255);
+
+  hb_clock_gate u_test_gate (
+    .clk         (clk),
+    .enable      (busy || start || !rst_n),
+    .test_enable (scan_en),
+    .gclk        (test_clk)
+  );
+
+  // Sequence
+  always_ff @(posedge test_clk) begin
+    if (!rst_n) begin
+      busy <= 1'b0;
+      done <= 1'b0;
+      edge_phase <= 1'b0;
+      draining <= 1'b0;
+      drain_count <= '0;
+      background <= 1'b0;
+      element <= '0;
+      word_count <= '0;
+      step <= 1'b0;
+      half <= 1'b0;
+    end else if (!busy) begin
+      if (start) begin
+        busy <= 1'b1;
+        done <= 1'b0;
+        edge_phase <= 1'b0;
+        draining <= 1'b0;
+        drain_count <= '0;
+        background <= 1'b0;
+        element <= '0;
+        word_count <= '0;
+        step <= 1'b0;
+        half <= 1'b0;
+      end
+    end else if (draining) begin
+      drain_count <= drain_count + 3'd1;
+      if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
+        busy <= 1'b0;
+        done <= 1'b1;
+      end
+    end else begin
+      half <= stretch && !half && !(issue && element_done);
+      if (issue) begin
+        if (read_write_element) begin
+          step <= !step;
+        end
+        if (word_done) begin
+          word_count <= word_count + 8'd1;
+        end
+        if (element_done) begin
+          element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
+          if (element == 3'd5) begin
+            background <= !background;
+            if (background) begin
+              edge_phase <= 1'b1;
+              draining <= edge_phase;
+            end
+          end
+        end
+      end
+    end
+  end
+
+  // Operations
+  // Buffer 1 takes buffer 0's operation a cycle later, so in the read-write elements one buffer
+  // reads while the other writes.
+  logic       buffer_issue;
+  logic       follow_valid;
+  logic       follow_read;
+  logic [7:0] follow_word;
+  logic [1:0] follow_pattern;
+  logic       lead_write;
+  logic       lead_read;
+
+  assign buffer_issue = issue && edge_phase;
+  assign lead_write = buffer_issue && !op_read;
+  assign lead_read = buffer_issue && op_read;
+
+  always_ff @(posedge test_clk) begin
+    if (!rst_n) begin
+      table_write <= 1'b0;
+      table_read <= 1'b0;
+      edge_mode <= 1'b0;
+      edge_write <= 1'b0;
+      edge_read <= 1'b0;
+      follow_valid <= 1'b0;
+    end else begin
+      table_write <= issue && !edge_phase && !op_read;
+      table_read <= issue && !edge_phase && op_read;
+      edge_mode <= busy && edge_phase && !draining;
+      edge_write <= lead_write || (follow_valid && !follow_read);
+      edge_read <= lead_read || (follow_valid && follow_read);
+      follow_valid <= buffer_issue;
+    end
+  end
+
+  always_ff @(posedge test_clk) begin
+    table_word <= word;
+    table_pattern <= pattern;
+    edge_write_buffer <= !lead_write;
+    edge_write_word <= lead_write ? word : follow_word;
+    edge_write_pattern <= lead_write ? pattern : follow_pattern;
+    edge_read_buffer <= !lead_read;
+    edge_read_word <= lead_read ? word : follow_word;
+    edge_read_pattern <= lead_read ? pattern : follow_pattern;
+    follow_read <= op_read;
+    follow_word <= word;
+    follow_pattern <= pattern;
+  end
+
+  // Results
+  // The word of each issued operation is delayed to the cycle its compare arrives in.
+  logic [7:0] word_delay [TABLE_LATENCY];
+  logic [9:0] miss;
+  logic [9:0] macro_fail;
+  logic       failed;
+  logic [3:0] fail_macro;
+  logic [7:0] fail_word;
+  logic [3:0] first_macro;
+  logic [7:0] first_word;
+
+  always_ff @(posedge test_clk) begin
+    word_delay[0] <= word;
+    for (int i = 1; i < TABLE_LATENCY; i++) begin
+      word_delay[i] <= word_delay[i - 1];
+    end
+  end
+
+  assign miss = {buffer_miss, table_miss} & {10{busy}};
+  assign failed = |macro_fail;
+
+  always_comb begin
+    first_macro = 4'd0;
+    for (int m = 9; m >= 0; m--) begin
+      if (miss[m]) begin
+        first_macro = 4'(m);
+      end
+    end
+  end
+
+  assign first_word = (|table_miss || !buffer_miss[0]) ? word_delay[TABLE_LATENCY - 1]
+                    : word_delay[BUFFER_LATENCY - 1];
+
+  always_ff @(posedge test_clk) begin
+    if (!rst_n) begin
+      macro_fail <= '0;
+      fail_macro <= '0;
+      fail_word <= '0;
+    end else if (!busy) begin
+      if (start) begin
+        macro_fail <= '0;
+        fail_macro <= '0;
+        fail_word <= '0;
+      end
+    end else begin
+      macro_fail <= macro_fail | miss;
+      if (|miss && !failed) begin
+        fail_macro <= first_macro;
+        fail_word <= first_word;
+      end
+    end
+  end
+
+  assign status = {fail_word, 4'd0, fail_macro, 2'd0, macro_fail, 1'b0, failed, done, busy};
+
+  // Checks
+  buffer_writes_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
+    !(lead_write && follow_valid && !follow_read));
+
+  buffer_reads_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
+    !(lead_read && follow_valid && follow_read));
+
+endmodule
diff -ruN a/rtl/hb_sequencer.sv b/rtl/hb_sequencer.sv
--- a/rtl/hb_sequencer.sv
+++ b/rtl/hb_sequencer.sv
@@ -49,6 +49,18 @@
   output logic        bc_tbl_re,
   output logic [8:0]  bc_tbl_addr,
   output logic [1:0]  bc_tbl_lane,
+  output logic        bc_tbl_all,
+  output logic [1:0]  bc_tbl_pattern,
+
+  input  logic        test_table_write,
+  input  logic        test_table_read,
+  input  logic [7:0]  test_table_word,
+  input  logic [1:0]  test_table_pattern,
+  input  logic        test_read,
+  input  logic        test_read_buffer,
+  input  logic [7:0]  test_read_word,
+  input  logic [1:0]  test_read_pattern,
+  output logic [1:0]  test_buffer_miss,
 
   output logic        idle
 );
@@ -184,7 +196,8 @@
 
   // S0 read address at the macro pins
   // Pass ends and empty-tile slots go to the output stage from here, in
-  // issue order.
+  // issue order. A memory test read takes the same registers, one buffer
+  // at a time.
   logic       s0_valid;
   logic       s0_first;
   logic       s0_last;
@@ -200,7 +213,8 @@
       empty_first <= 1'b0;
     end else begin
       s0_valid <= issue & ~head_empty;
-      buf_ce <= {2{issue & ~head_empty}} & {head_buffer, ~head_buffer};
+      buf_ce <= ({2{issue & ~head_empty}} & {head_buffer, ~head_buffer})
+              | ({2{test_read}} & {test_read_buffer, ~test_read_buffer});
       buf_release <= {2{tile_done}} & {render_buffer, ~render_buffer};
       pass_issued <= issue & ~head_empty & record_last;
       empty_pass <= issue & head_empty;
@@ -212,7 +226,7 @@
     s0_first <= pass_start;
     s0_last <= record_last;
     s0_pass <= pass;
-    buf_addr <= record;
+    buf_addr <= test_read ? test_read_word : record;
   end
 
   // S1 macro read
@@ -238,6 +252,34 @@
     s1_pass <= s0_pass;
   end
 
+  // Memory test reads
+  logic       s0_test_read;
+  logic [1:0] s0_test_pattern;
+  logic       s1_test_read;
+  logic [1:0] s1_test_pattern;
+  logic       s2_test_read;
+  logic       s2_test_buffer;
+  logic [1:0] s2_test_pattern;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      s0_test_read <= 1'b0;
+      s1_test_read <= 1'b0;
+      s2_test_read <= 1'b0;
+    end else begin
+      s0_test_read <= test_read;
+      s1_test_read <= s0_test_read;
+      s2_test_read <= s1_test_read;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    s0_test_pattern <= test_read_pattern;
+    s1_test_pattern <= s0_test_pattern;
+    s2_test_pattern <= s1_test_pattern;
+    s2_test_buffer <= s1_take[1];
+  end
+
   // S2 broadcast register
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -247,30 +289,37 @@
       bc_pass <= '0;
       bc_tbl_we <= 1'b0;
       bc_tbl_re <= 1'b0;
+      bc_tbl_all <= 1'b0;
     end else begin
       bc_valid <= s1_valid;
       bc_first <= s1_valid & s1_first;
       bc_last <= s1_valid & s1_last;
       bc_pass <= s1_pass;
-      bc_tbl_we <= tbl_req & tbl_write;
-      bc_tbl_re <= tbl_req & ~tbl_write;
+      bc_tbl_we <= (tbl_req & tbl_write) | test_table_write;
+      bc_tbl_re <= (tbl_req & ~tbl_write) | test_table_read;
+      bc_tbl_all <= test_table_write | test_table_read;
     end
   end
 
+  // A memory test reaches every lane and both parities at once
   always_ff @(posedge clk) begin
-    bc_tbl_addr <= tbl_addr;
+    bc_tbl_addr <= (test_table_write | test_table_read) ? {1'b0, test_table_word} : tbl_addr;
     bc_tbl_lane <= tbl_lane;
+    bc_tbl_pattern <= test_table_pattern;
   end
 
   // Broadcast record, zero in table reads
+  // A memory test read of a table leaves the word as it is, so that the lanes' entry registers
+  // switch only when the test pattern does. A test read of a buffer loads it with bc_valid low.
   logic        record_load;
   logic        record_clk;
   logic [63:0] record_next;
 
-  assign record_load = s1_valid | tbl_req;
+  assign record_load = s1_valid | tbl_req | test_table_write | s1_test_read;
   assign record_next = ({64{s1_take[0]}} & buf_rdata0)
                      | ({64{s1_take[1]}} & buf_rdata1)
-                     | ({64{tbl_req & tbl_write}} & tbl_wdata);
+                     | ({64{tbl_req & tbl_write}} & tbl_wdata)
+                     | ({64{test_table_write}} & {32{test_table_pattern}});
 
   hb_clock_gate u_record_gate (
     .clk         (clk),
@@ -283,6 +332,33 @@
     bc_record <= record_next;
   end
 
+  // Buffer compare
+  // Masked as in the lanes, since the broadcast word changes every cycle while rendering.
+  (* keep *) logic [63:0] record_masked;
+  logic [3:0] buffer_mismatch;
+  logic [3:0] s3_mismatch;
+  logic       s3_buffer;
+
+  assign record_masked = bc_record & {64{s2_test_read}};
+
+  for (genvar g = 0; g < 4; g++) begin : g_buffer_compare
+    assign buffer_mismatch[g] = |(record_masked[16*g +: 16] ^ {8{s2_test_pattern}});
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      s3_mismatch <= '0;
+    end else begin
+      s3_mismatch <= {4{s2_test_read}} & buffer_mismatch;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    s3_buffer <= s2_test_buffer;
+  end
+
+  assign test_buffer_miss = {2{|s3_mismatch}} & {s3_buffer, ~s3_buffer};
+
   assign idle = ~active & ~s0_valid & ~s1_valid & ~bc_valid & ~empty_pass;
 
   // Checks

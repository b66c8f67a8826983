diff -ruN a/tb/halfbeak_tb.sv b/tb/halfbeak_tb.sv
--- a/tb/halfbeak_tb.sv
+++ b/tb/halfbeak_tb.sv
@@ -167,6 +167,7 @@
 
     // The count test replays the tiles of the order run
     if (test_name == "tile_count") prefix = "tests/cases/bench/order";
+    if (test_name == "mask") prefix = "tests/cases/mask/mask";
     for (int i = 0; i < 4 * MAX_TILES + 4; i++) tile_words[i] = '0;
     $readmemh({prefix, "_tiles.hex"}, tile_words);
     $readmemh({prefix, "_records.hex"}, records);
@@ -1645,6 +1646,63 @@
     expect_register(TILE_COUNT, expected_count(tiles_sent));
   endtask
 
+  // Tiles, records and records with frac = 0 taken on edge_*, counted at the handshake
+  int edge_tiles_seen = 0;
+  int edge_records_seen = 0;
+  int edge_frac_zero_seen = 0;
+
+  initial begin : edge_counter
+    bit transfer;
+    bit last;
+    bit empty;
+    logic [7:0] frac;
+    int epoch;
+    wait (options_ready);
+    transfer = 1'b0;
+    epoch = 0;
+    forever begin
+      @(posedge clk);
+      if (transfer && rst_n && epoch == core_epoch) begin
+        if (last) edge_tiles_seen++;
+        if (!empty) begin
+          edge_records_seen++;
+          if (frac == 8'd0) edge_frac_zero_seen++;
+        end
+      end
+
+      #(clk_sample);
+      transfer = edge_tvalid === 1'b1 && edge_tready === 1'b1;
+      last = edge_tlast;
+      empty = edge_tlast && edge_tuser;
+      frac = edge_tdata[59:52];
+      epoch = core_epoch;
+    end
+  end
+
+  // Mask workload at full rate, with the sustained workload's tables, GAIN and OFFSET
+  task automatic run_mask();
+    real start_time;
+    real end_time;
+    load_tables();
+    program_settings(0);
+    sink_ready_percent = 100;
+    source_gap_percent = 0;
+    set_run(1'b1);
+    source_next = 0;
+    source_limit = tile_count;
+    wait_stream_done(pass_cycles * 2 * records_between(0, tile_count - 1) + 4000);
+    start_time = tile_start_time[0];
+    end_time = last_beat_time;
+    report_overhead(0, tile_count - 1);
+    $display("FIGURE mask_start_ns %0d", int'(start_time));
+    $display("FIGURE mask_end_ns %0d", int'(end_time));
+    $display("FIGURE mask_tiles %0d", edge_tiles_seen);
+    $display("FIGURE mask_records %0d", edge_records_seen);
+    $display("FIGURE mask_frac_zero_records %0d", edge_frac_zero_seen);
+    stop_engine();
+    expect_register(TILE_COUNT, tiles_sent);
+  endtask
+
   // Main sequence
   int timeout_us;
 
@@ -1687,6 +1745,7 @@
       "reset_phase": run_reset_phase();
       "order":       run_order();
       "tile_count":  run_tile_count();
+      "mask":        run_mask();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 

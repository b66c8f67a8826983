diff -ruN a/tb/halfbeak_tb.sv b/tb/halfbeak_tb.sv
--- a/tb/halfbeak_tb.sv
+++ b/tb/halfbeak_tb.sv
@@ -2068,6 +2068,83 @@
     expect_register(TILE_COUNT, tiles_sent);
   endtask
 
+  // rst_n pulses with no clk edge inside them, on the tiles of the order run
+  // Each pulse comes while a rendered tile's beats wait at the pixel port
+  // and the other edge buffer is free, so both handshakes are high. From the
+  // first edge after release the edge source offers a tile of several
+  // records and pix_tready is high. With RUN 0 after the reset, neither
+  // handshake may rise before RUN is set again, and the offered tile must
+  // then be taken and rendered whole.
+  task automatic run_reset_pulse();
+    real starts [4] = '{0.05, 0.25, 0.45, 0.6};
+    real widths [4] = '{0.05, 0.3, 0.2, 0.25};
+    int  rendered [2] = '{6, 8};
+    int  offered [2] = '{3, 11};
+    int  tile;
+    int  next_tile;
+    int  received_before;
+    int  accepted_before;
+    int  sent_before;
+    int  start;
+
+    foreach (starts[i]) begin
+      tile = rendered[i % 2];
+      next_tile = offered[i % 2];
+
+      // A rendered tile's beats wait with pix_tready low
+      program_settings(tile);
+      set_run(1'b1);
+      sink_stall = 1'b1;
+      received_before = tiles_received;
+      source_next = tile;
+      source_limit = tile + 1;
+      while (tiles_received == received_before) @(posedge clk);
+      start = cycle;
+      do begin
+        @(posedge clk);
+        #(clk_sample);
+      end while (pix_tvalid !== 1'b1 && cycle - start < 2000);
+      wait_cycles(10);
+      #(clk_sample);
+      if (pix_tvalid !== 1'b1 || edge_tready !== 1'b1)
+        fail($sformatf("pulse %0d: pix_tvalid %b and edge_tready %b before the pulse, both must be 1",
+                       i, pix_tvalid, edge_tready));
+
+      // The pulse, inside one clk period
+      @(posedge clk);
+      #(clk_period * starts[i]);
+      rst_n = 1'b0;
+      sink_stall = 1'b0;
+      sink_ready_percent = 100;
+      source_next = next_tile;
+      source_limit = next_tile + 1;
+      accepted_before = beats_accepted;
+      sent_before = tiles_sent;
+      #(widths[i]);
+      rst_n = 1'b1;
+
+      repeat (12) begin
+        @(posedge clk);
+        #(clk_sample);
+        if (edge_tready !== 1'b0) fail($sformatf("pulse %0d: edge_tready rose before RUN was set", i));
+        if (pix_tvalid !== 1'b0) fail($sformatf("pulse %0d: pix_tvalid rose before RUN was set", i));
+      end
+      if (beats_accepted != accepted_before)
+        fail($sformatf("pulse %0d: %0d records were taken before RUN was set", i, beats_accepted - accepted_before));
+
+      // The offered tile, whole
+      program_settings(next_tile);
+      set_run(1'b1);
+      wait_stream_done(pass_cycles * 3 * records_between(next_tile, next_tile) + 4000);
+      if (beats_accepted - accepted_before != tile_beats(next_tile))
+        fail($sformatf("pulse %0d: %0d records of tile %0d taken, expected %0d",
+                       i, beats_accepted - accepted_before, next_tile, tile_beats(next_tile)));
+      if (tiles_sent - sent_before != 1)
+        fail($sformatf("pulse %0d: %0d tiles sent after the pulse, expected 1", i, tiles_sent - sent_before));
+      stop_engine();
+    end
+  endtask
+
   // Main sequence
   int timeout_us;
 
@@ -2123,6 +2200,9 @@
       run_stalls();
     end
 
+    // The reset pulses can follow the order run
+    if (test_name == "order" && $test$plusargs("then_reset_pulse")) run_reset_pulse();
+
     // Everything sent was rendered and nothing is left
     wait_cycles(20);
     if (expected_tiles.size() != 0 || sink_beat != 0)

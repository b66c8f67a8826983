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
@@ -92,6 +94,7 @@
   logic [9:0]  access_word;
   logic        access_write;
   logic [31:0] access_wdata;
+  logic        count_selected;
 
   logic        status_idle;
   logic        overlong;
@@ -102,6 +105,11 @@
   logic [31:0] table_stage;
   logic        hold_clk;
   logic [31:0] table_hold;
+  logic        count_clk;
+  logic [31:0] tile_count;
+  logic        count_error;
+  logic        write_tile_count;
+  logic        count_read;
 
   logic        hit_ctrl;
   logic        hit_status;
@@ -141,7 +149,12 @@
   logic        respond;
   logic        response_clk;
   logic [31:0] response_data;
-  logic        response_error;
+
+  // The response of the other registers stays a net of its own, so that in
+  // the layout the count is only a select beside it.
+  (* keep *) logic [31:0] register_response;
+  (* keep *) logic        register_response_error;
+  (* keep *) logic        register_error_next;
 
   // The synchronizer resets to a raised request, so the release state below waits until the real
   // request has come through it.
@@ -166,7 +179,6 @@
     if (!prst_n) begin
       state <= STATE_RELEASE;
       ack <= 1'b0;
-      err <= 1'b0;
     end else begin
       case (state)
         STATE_RELEASE: begin
@@ -202,7 +214,6 @@
       endcase
       if (respond) begin
         ack <= 1'b1;
-        err <= response_error;
       end
     end
   end
@@ -215,10 +226,13 @@
     .gclk       (access_clk)
   );
 
+  // The count's word is decoded as the address is taken, so that the
+  // decode and error rules of the other registers stay as they are.
   always_ff @(posedge access_clk) begin
     access_word <= addr[11:2];
     access_write <= write;
     access_wdata <= wdata;
+    count_selected <= addr[11:2] == WORD_TILE_COUNT;
   end
 
   // Decode
@@ -322,6 +336,30 @@
     end
   end
 
+  // Tile count
+  // Read at any time; written only while idle, when no tile can end, so a
+  // write never meets an increment. The gate opens for the registered tile
+  // pulse, a write or the core reset.
+  assign count_error = !rst_n || (access_write && !status_idle);
+  assign write_tile_count = execute && count_selected && access_write && !count_error;
+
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
@@ -425,17 +463,31 @@
 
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
+      register_response_error = access_error;
+      register_response = (access_error || access_write) ? 32'd0 : register_value;
     end
   end
 
+  // An access to the count never reads or writes a table, so the count's
+  // select needs no term of the handshake state, whose decode is late.
+  assign count_read = count_selected && !access_write && rst_n;
+  assign response_data = register_response | (count_read ? tile_count : 32'd0);
+
+  // The error bit's next state without the count stays a net of its own too.
+  // An access to the count responds in its execute cycle, so the select
+  // takes the state register rather than the late response decode.
+  assign register_error_next = !prst_n ? 1'b0 : (respond ? register_response_error : err);
+
+  always_ff @(posedge clk) begin
+    err <= (execute && count_selected) ? count_error : register_error_next;
+  end
+
   hb_clock_gate u_response_gate (
     .clk        (clk),
     .enable     (respond || !prst_n),
@@ -447,4 +499,8 @@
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
 
diff -ruN a/tb/halfbeak_tb.sv b/tb/halfbeak_tb.sv
--- a/tb/halfbeak_tb.sv
+++ b/tb/halfbeak_tb.sv
@@ -10,6 +10,7 @@
   localparam logic [11:0] CONFIG         = 12'h00C;
   localparam logic [11:0] GAIN           = 12'h010;
   localparam logic [11:0] OFFSET         = 12'h014;
+  localparam logic [11:0] TILE_COUNT     = 12'h018;
   localparam logic [11:0] TABLE_ADDR     = 12'h020;
   localparam logic [11:0] TABLE_WDATA_LO = 12'h024;
   localparam logic [11:0] TABLE_WDATA_HI = 12'h028;
@@ -163,6 +164,9 @@
   task automatic load_files();
     string prefix;
     prefix = {"tests/cases/bench/", test_name};
+
+    // The count test replays the tiles of the order run
+    if (test_name == "tile_count") prefix = "tests/cases/bench/order";
     for (int i = 0; i < 4 * MAX_TILES + 4; i++) tile_words[i] = '0;
     $readmemh({prefix, "_tiles.hex"}, tile_words);
     $readmemh({prefix, "_records.hex"}, records);
@@ -331,6 +335,7 @@
   logic [63:0] sink_data;
   logic sink_last;
   int  tiles_sent = 0;
+  real sent_time [$];
   int  tile_out_cycle [MAX_TILES];
   real last_beat_time = 0.0;
   bit  held_valid = 1'b0;
@@ -356,6 +361,7 @@
       tile_out_cycle[tile] = cycle;
       void'(expected_tiles.pop_front());
       tiles_sent++;
+      sent_time.push_back($realtime);
       sink_beat = 0;
     end
   endtask
@@ -501,6 +507,58 @@
     else if (!error) fail($sformatf("%s of %03h did not get PSLVERR", write ? "write" : "read", address));
   endtask
 
+  // Expected tile count, count_value when tiles_sent was count_sent
+  logic [31:0] count_value = '0;
+  int          count_sent = 0;
+
+  function automatic logic [31:0] expected_count(int sent);
+    return count_value + 32'(sent - count_sent);
+  endfunction
+
+  task automatic restart_count(logic [31:0] value);
+    count_value = value;
+    count_sent = tiles_sent;
+  endtask
+
+  function automatic int sent_before(real limit, bit inclusive);
+    int count;
+    count = 0;
+    foreach (sent_time[i])
+      if (sent_time[i] < limit || (inclusive && sent_time[i] == limit)) count++;
+    return count;
+  endfunction
+
+  // A read while tiles move lies between the tiles sent before its access phase and those sent
+  // by the rise of apb_pready
+  task automatic check_count_read(output logic [31:0] data);
+    real access_time;
+    real ready_time;
+    int low;
+    int high;
+    bit error;
+    bit cut;
+    access_time = 0.0;
+    ready_time = 0.0;
+    fork
+      begin
+        @(apb_setup);
+        @(posedge pclk);
+        access_time = $realtime;
+        @(posedge apb_pready);
+        ready_time = $realtime;
+      end
+    join_none
+    apb_access(1'b0, TILE_COUNT, '0, data, error, cut);
+    if (cut || error) begin
+      fail("read of TILE_COUNT while tiles move failed");
+      return;
+    end
+    low = sent_before(access_time, 1'b0);
+    high = sent_before(ready_time, 1'b1);
+    if (32'(data - expected_count(low)) > 32'(high - low))
+      fail($sformatf("TILE_COUNT reads %08h, expected %08h to %08h", data, expected_count(low), expected_count(high)));
+  endtask
+
   // Engine control
   logic [15:0] current_gain = 16'h0010;
   logic [12:0] current_offset = '0;
@@ -651,6 +709,7 @@
     expect_register(OVERLONG_COUNT, 32'd0);
     expect_register(CONFIG, lanes);
     expect_register(OFFSET, 32'd0);
+    expect_register(TILE_COUNT, 32'd0);
     expect_register(TABLE_ADDR, 32'd0);
     expect_register(TABLE_WDATA_LO, 32'd0);
     expect_register(TABLE_RDATA_HI, 32'd0);
@@ -732,6 +791,7 @@
     wait_cycles(2000);
     $display("FIGURE idle_start_ns %0d", int'(idle_start));
     $display("FIGURE idle_end_ns %0d", int'($realtime));
+    expect_register(TILE_COUNT, tiles_sent);
   endtask
 
   // Back-pressure
@@ -778,6 +838,7 @@
     sink_ready_percent = 60;
     wait_stream_done(pass_cycles * 8 * records_between(0, tile_count - 1) + 20000);
     stop_engine();
+    expect_register(TILE_COUNT, tiles_sent);
   endtask
 
   // Tile sizes and over-long tiles
@@ -839,16 +900,21 @@
   task automatic idle_only_errors();
     logic [11:0] idle_only [7] = '{GAIN, OFFSET, TABLE_ADDR, TABLE_WDATA_LO, TABLE_WDATA_HI,
                                    TABLE_RDATA_LO, TABLE_RDATA_HI};
+    logic [31:0] count;
     foreach (idle_only[i]) begin
       expect_error(1'b0, idle_only[i], '0);
       expect_error(1'b1, idle_only[i], 32'hA5A5_5A5A);
     end
+
+    // TILE_COUNT is read at any time and written only while idle
+    check_count_read(count);
+    expect_error(1'b1, TILE_COUNT, 32'hA5A5_5A5A);
   endtask
 
   task automatic run_registers();
     logic [31:0] status;
     logic [31:0] data;
-    logic [11:0] unmapped [12] = '{12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044,
+    logic [11:0] unmapped [12] = '{12'h048, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044,
                                    12'h100, 12'h400, 12'h800, 12'hFFC, 12'h7F0};
 
     // Reset values
@@ -858,6 +924,7 @@
     expect_register(CONFIG, lanes);
     expect_register(GAIN, 32'h0000_0010);
     expect_register(OFFSET, 32'd0);
+    expect_register(TILE_COUNT, 32'd0);
     expect_register(TABLE_ADDR, 32'd0);
     expect_register(TABLE_WDATA_LO, 32'd0);
     expect_register(TABLE_WDATA_HI, 32'd0);
@@ -1003,6 +1070,7 @@
     // Nothing above changed the settings, the address, the staged half or the tables
     expect_register(GAIN, {16'd0, current_gain});
     expect_register(OFFSET, {19'd0, current_offset});
+    expect_register(TILE_COUNT, tiles_sent);
     expect_register(TABLE_ADDR, 32'h0000_0123);
     expect_register(TABLE_WDATA_LO, 32'h0BAD_F00D);
     expect_register(TABLE_RDATA_LO, table_words['h123][31:0]);
@@ -1383,6 +1451,198 @@
     set_run(1'b1);
     wait_stream_done(pass_cycles * 2 * 270 + 4000);
     stop_engine();
+    expect_register(TILE_COUNT, tiles_sent);
+  endtask
+
+  // Tile count. A rst_n pulse is followed by one TILE_COUNT access in the first APB cycle after
+  // release, which is either carried out or refused without effect.
+  task automatic count_reset(real width, bit write, logic [31:0] wdata);
+    logic [31:0] rdata;
+    bit error;
+    bit cut;
+    random_clock_phase();
+    pulse_core_reset(width);
+    apb_access(write, TILE_COUNT, wdata, rdata, error, cut);
+    if (cut) fail("TILE_COUNT access after rst_n was cut");
+    if (!write && rdata !== 32'd0) fail($sformatf("TILE_COUNT reads %08h in the first cycle after rst_n", rdata));
+    if (write && !error) restart_count(wdata);
+    else restart_count(32'd0);
+    wait_cycles(50);
+    expect_register(TILE_COUNT, expected_count(tiles_sent));
+    program_settings(0);
+  endtask
+
+  task automatic run_tile_count();
+    logic [31:0] data;
+    logic [31:0] previous;
+    logic [31:0] written;
+    bit error;
+    bit cut;
+    int sent;
+    int received;
+    int beat_gap;
+
+    load_tables();
+    program_settings(0);
+    sink_ready_percent = 100;
+    expect_register(TILE_COUNT, 32'd0);
+
+    // One tile
+    play(0, 0);
+    stop_engine();
+    expect_register(TILE_COUNT, 32'd1);
+
+    // Back to back
+    play(11, 13);
+    stop_engine();
+    expect_register(TILE_COUNT, 32'd4);
+
+    // Empty tiles among others
+    play(6, 10);
+    stop_engine();
+    expect_register(TILE_COUNT, 32'd9);
+
+    // Last beat held back
+    set_run(1'b1);
+    source_next = 2;
+    source_limit = 3;
+    do begin
+      @(posedge clk);
+      #(clk_drive / 2.0);
+    end while (!(pix_tvalid === 1'b1 && pix_tlast === 1'b1));
+    sink_stall = 1'b1;
+    wait_cycles(100);
+    if (sink_beat != BEATS - 1) fail("the held beat is not the last of its tile");
+    expect_register(TILE_COUNT, 32'd9);
+    sink_stall = 1'b0;
+    wait_stream_done(4000);
+    expect_register(TILE_COUNT, 32'd10);
+
+    // Reads while tiles render and are sent
+    sink_ready_percent = 50;
+    source_gap_percent = 10;
+    source_next = 0;
+    source_limit = tile_count;
+    previous = expected_count(tiles_sent);
+    for (int i = 0; !stream_done() && i < 1000; i++) begin
+      check_count_read(data);
+      if (data < previous) fail($sformatf("TILE_COUNT fell from %08h to %08h", previous, data));
+      previous = data;
+    end
+    wait_stream_done(pass_cycles * 3 * records_between(0, tile_count - 1) + 4000);
+    stop_engine();
+    expect_register(TILE_COUNT, expected_count(tiles_sent));
+
+    // Written while idle
+    write_register(TILE_COUNT, 32'h1234_5678);
+    expect_register(TILE_COUNT, 32'h1234_5678);
+    restart_count(32'h1234_5678);
+    sink_ready_percent = 100;
+    source_gap_percent = 0;
+    play(0, 2);
+    stop_engine();
+    expect_register(TILE_COUNT, 32'h1234_567B);
+
+    // Written while not idle, as tiles end
+    sink_stall = 1'b1;
+    set_run(1'b1);
+    expect_error(1'b1, TILE_COUNT, 32'd0);
+    source_next = 3;
+    source_limit = 14;
+    while (pix_tvalid !== 1'b1) @(posedge clk);
+    expect_error(1'b1, TILE_COUNT, 32'd0);
+    sink_stall = 1'b0;
+    sink_ready_percent = 70;
+    while (!stream_done()) begin
+      expect_error(1'b1, TILE_COUNT, 32'd0);
+      check_count_read(data);
+    end
+    stop_engine();
+    expect_register(TILE_COUNT, expected_count(tiles_sent));
+
+    // Wrap
+    write_register(TILE_COUNT, 32'hFFFF_FFFE);
+    restart_count(32'hFFFF_FFFE);
+    sink_ready_percent = 100;
+    for (int tile = 0; tile < 4; tile++) begin
+      play(tile, tile);
+      expect_register(TILE_COUNT, 32'hFFFF_FFFF + tile);
+    end
+    stop_engine();
+
+    // rst_n after some tiles
+    count_reset(clk_period, 1'b0, '0);
+    play(0, 1);
+    stop_engine();
+    expect_register(TILE_COUNT, expected_count(tiles_sent));
+
+    // rst_n while tiles are sent
+    sink_ready_percent = 50;
+    set_run(1'b1);
+    source_next = 11;
+    source_limit = 14;
+    sent = tiles_sent;
+    while (!(tiles_sent > sent && pix_tvalid === 1'b1)) @(posedge clk);
+    count_reset(3.0 * clk_period, 1'b1, 32'h0000_0100);
+    play(0, 2);
+    stop_engine();
+    expect_register(TILE_COUNT, expected_count(tiles_sent));
+
+    // rst_n while an empty tile waits for the tile ahead of it
+    sink_ready_percent = 100;
+    set_run(1'b1);
+    source_next = 15;
+    source_limit = 17;
+    sent = tiles_sent;
+    while (tiles_sent == sent) @(posedge clk);
+    count_reset(clk_period, 1'b0, '0);
+
+    // Empty tile behind two tiles that fill the output FIFO
+    sink_stall = 1'b1;
+    set_run(1'b1);
+    received = tiles_received;
+    source_next = 5;
+    source_limit = 8;
+    while (tiles_received < received + 3) @(posedge clk);
+    wait_cycles(300);
+    sink_stall = 1'b0;
+    sink_ready_percent = 30;
+    wait_stream_done(4000);
+    stop_engine();
+    expect_register(TILE_COUNT, expected_count(tiles_sent));
+
+    // Written at points across the last pass of a tile, with RUN already cleared. The last
+    // beat follows the one before it by one pass, or two with three lanes.
+    sink_ready_percent = 100;
+    beat_gap = tile_rendered(12) * ((lanes == 4) ? 1 : 2);
+    for (int lead = 40; lead >= 20; lead -= 2) begin
+      received = tiles_received;
+      set_run(1'b1);
+      source_next = 12;
+      source_limit = 13;
+      while (tiles_received == received) @(posedge clk);
+      set_run(1'b0);
+      while (sink_beat != BEATS - 1) @(posedge clk);
+      wait_cycles(beat_gap - lead);
+      written = 32'hC000_0000 | lead;
+      apb_access(1'b1, TILE_COUNT, written, data, error, cut);
+      wait_idle();
+      if (!error) restart_count(written);
+      expect_register(TILE_COUNT, expected_count(tiles_sent));
+    end
+
+    // presetn alone, idle and while tiles are sent
+    pulse_apb_reset(3.0 * pclk_period);
+    expect_register(TILE_COUNT, expected_count(tiles_sent));
+    set_run(1'b1);
+    source_next = 3;
+    source_limit = 14;
+    sent = tiles_sent;
+    while (tiles_sent < sent + 2) @(posedge clk);
+    pulse_apb_reset(pclk_period);
+    wait_stream_done(pass_cycles * 3 * records_between(3, 13) + 4000);
+    stop_engine();
+    expect_register(TILE_COUNT, expected_count(tiles_sent));
   endtask
 
   // Main sequence
@@ -1426,6 +1686,7 @@
       "reset_apb":   run_reset_apb();
       "reset_phase": run_reset_phase();
       "order":       run_order();
+      "tile_count":  run_tile_count();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1447,6 +1708,7 @@
       "registers":   timeout_us = 800;
       "reset_core":  timeout_us = 500;
       "reset_phase": timeout_us = 400;
+      "tile_count":  timeout_us = 200;
       default:       timeout_us = 300;
     endcase
     void'($value$plusargs("timeout_us=%d", timeout_us));

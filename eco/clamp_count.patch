diff -ruN a/rtl/halfbeak.sv b/rtl/halfbeak.sv
--- a/rtl/halfbeak.sv
+++ b/rtl/halfbeak.sv
@@ -113,6 +113,7 @@
   logic                 engine_idle;
   logic                 overlong_pulse;
   logic                 tile_sent;
+  logic                 tile_clamped;
 
   hb_csr #(
     .LANES (LANES)
@@ -141,7 +142,8 @@
     .tbl_rdata      (tbl_rdata),
     .engine_idle    (engine_idle),
     .overlong_pulse (overlong_pulse),
-    .tile_sent      (tile_sent)
+    .tile_sent      (tile_sent),
+    .tile_clamped   (tile_clamped)
   );
 
   // Record input
@@ -338,6 +340,7 @@
     .pix_tready    (pix_tready),
     .credit_return (credit_return),
     .tile_sent     (tile_sent),
+    .tile_clamped  (tile_clamped),
     .idle          (out_idle)
   );
 
diff -ruN a/rtl/hb_csr.sv b/rtl/hb_csr.sv
--- a/rtl/hb_csr.sv
+++ b/rtl/hb_csr.sv
@@ -30,7 +30,8 @@
   input  logic [LANES*64-1:0] tbl_rdata,
   input  logic                engine_idle,
   input  logic                overlong_pulse,
-  input  logic                tile_sent
+  input  logic                tile_sent,
+  input  logic                tile_clamped
 );
 
   // Word offsets
@@ -41,6 +42,7 @@
   localparam logic [9:0] WORD_GAIN = 10'h004;
   localparam logic [9:0] WORD_OFFSET = 10'h005;
   localparam logic [9:0] WORD_TILE_COUNT = 10'h006;
+  localparam logic [9:0] WORD_CLAMP_COUNT = 10'h007;
   localparam logic [9:0] WORD_TABLE_ADDR = 10'h008;
   localparam logic [9:0] WORD_TABLE_WDATA_LO = 10'h009;
   localparam logic [9:0] WORD_TABLE_WDATA_HI = 10'h00a;
@@ -110,6 +112,25 @@
   logic        count_error;
   logic        write_tile_count;
   logic        count_read;
+  logic        clear_clamped;
+  logic        clamp_clk;
+  logic        clamped;
+  logic        clamped_n;
+  logic [15:0] clamp_count;
+  logic [15:0] clamp_count_n;
+  logic [15:0] clamp_next;
+  // The carries' group terms stay nets of their own, so that the increment
+  // keeps its 4-bit groups rather than a ripple through all 16 bits.
+  (* keep *) logic [3:0] group_full;
+  (* keep *) logic [3:1] group_in;
+  logic [15:0] clamp_carry;
+  logic        clamp_saturated;
+  logic        select_clk;
+  logic        started;
+  logic        clamp_selected;
+  logic        clamp_read_selected;
+  logic        status_read_selected;
+  logic        clear_requested;
 
   logic        hit_ctrl;
   logic        hit_status;
@@ -156,6 +177,14 @@
   (* keep *) logic        register_response_error;
   (* keep *) logic        register_error_next;
 
+  // So do the read data and the error bit's next state of release 1.3, and
+  // the clamp count's share of each, which joins them.
+  (* keep *) logic [31:0] released_response;
+  (* keep *) logic        released_error_next;
+  (* keep *) logic [31:0] clamp_response;
+  (* keep *) logic        clamp_error_select;
+  (* keep *) logic        clamp_error_value;
+
   // The synchronizer resets to a raised request, so the release state below waits until the real
   // request has come through it.
   hb_sync #(
@@ -313,6 +342,80 @@
     end
   end
 
+  // Clamp count
+  // A tile whose pixels were clamped arrives as a one-cycle pulse from the
+  // output stage. A write of 1 to STATUS bit 2 clears the count and the
+  // sticky bit; a tile in the cycle of the clear is counted after it, as an
+  // over-long tile is. At 0xFFFF the count stops, and the bit is already
+  // set. The increment takes its carries in groups of four bits.
+  // The count and the bit are kept inverted, since the spare flops that
+  // hold them have only an inverted output, and the read data and the
+  // carries then take them without inverters.
+  //
+  // The count's accesses are decoded as the request is taken, beside the
+  // access word, and a register marks the execute cycle, so that the count
+  // reads none of the late decode of the other registers. The decodes load
+  // again in the execute cycle, while the request still holds them.
+  hb_clock_gate u_select_gate (
+    .clk        (clk),
+    .enable     (start || started || !prst_n),
+    .test_enable(scan_en),
+    .gclk       (select_clk)
+  );
+
+  always_ff @(posedge select_clk) begin
+    started <= start && prst_n;
+    clamp_selected <= addr[11:2] == WORD_CLAMP_COUNT;
+    clamp_read_selected <= (addr[11:2] == WORD_CLAMP_COUNT) && !write;
+    status_read_selected <= (addr[11:2] == WORD_STATUS) && !write;
+    clear_requested <= (addr[11:2] == WORD_STATUS) && write && wdata[2];
+  end
+
+  assign clear_clamped = started && prst_n && rst_n && clear_requested;
+  assign clamp_count = ~clamp_count_n;
+  assign clamped = ~clamped_n;
+  assign group_in = {&group_full[2:0], &group_full[1:0], group_full[0]};
+
+  for (genvar g = 0; g < 4; g++) begin : g_clamp_group
+    logic carry_in;
+
+    if (g == 0) begin : g_first
+      assign carry_in = 1'b1;
+    end else begin : g_next
+      assign carry_in = group_in[g];
+    end
+
+    assign group_full[g] = &clamp_count[4*g +: 4];
+    assign clamp_carry[4*g] = carry_in;
+    for (genvar b = 1; b < 4; b++) begin : g_bit
+      assign clamp_carry[4*g + b] = carry_in & (&clamp_count[4*g +: b]);
+    end
+  end
+
+  assign clamp_saturated = &group_full;
+
+  always_comb begin
+    if (!rst_n) begin
+      clamp_next = 16'd0;
+    end else if (clear_clamped) begin
+      clamp_next = {15'd0, tile_clamped};
+    end else begin
+      clamp_next = clamp_count ^ clamp_carry;
+    end
+  end
+
+  hb_clock_gate u_clamp_gate (
+    .clk        (clk),
+    .enable     ((tile_clamped && !clamp_saturated) || clear_clamped || !rst_n),
+    .test_enable(scan_en),
+    .gclk       (clamp_clk)
+  );
+
+  always_ff @(posedge clamp_clk) begin
+    clamped_n <= !(rst_n && (tile_clamped || !clear_clamped));
+    clamp_count_n <= ~clamp_next;
+  end
+
   // Gain and offset
   assign written_digits = 25'(booth_digits(access_wdata[15:0]));
 
@@ -477,15 +580,28 @@
   // An access to the count never reads or writes a table, so the count's
   // select needs no term of the handshake state, whose decode is late.
   assign count_read = count_selected && !access_write && rst_n;
-  assign response_data = register_response | (count_read ? tile_count : 32'd0);
+  assign released_response = register_response | (count_read ? tile_count : 32'd0);
+
+  // The clamp count and STATUS bit 2 are read at any time, and neither
+  // reads nor writes a table.
+  assign clamp_response = ((clamp_read_selected && rst_n) ? {16'd0, clamp_count} : 32'd0)
+                          | ((status_read_selected && rst_n) ? {29'd0, clamped, 2'd0} : 32'd0);
+  assign response_data = released_response | clamp_response;
 
   // The error bit's next state without the count stays a net of its own too.
   // An access to the count responds in its execute cycle, so the select
   // takes the state register rather than the late response decode.
   assign register_error_next = !prst_n ? 1'b0 : (respond ? register_response_error : err);
 
+  assign released_error_next = (execute && count_selected) ? count_error : register_error_next;
+
+  // An access to the clamp count responds in its execute cycle and answers
+  // an error only while the core is in reset.
+  assign clamp_error_select = started && prst_n && clamp_selected;
+  assign clamp_error_value = !rst_n;
+
   always_ff @(posedge clk) begin
-    err <= (execute && count_selected) ? count_error : register_error_next;
+    err <= clamp_error_select ? clamp_error_value : released_error_next;
   end
 
   hb_clock_gate u_response_gate (
diff -ruN a/rtl/hb_out_stage.sv b/rtl/hb_out_stage.sv
--- a/rtl/hb_out_stage.sv
+++ b/rtl/hb_out_stage.sv
@@ -35,6 +35,7 @@
 
   output logic                credit_return,
   output logic                tile_sent,
+  output logic                tile_clamped,
   output logic                idle
 );
 
@@ -301,7 +302,10 @@
   end
 
   // O4 offset add and clamp
+  // Each lane's clamp is a net of its own, so that the clamp count can read
+  // it beside the gray level's select.
   logic [LANES-1:0][11:0] gray;
+  (* keep *) logic [LANES-1:0] lane_clamped;
 
   for (genvar k = 0; k < LANES; k++) begin : g_clamp
     logic [22:0] biased;
@@ -312,6 +316,7 @@
     assign below = biased[22];
     assign above = ~biased[22] & (|biased[21:12]);
     assign gray[k] = below ? 12'd0 : (above ? 12'hFFF : biased[11:0]);
+    assign lane_clamped[k] = below | above;
   end
 
   // O4 beat packing
@@ -337,6 +342,9 @@
     always_ff @(posedge o4_clk) begin
       o4_beat <= {gray[3], gray[2], gray[1], gray[0]};
     end
+
+    // The four-lane engine has no clamp count.
+    assign tile_clamped = 1'b0;
   end else begin : g_pack_3
     // Pass p carries pixels 3p to 3p+2. Pixels left over from a pass wait in
     // the partial beat until the pass that holds pixel 4b+3 completes beat b.
@@ -391,6 +399,83 @@
         endcase
       end
     end
+
+    // Clamp count
+    // A tile is clamped when a gray level of one of its 64 pixels was
+    // clamped. Its pixels are computed in O4 from the O3 result: lanes 1 and
+    // 2 of the last pass are no pixels and are left out, and all three lanes
+    // of an empty tile's slot hold the same level. The clamp selects are
+    // taken into registers beside O4 and gathered a cycle later, so that
+    // they carry only the load of a short tap. The tile ends with its last
+    // pass, or with its 16th slot, which a count of the empty slots in O3
+    // finds; an empty tile's slots pass O3 together. The tile's flag gathers
+    // its clamps and is cleared only at the tile's end and by core reset;
+    // the registered pulse carries the tile to the register bus block, one
+    // cycle long.
+    logic       last_pass;
+    logic       tile_end;
+    logic [3:0] empty_slot;
+    logic       slot_clk;
+    logic       stage_clk;
+    logic       stage_valid;
+    logic       stage_end;
+    logic       stage_first;
+    logic       stage_rest;
+    logic       pixel_clamped;
+    logic       clamp_flag;
+    logic       flag_clk;
+
+    assign last_pass = (pass == 5'(PASSES - 1));
+    assign tile_end = o3_valid & (o3_empty ? (empty_slot == 4'd15) : last_pass);
+
+    hb_clock_gate u_slot_gate (
+      .clk         (clk),
+      .enable      ((o3_valid & o3_empty) | ~rst_n),
+      .test_enable (scan_en),
+      .gclk        (slot_clk)
+    );
+
+    always_ff @(posedge slot_clk) begin
+      empty_slot <= rst_n ? empty_slot + 4'd1 : 4'd0;
+    end
+
+    // The stage registers load with each O3 result and the cycle after, so
+    // that their valid falls.
+    hb_clock_gate u_stage_gate (
+      .clk         (clk),
+      .enable      (o3_valid | stage_valid | ~rst_n),
+      .test_enable (scan_en),
+      .gclk        (stage_clk)
+    );
+
+    always_ff @(posedge stage_clk) begin
+      stage_valid <= rst_n & o3_valid;
+      stage_end <= rst_n & tile_end;
+      stage_first <= lane_clamped[0];
+      stage_rest <= ~last_pass & (lane_clamped[1] | lane_clamped[2]);
+    end
+
+    assign pixel_clamped = stage_valid & (stage_first | stage_rest);
+
+    // The flag and the pulse load with each staged result; the pulse also
+    // loads the cycle after it rose, so that it falls.
+    hb_clock_gate u_flag_gate (
+      .clk         (clk),
+      .enable      (stage_valid | tile_clamped | ~rst_n),
+      .test_enable (scan_en),
+      .gclk        (flag_clk)
+    );
+
+    always_ff @(posedge flag_clk) begin
+      if (!rst_n) begin
+        clamp_flag <= 1'b0;
+        tile_clamped <= 1'b0;
+      end else begin
+        clamp_flag <= ~stage_end & (clamp_flag | pixel_clamped);
+        tile_clamped <= stage_end & (clamp_flag | pixel_clamped);
+      end
+    end
+
   end
 
   // O5 FIFO
@@ -566,4 +651,10 @@
   slots_belong_to_tile : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     (slots != '0) |-> (waiting != '0));
 
+  // The offset copy changes only while O3 holds no result, so no O4 register
+  // takes a new offset in the cycle after it changes. The clamp count's
+  // constraints give these paths two cycles on the strength of this check.
+  offset_copy_settles : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    $changed(offset_copy) |-> !o3_valid);
+
 endmodule
diff -ruN a/tb/halfbeak_tb.sv b/tb/halfbeak_tb.sv
--- a/tb/halfbeak_tb.sv
+++ b/tb/halfbeak_tb.sv
@@ -11,6 +11,7 @@
   localparam logic [11:0] GAIN           = 12'h010;
   localparam logic [11:0] OFFSET         = 12'h014;
   localparam logic [11:0] TILE_COUNT     = 12'h018;
+  localparam logic [11:0] CLAMP_COUNT    = 12'h01C;
   localparam logic [11:0] TABLE_ADDR     = 12'h020;
   localparam logic [11:0] TABLE_WDATA_LO = 12'h024;
   localparam logic [11:0] TABLE_WDATA_HI = 12'h028;
@@ -22,6 +23,7 @@
   localparam int TABLE_WORDS = 512;
   localparam int BEATS = 16;
   localparam int MAX_OVERHEAD = 29;
+  localparam int CLEAR_DELAY = 4;
 
   // Ports
   logic        clk = 1'b0;
@@ -130,6 +132,7 @@
   logic [63:0] records [MAX_RECORDS];
   logic [63:0] beats [BEATS * MAX_TILES];
   logic [63:0] table_words [TABLE_WORDS];
+  logic [3:0]  clamp_flags [MAX_TILES];
   int          tile_count;
   bit          first_bins_only;
 
@@ -153,6 +156,10 @@
     return tile_words[4 * tile + 7][28:16];
   endfunction
 
+  function automatic bit tile_clamped(int tile);
+    return clamp_flags[tile][0];
+  endfunction
+
   function automatic int tile_rendered(int tile);
     return (tile_records(tile) > 256) ? 256 : tile_records(tile);
   endfunction
@@ -163,18 +170,27 @@
 
   task automatic load_files();
     string prefix;
+    string flags;
     prefix = {"tests/cases/bench/", test_name};
+    flags = {"tests/cases/clamp/", test_name, "_clamped.hex"};
 
     // The count test replays the tiles of the order run
-    if (test_name == "tile_count") prefix = "tests/cases/bench/order";
+    if (test_name == "tile_count") begin
+      prefix = "tests/cases/bench/order";
+      flags = "tests/cases/clamp/order_clamped.hex";
+    end
+    if (test_name == "clamp_count") prefix = "tests/cases/clamp/clamp_count";
     for (int i = 0; i < 4 * MAX_TILES + 4; i++) tile_words[i] = '0;
+    for (int i = 0; i < MAX_TILES; i++) clamp_flags[i] = 4'hF;
     $readmemh({prefix, "_tiles.hex"}, tile_words);
     $readmemh({prefix, "_records.hex"}, records);
     $readmemh({prefix, "_beats.hex"}, beats);
     $readmemh("tests/cases/bench/tables.hex", table_words);
+    $readmemh(flags, clamp_flags);
     tile_count = int'(tile_words[0]);
     first_bins_only = tile_words[2][0];
     if (tile_count <= 0 || tile_count > MAX_TILES) fail($sformatf("no tiles read for test %s", test_name));
+    else if (clamp_flags[tile_count - 1] > 4'h1) fail($sformatf("no clamp flags read for test %s", test_name));
     if (int'(tile_words[1]) > MAX_RECORDS) fail("too many records for the bench's arrays");
   endtask
 
@@ -223,8 +239,17 @@
   int          source_beat = 0;
   bit          source_holding = 1'b0;
 
+  // Clamped tiles received and sent, and the count of sent ones at the last clear or core reset. A
+  // clear while tiles are in the engine leaves the expected count unknown until the next one.
+  int          clamped_received = 0;
+  int          clamped_sent = 0;
+  int          clamp_base = 0;
+  bit          clamp_known = 1'b1;
+
   always @(negedge rst_n) begin
     core_epoch++;
+    clamp_base = clamped_sent;
+    clamp_known = 1'b1;
     expected_tiles.delete();
     sink_beat = 0;
     source_tile = -1;
@@ -256,6 +281,7 @@
   bit source_user_noise = 1'b0;
   int source_pause_tile = -1;
   int source_pause_beat = 0;
+  int source_repeat = -1;
   bit source_transfer = 1'b0;
   int source_epoch = 0;
   int tiles_received = 0;
@@ -281,6 +307,7 @@
           tile_in_cycle[source_tile] = cycle;
           expected_tiles.push_back(source_tile);
           tiles_received++;
+          if (tile_clamped(source_tile)) clamped_received++;
           source_tile = -1;
           source_beat = 0;
         end else begin
@@ -294,7 +321,7 @@
         edge_tvalid = 1'b0;
       end else if (!source_holding) begin
         if (source_tile < 0 && source_next < source_limit) begin
-          source_tile = source_next;
+          source_tile = (source_repeat >= 0) ? source_repeat : source_next;
           source_next++;
           source_beat = 0;
         end
@@ -361,6 +388,7 @@
       tile_out_cycle[tile] = cycle;
       void'(expected_tiles.pop_front());
       tiles_sent++;
+      if (tile_clamped(tile)) clamped_sent++;
       sent_time.push_back($realtime);
       sink_beat = 0;
     end
@@ -410,12 +438,37 @@
   end
 
   // APB master
-  event apb_setup;
+  // Every access is driven by the one process below. The simulator then builds the bus
+  // sequence once, rather than once for every place that calls it.
+  event        apb_setup;
+  bit          request_pending = 1'b0;
+  bit          request_write;
+  logic [11:0] request_address;
+  logic [31:0] request_wdata;
+  logic [31:0] response_rdata;
+  bit          response_error;
+  bit          response_cut;
 
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error, output bit cut);
+    request_write = write;
+    request_address = address;
+    request_wdata = wdata;
+    request_pending = 1'b1;
+    wait (!request_pending);
+    rdata = response_rdata;
+    error = response_error;
+    cut = response_cut;
+  endtask
+
+  task automatic drive_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
+                              output logic [31:0] rdata, output bit error, output bit cut);
     int epoch;
     int waits;
+    bit clear;
+    bit known;
+    bit quiet;
+    int received;
     rdata = '0;
     error = 1'b0;
     cut = 1'b0;
@@ -434,6 +487,13 @@
     apb_pwdata = wdata;
     -> apb_setup;
 
+    // A clear of CLAMPED gives a known count only when no tile can end during the access
+    clear = write && address[11:2] == STATUS[11:2] && wdata[2];
+    known = clamp_known;
+    quiet = expected_tiles.size() == 0 && !source_mid_tile();
+    received = tiles_received;
+    if (clear) clamp_known = 1'b0;
+
     @(posedge pclk);
     #(pclk_drive);
     if (epoch != apb_epoch) begin
@@ -464,6 +524,11 @@
       fail($sformatf("unknown PSLVERR or read data at %03h", address));
     rdata = apb_prdata;
     error = apb_pslverr;
+    if (clear && error) clamp_known = known;
+    if (clear && !error) begin
+      clamp_base = clamped_sent;
+      clamp_known = quiet && tiles_received == received;
+    end
     @(posedge pclk);
     if (epoch != apb_epoch) begin
       cut = 1'b1;
@@ -475,6 +540,14 @@
     if (error && rdata !== '0) fail($sformatf("PSLVERR at %03h with read data %08h", address, rdata));
   endtask
 
+  initial begin : apb_master
+    forever begin
+      wait (request_pending);
+      drive_access(request_write, request_address, request_wdata, response_rdata, response_error, response_cut);
+      request_pending = 1'b0;
+    end
+  end
+
   task automatic write_register(input logic [11:0] address, input logic [31:0] data);
     logic [31:0] rdata;
     bit error;
@@ -706,7 +779,9 @@
     expect_register(CTRL, 32'd0);
     read_register(STATUS, status);
     if (status[1] !== 1'b0) fail("STATUS.OVERLONG survived rst_n");
+    if (status[2] !== 1'b0) fail("STATUS.CLAMPED survived rst_n");
     expect_register(OVERLONG_COUNT, 32'd0);
+    expect_register(CLAMP_COUNT, 32'd0);
     expect_register(CONFIG, lanes);
     expect_register(OFFSET, 32'd0);
     expect_register(TILE_COUNT, 32'd0);
@@ -909,12 +984,16 @@
     // TILE_COUNT is read at any time and written only while idle
     check_count_read(count);
     expect_error(1'b1, TILE_COUNT, 32'hA5A5_5A5A);
+
+    // CLAMP_COUNT is read at any time, and a write is ignored
+    read_register(CLAMP_COUNT, count);
+    write_register(CLAMP_COUNT, 32'hA5A5_5A5A);
   endtask
 
   task automatic run_registers();
     logic [31:0] status;
     logic [31:0] data;
-    logic [11:0] unmapped [12] = '{12'h048, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044,
+    logic [11:0] unmapped [12] = '{12'h048, 12'h04C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044,
                                    12'h100, 12'h400, 12'h800, 12'hFFC, 12'h7F0};
 
     // Reset values
@@ -925,6 +1004,7 @@
     expect_register(GAIN, 32'h0000_0010);
     expect_register(OFFSET, 32'd0);
     expect_register(TILE_COUNT, 32'd0);
+    expect_register(CLAMP_COUNT, 32'd0);
     expect_register(TABLE_ADDR, 32'd0);
     expect_register(TABLE_WDATA_LO, 32'd0);
     expect_register(TABLE_WDATA_HI, 32'd0);
@@ -962,6 +1042,8 @@
     expect_register(CONFIG, lanes);
     write_register(OVERLONG_COUNT, 32'hFFFF_FFFF);
     expect_register(OVERLONG_COUNT, 32'd0);
+    write_register(CLAMP_COUNT, 32'hFFFF_FFFF);
+    expect_register(CLAMP_COUNT, 32'd0);
     write_register(STATUS, 32'hFFFF_FFFD);
     expect_register(STATUS, 32'd1);
 
@@ -1048,7 +1130,7 @@
     set_run(1'b0);
     while (pix_tvalid !== 1'b1) @(posedge clk);
     wait_cycles(pass_cycles * tile_rendered(1) + 200);
-    expect_register(STATUS, 32'd0);
+    expect_register(STATUS, (lanes == 3 && (tile_clamped(0) || tile_clamped(1))) ? 32'h4 : 32'h0);
     idle_only_errors();
     sink_stall = 1'b0;
     wait_stream_done(4000);
@@ -1061,7 +1143,7 @@
     source_limit = 3;
     while (!(source_tile == 2 && source_beat == 30)) @(posedge clk);
     set_run(1'b0);
-    expect_register(STATUS, 32'd0);
+    expect_register(STATUS, (lanes == 3 && (tile_clamped(0) || tile_clamped(1))) ? 32'h4 : 32'h0);
     idle_only_errors();
     source_pause_tile = -1;
     wait_stream_done(pass_cycles * 2 * 61 + 4000);
@@ -1084,7 +1166,8 @@
     stop_engine();
     read_register(STATUS, status);
     read_register(OVERLONG_COUNT, data);
-    if (status !== 32'd1 || data !== 32'd0) fail("STATUS or OVERLONG_COUNT changed without an over-long tile");
+    if (status[1:0] !== 2'b01 || status[31:3] !== '0 || data !== 32'd0)
+      fail("STATUS or OVERLONG_COUNT changed without an over-long tile");
   endtask
 
   // rst_n alone in mid-traffic
@@ -1645,6 +1728,303 @@
     expect_register(TILE_COUNT, expected_count(tiles_sent));
   endtask
 
+  // Clamp count
+  function automatic logic [15:0] saturated(int count);
+    return (count > 'hFFFF) ? 16'hFFFF : 16'(count);
+  endfunction
+
+  function automatic logic [15:0] expected_clamps();
+    return saturated(clamped_sent - clamp_base);
+  endfunction
+
+  task automatic restart_clamps(int count);
+    clamp_base = clamped_sent - count;
+    clamp_known = 1'b1;
+  endtask
+
+  task automatic expect_clamps(logic [15:0] count);
+    logic [31:0] status;
+    logic [31:0] data;
+    read_register(STATUS, status);
+    read_register(CLAMP_COUNT, data);
+    if (status[2] !== (count != 16'd0) || data !== {16'd0, count})
+      fail($sformatf("STATUS.CLAMPED %0b and CLAMP_COUNT %08h, expected %0b and %04h", status[2], data,
+                     count != 16'd0, count));
+  endtask
+
+  task automatic clear_clamps();
+    write_register(STATUS, 32'h0000_0004);
+  endtask
+
+  // A read while tiles flow lies between the clamped tiles sent before its access phase and two more
+  // than those sent by the rise of apb_pready (the FIFO holds two tiles), and at most those received
+  task automatic check_clamp_read(output logic [15:0] count);
+    logic [31:0] data;
+    int low;
+    int high;
+    int received;
+    bit error;
+    bit cut;
+    low = 0;
+    high = 0;
+    fork
+      begin
+        @(apb_setup);
+        @(posedge pclk);
+        low = clamped_sent - clamp_base;
+        @(posedge apb_pready);
+        high = clamped_sent - clamp_base + 2;
+        received = clamped_received - clamp_base;
+        if (received < high) high = received;
+      end
+    join_none
+    apb_access(1'b0, CLAMP_COUNT, '0, data, error, cut);
+    count = data[15:0];
+    if (cut || error) fail("read of CLAMP_COUNT while tiles flow failed");
+    else if (data[31:16] !== 16'd0 || data[15:0] < saturated(low) || data[15:0] > saturated(high))
+      fail($sformatf("CLAMP_COUNT reads %08h while tiles flow, expected %04h to %04h", data, saturated(low),
+                     saturated(high)));
+  endtask
+
+  // Starts tile and waits until its last record is taken
+  task automatic start_tile(int tile);
+    int received;
+    received = tiles_received;
+    set_run(1'b1);
+    source_next = tile;
+    source_limit = tile + 1;
+    while (tiles_received == received) @(posedge clk);
+  endtask
+
+  task automatic run_clamp_count();
+    logic [31:0] rdata;
+    logic [31:0] status;
+    logic [15:0] count;
+    logic [15:0] previous;
+    bit error;
+    bit cut;
+    int sent;
+    int first_one;
+    int outcomes [$];
+    int limits [4] = '{'hFFFE, 'hFFFF, 'hFFFF + 2, 'hFFFF + 3};
+    logic [15:0] saturation [4] = '{16'hFFFE, 16'hFFFF, 16'hFFFF, 16'd1};
+
+    // First tile, last tile and the count after them
+    int steps [8][3] = '{
+      '{0, 0, 1},   // pixel 0 clamped low
+      '{1, 1, 2},   // pixel 63 clamped high
+      '{2, 2, 2},   // pixels at 0 and 4095, no clamp
+      '{3, 4, 2},   // empty tiles at offsets 0 and 4095
+      '{5, 6, 4},   // empty tiles at offsets -1 and -4096
+      '{7, 8, 4},   // lanes 1 and 2 of the last pass clamped, no pixel
+      '{9, 11, 7},  // one pixel in lane 1, in lane 2, and in lane 2 of pass 20
+      '{12, 21, 13} // back to back, clamped and clear tiles mixed
+    };
+
+    // Reset value, byte address and writes
+    expect_clamps(16'd0);
+    expect_register(CLAMP_COUNT | 12'h003, 32'd0);
+    write_register(CLAMP_COUNT, 32'hFFFF_FFFF);
+    clear_clamps();
+    expect_register(STATUS, 32'd1);
+    expect_clamps(16'd0);
+    load_tables();
+    sink_ready_percent = 100;
+
+    // Tiles played from an idle engine, and the count after them
+    foreach (steps[i]) begin
+      play(steps[i][0], steps[i][1]);
+      stop_engine();
+      expect_clamps(steps[i][2]);
+      if (expected_clamps() != steps[i][2]) fail($sformatf("the clamp flags of tiles 0 to %0d do not give %0d", steps[i][1], steps[i][2]));
+    end
+
+    // Writes that must not clear, then a clear
+    write_register(STATUS, 32'hFFFF_FFFB);
+    write_register(STATUS, 32'h0000_0002);
+    write_register(CLAMP_COUNT, 32'hFFFF_FFFF);
+    write_register(OVERLONG_COUNT, 32'h0000_0004);
+    write_register(CONFIG, 32'h0000_0004);
+    write_register(CTRL, 32'h0000_0004);
+    expect_clamps(16'd13);
+    clear_clamps();
+    expect_clamps(16'd0);
+
+    // Reads while tiles flow, with gaps and back-pressure
+    sink_ready_percent = 50;
+    source_gap_percent = 10;
+    set_run(1'b1);
+    source_next = 12;
+    source_limit = 22;
+    previous = 16'd0;
+    while (!stream_done()) begin
+      check_clamp_read(count);
+      if (count < previous) fail($sformatf("CLAMP_COUNT fell from %04h to %04h", previous, count));
+      previous = count;
+    end
+    wait_stream_done(4000);
+    stop_engine();
+    expect_clamps(expected_clamps());
+    sink_ready_percent = 100;
+    source_gap_percent = 0;
+
+    // One clamped tile, then RUN low: the count stays at 1
+    clear_clamps();
+    play(0, 0);
+    stop_engine();
+    expect_clamps(16'd1);
+    wait_cycles(3000);
+    expect_clamps(16'd1);
+
+    // A clear in mid-tile keeps the tile, whose pixel 1 clamped in the first pass. Beat 0 shows that
+    // pass done, and beat 12 not yet sent shows that the last pass has not begun.
+    stop_engine();
+    program_settings(22);
+    clear_clamps();
+    start_tile(22);
+    wait_cycles(pass_cycles * tile_rendered(22) / 2);
+    if (sink_beat < 1) fail("pixel 1 was not rendered before the clear");
+    sent = tiles_sent;
+    clear_clamps();
+    if (tiles_sent != sent || sink_beat >= 12) fail("the clear did not fall in mid-tile");
+    wait_stream_done(4000);
+    stop_engine();
+    expect_clamps(16'd1);
+    restart_clamps(1);
+
+    // rst_n in mid-tile drops the tile's flag: the clear tile after it must not be counted
+    start_tile(22);
+    while (sink_beat < 2) @(posedge clk);
+    random_clock_phase();
+    rst_n = 1'b0;
+    expect_error(1'b0, CLAMP_COUNT, '0);
+    expect_error(1'b1, CLAMP_COUNT, 32'h0000_FFFF);
+    expect_error(1'b1, STATUS, 32'h0000_0004);
+    random_clock_phase();
+    rst_n = 1'b1;
+    apb_access(1'b0, CLAMP_COUNT, '0, rdata, error, cut);
+    if (cut || rdata !== 32'd0) fail($sformatf("CLAMP_COUNT reads %08h in the first cycle after rst_n", rdata));
+    wait_cycles(50);
+    expect_clamps(16'd0);
+    current_gain = 16'h0010;
+    current_offset = '0;
+    play(23, 23);
+    stop_engine();
+    expect_clamps(16'd0);
+
+    // rst_n in mid-count, with clamped tiles flowing, and a STATUS access in the first cycle after it
+    program_settings(12);
+    set_run(1'b1);
+    sent = tiles_sent;
+    sink_ready_percent = 70;
+    source_next = 12;
+    source_limit = 22;
+    while (tiles_sent < sent + 4) @(posedge clk);
+    if (clamped_sent == clamp_base) fail("no clamped tile was sent before rst_n");
+    random_clock_phase();
+    pulse_core_reset(clk_period);
+    source_limit = source_next;
+    apb_access(1'b0, STATUS, '0, rdata, error, cut);
+    if (cut || rdata !== (error ? 32'd0 : 32'd1))
+      fail($sformatf("STATUS reads %08h in the first cycle after rst_n", rdata));
+    wait_cycles(50);
+    expect_clamps(16'd0);
+    current_gain = 16'h0010;
+    current_offset = '0;
+    sink_ready_percent = 100;
+    play(12, 21);
+    stop_engine();
+    expect_clamps(expected_clamps());
+    if (expected_clamps() != 16'd6) fail("the back-to-back tiles do not give 6 clamped tiles");
+
+    // presetn alone keeps the count, and the first access after it reads it
+    pulse_apb_reset(3.0 * pclk_period);
+    apb_access(1'b0, CLAMP_COUNT, '0, rdata, error, cut);
+    if (cut || error || rdata !== 32'd6) fail($sformatf("CLAMP_COUNT reads %08h in the first cycle after presetn", rdata));
+    expect_clamps(16'd6);
+
+    // A clear while the counted tile's beats wait in the FIFO
+    stop_engine();
+    program_settings(5);
+    clear_clamps();
+    sink_stall = 1'b1;
+    start_tile(5);
+    wait_cycles(200);
+    if (pix_tvalid !== 1'b1 || sink_beat != 0) fail("the empty tile's beats are not waiting");
+    expect_register(STATUS, 32'h0000_0004);
+    expect_register(CLAMP_COUNT, 32'd1);
+    write_register(STATUS, 32'h0000_0004);
+    expect_register(STATUS, 32'h0000_0000);
+    expect_register(CLAMP_COUNT, 32'd0);
+    if (pix_tvalid !== 1'b1 || sink_beat != 0) fail("the empty tile's beats left before the clear");
+    sink_stall = 1'b0;
+    wait_stream_done(4000);
+    stop_engine();
+    expect_register(STATUS, 32'd1);
+    expect_register(CLAMP_COUNT, 32'd0);
+    restart_clamps(0);
+
+    // A clear and a count in one cycle. The tile starts one cycle later at each step against a fixed
+    // pclk edge, so the clear's cycle walks across the cycle in which the tile is counted. Where they
+    // meet the clear acts first, so the count only goes from 1 to 0 and never reads 0 with CLAMPED set.
+    stop_engine();
+    program_settings(1);
+    set_run(1'b1);
+    for (int shift = 0; shift < 16; shift++) begin
+      @(posedge pclk);
+      fork
+        begin
+          wait_cycles(shift);
+          source_next = 1;
+          source_limit = 2;
+        end
+        begin
+          repeat (CLEAR_DELAY) @(posedge pclk);
+          apb_access(1'b1, STATUS, 32'h0000_0004, rdata, error, cut);
+          if (cut || error) fail("clear of CLAMPED failed");
+        end
+      join
+      wait_stream_done(4000);
+      wait_cycles(40);
+      read_register(STATUS, status);
+      read_register(CLAMP_COUNT, rdata);
+      if (verbose) $display("clear against the count, step %0d: CLAMPED %0b, CLAMP_COUNT %0d", shift, status[2], rdata);
+      if (!(rdata == 32'd0 && status[2] == 1'b0) && !(rdata == 32'd1 && status[2] == 1'b1))
+        fail($sformatf("step %0d: STATUS.CLAMPED %0b with CLAMP_COUNT %08h", shift, status[2], rdata));
+      outcomes.push_back(int'(rdata));
+      clear_clamps();
+    end
+    first_one = outcomes.size();
+    foreach (outcomes[i]) if (outcomes[i] == 1 && first_one == outcomes.size()) first_one = i;
+    if (first_one == 0 || first_one == outcomes.size())
+      fail("the clears did not walk across the cycle in which the tile is counted");
+    foreach (outcomes[i]) if (outcomes[i] != int'(i >= first_one))
+      fail($sformatf("step %0d: CLAMP_COUNT %0d out of order", i, outcomes[i]));
+    stop_engine();
+    restart_clamps(0);
+
+    // Saturation, with empty tiles of OFFSET -1, the shortest clamped tiles, and reads as they flow.
+    // The count stops at 0xFFFF and starts again after a clear.
+    program_settings(5);
+    clear_clamps();
+    source_repeat = 5;
+    source_next = 0;
+    foreach (limits[i]) begin
+      if (i == 3) clear_clamps();
+      set_run(1'b1);
+      source_limit = limits[i];
+      previous = expected_clamps();
+      while (!stream_done()) begin
+        check_clamp_read(count);
+        if (count < previous) fail($sformatf("CLAMP_COUNT fell from %04h to %04h", previous, count));
+        previous = count;
+      end
+      stop_engine();
+      expect_clamps(saturation[i]);
+    end
+    source_repeat = -1;
+  endtask
+
   // Main sequence
   int timeout_us;
 
@@ -1687,6 +2067,7 @@
       "reset_phase": run_reset_phase();
       "order":       run_order();
       "tile_count":  run_tile_count();
+      "clamp_count": run_clamp_count();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1694,6 +2075,9 @@
     wait_cycles(20);
     if (expected_tiles.size() != 0 || sink_beat != 0)
       fail($sformatf("%0d tiles still outstanding at the end", expected_tiles.size()));
+
+    // The clamp count of the tiles sent since the last clear or rst_n
+    if (lanes == 3 && clamp_known) expect_clamps(expected_clamps());
     $display("%0d tiles received, %0d sent, %0d cycles", tiles_received, tiles_sent, cycle);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
@@ -1709,6 +2093,7 @@
       "reset_core":  timeout_us = 500;
       "reset_phase": timeout_us = 400;
       "tile_count":  timeout_us = 200;
+      "clamp_count": timeout_us = 3000;
       default:       timeout_us = 300;
     endcase
     void'($value$plusargs("timeout_us=%d", timeout_us));

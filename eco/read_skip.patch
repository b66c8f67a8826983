diff -ruN a/rtl/hb_lane.sv b/rtl/hb_lane.sv
--- a/rtl/hb_lane.sv
+++ b/rtl/hb_lane.sv
@@ -3,7 +3,9 @@
 // interpolates between them and adds the signed term to the pass's 24-bit accumulator. The pipeline
 // never stalls, and each stage group runs on its own gated clock that opens only while a record
 // (or a table access) is in the group. Table writes and reads from the register bus enter the macro
-// address registers through a mux while the engine is idle.
+// address registers through a mux while the engine is idle. A record with a zero angle fraction
+// needs only its own bin's sample, so the other macro is not clocked for it, and the final add
+// takes that sample alone.
 
 module hb_lane #(
   parameter int LANES = 4,
@@ -38,12 +40,14 @@
 
   typedef struct packed {
     logic [7:0] fraction;
+    logic       fraction_zero;
     logic [2:0] bin;
     logic       sign;
   } angle_t;
 
   typedef struct packed {
     logic [7:0] fraction;
+    logic       fraction_zero;
     logic       odd_bin;
     logic       sign;
   } blend_t;
@@ -62,7 +66,8 @@
   logic geometry_clk;
   logic address_clk;
   logic write_clk;
-  logic macro_clk;
+  logic even_macro_clk;
+  logic odd_macro_clk;
   logic sample_clk;
   logic interpolation_clk;
   logic accumulate_clk;
@@ -113,6 +118,7 @@
   assign direction_y = entry_record[51:40];
   assign entry_angle = '{
     fraction: entry_record[59:52],
+    fraction_zero: entry_record[59:52] == 8'd0,
     bin: entry_record[62:60],
     sign: entry_record[63]
   };
@@ -211,6 +217,8 @@
   logic [1:0] odd_row;
   logic [1:0] even_row;
   logic       render_read;
+  logic       even_read;
+  logic       odd_read;
   logic       table_read_here;
   logic       table_access;
   logic [7:0] next_even_address;
@@ -227,7 +235,10 @@
   assign odd_row = g4_angle.bin[2:1];
   assign even_row = g4_angle.bin[2:1] + {1'b0, g4_angle.bin[0]};
 
+  // A zero fraction reads only the macro of the record's own bin
   assign render_read = g4_control.valid;
+  assign even_read = render_read & ~(g4_angle.fraction_zero & g4_angle.bin[0]);
+  assign odd_read = render_read & ~(g4_angle.fraction_zero & ~g4_angle.bin[0]);
   assign table_read_here = entry_table_read & (entry_table_lane == 2'(LANE));
   assign table_access = entry_table_write | table_read_here;
 
@@ -242,8 +253,8 @@
     end else begin
       next_even_address = {even_row, offset_index, position_index[3:2]};
       next_odd_address = {odd_row, offset_index, position_index[3:2]};
-      next_even_enable = render_read;
-      next_odd_enable = render_read;
+      next_even_enable = even_read;
+      next_odd_enable = odd_read;
       next_even_write = 1'b0;
       next_odd_write = 1'b0;
     end
@@ -285,6 +296,7 @@
   always_ff @(posedge address_clk) begin
     g5_blend <= '{
       fraction: g4_angle.fraction,
+      fraction_zero: g4_angle.fraction_zero,
       odd_bin: g4_angle.bin[0],
       sign: g4_angle.sign
     };
@@ -300,7 +312,7 @@
 
   // T1: table macros
   hb_sram_256x64 u_table_even (
-    .clk   (macro_clk),
+    .clk   (even_macro_clk),
     .ce    (even_enable),
     .we    (even_write),
     .addr  (even_address),
@@ -309,7 +321,7 @@
   );
 
   hb_sram_256x64 u_table_odd (
-    .clk   (macro_clk),
+    .clk   (odd_macro_clk),
     .ce    (odd_enable),
     .we    (odd_write),
     .addr  (odd_address),
@@ -380,6 +392,7 @@
 
   control_t    p1_control;
   logic        p1_sign;
+  logic        p1_fraction_zero;
   logic [15:0] p1_base;
   logic [16:0] p1_difference;
   logic [11:0] p1_fraction_digits;
@@ -394,6 +407,7 @@
 
   always_ff @(posedge interpolation_clk) begin
     p1_sign <= t2_blend.sign;
+    p1_fraction_zero <= t2_blend.fraction_zero;
     p1_base <= base_sample;
     p1_difference <= difference;
     p1_fraction_digits <= fraction_digits;
@@ -453,6 +467,7 @@
 
   control_t                      p2_control;
   logic                          p2_sign;
+  logic                          p2_fraction_zero;
   logic [15:0]                   p2_base;
   logic [1:0][PRODUCT_WIDTH-1:0] p2_carry_save;
 
@@ -466,6 +481,7 @@
 
   always_ff @(posedge interpolation_clk) begin
     p2_sign <= p1_sign;
+    p2_fraction_zero <= p1_fraction_zero;
     p2_base <= p1_base;
     p2_carry_save <= product_level_3;
   end
@@ -479,6 +495,7 @@
 
   control_t    p3_control;
   logic        p3_sign;
+  logic        p3_fraction_zero;
   logic [15:0] p3_base;
   logic [15:0] p3_step;
   logic        p3_round_up;
@@ -494,6 +511,7 @@
   // only the low 16 bits of the shifted product matter, since the result fits in 16 bits
   always_ff @(posedge interpolation_clk) begin
     p3_sign <= p2_sign;
+    p3_fraction_zero <= p2_fraction_zero;
     p3_base <= p2_base;
     p3_step <= product[23:8];
     p3_round_up <= round_up;
@@ -504,7 +522,9 @@
   logic        keep_term;
   logic [15:0] next_term;
 
-  assign interpolated = p3_base + p3_step + 16'(p3_round_up);
+  // A zero fraction gives a zero step whatever the unread macro's old output holds. The sum takes the
+  // base sample alone all the same, so that such a result never depends on that output.
+  assign interpolated = p3_fraction_zero ? p3_base : p3_base + p3_step + 16'(p3_round_up);
   assign keep_term = p3_control.valid;
   assign next_term = interpolated ^ {16{p3_sign}};
 
@@ -567,7 +587,6 @@
   logic geometry_enable;
   logic address_enable;
   logic write_enable;
-  logic macro_enable;
   logic sample_enable;
   logic interpolation_enable;
   logic accumulate_enable;
@@ -584,9 +603,8 @@
                               | p3_control.valid | p4_valid | ~rst_n;
   assign accumulate_enable = p4_valid | result_valid | ~rst_n;
 
-  // The macros have no reset and keep the tables through one, so their gate opens only for an
-  // access and is not held open by the reset.
-  assign macro_enable = even_enable | odd_enable;
+  // The macros have no reset and keep the tables through one, so each macro's gate opens only for
+  // its own access and is not held open by the reset.
 
   hb_clock_gate u_entry_gate (
     .clk         (clk),
@@ -616,11 +634,18 @@
     .gclk        (write_clk)
   );
 
-  hb_clock_gate u_macro_gate (
+  hb_clock_gate u_even_macro_gate (
     .clk         (clk),
-    .enable      (macro_enable),
+    .enable      (even_enable),
     .test_enable (scan_en),
-    .gclk        (macro_clk)
+    .gclk        (even_macro_clk)
+  );
+
+  hb_clock_gate u_odd_macro_gate (
+    .clk         (clk),
+    .enable      (odd_enable),
+    .test_enable (scan_en),
+    .gclk        (odd_macro_clk)
   );
 
   hb_clock_gate u_sample_gate (
@@ -644,4 +669,14 @@
     .gclk        (accumulate_clk)
   );
 
+  // Read skip
+  // In the read cycle of a record with a zero fraction, the clock of the macro that holds the
+  // neighbouring bin must not rise. The checks test the fraction itself, not fraction_zero, so
+  // that they also fail when the flag is lost.
+  even_macro_shut : assert property (@(posedge even_macro_clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
+    !(g5_control.valid && g5_blend.fraction == 8'd0 && g5_blend.odd_bin));
+
+  odd_macro_shut : assert property (@(posedge odd_macro_clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
+    !(g5_control.valid && g5_blend.fraction == 8'd0 && !g5_blend.odd_bin));
+
 endmodule
diff -ruN a/tb/halfbeak_tb.sv b/tb/halfbeak_tb.sv
--- a/tb/halfbeak_tb.sv
+++ b/tb/halfbeak_tb.sv
@@ -688,6 +688,94 @@
     end
   endtask
 
+  // Read skip cases
+  localparam int MAX_TABLE_STEPS = 256;
+
+  logic [63:0] table_steps [2 * MAX_TABLE_STEPS + 1];
+  int          table_step_count = 0;
+
+  task automatic load_case(string name);
+    string prefix;
+    prefix = {"tests/cases/frac_zero/", name};
+    for (int i = 0; i < 4 * MAX_TILES + 4; i++) tile_words[i] = '0;
+    $readmemh({prefix, "_tiles.hex"}, tile_words);
+    $readmemh({prefix, "_records.hex"}, records);
+    $readmemh({prefix, "_beats.hex"}, beats);
+    tile_count = int'(tile_words[0]);
+    first_bins_only = tile_words[2][0];
+    table_step_count = 0;
+    if (tile_count <= 0 || tile_count > MAX_TILES) fail($sformatf("no tiles read for case %s", name));
+    if (int'(tile_words[1]) > MAX_RECORDS) fail("too many records for the bench's arrays");
+  endtask
+
+  task automatic load_table_steps(string name);
+    for (int i = 0; i < 2 * MAX_TABLE_STEPS + 1; i++) table_steps[i] = '0;
+    $readmemh({"tests/cases/frac_zero/", name, "_table_steps.hex"}, table_steps);
+    table_step_count = int'(table_steps[0]);
+    if (table_step_count <= 0 || table_step_count > MAX_TABLE_STEPS)
+      fail($sformatf("no table steps read for case %s", name));
+  endtask
+
+  function automatic int step_tile(int step);
+    return int'(table_steps[2 * step + 1][47:16]);
+  endfunction
+
+  // Table write, or read-back from every lane
+  task automatic table_step(int step, inout int next_word);
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [63:0] data;
+    int word;
+    word = int'(table_steps[2 * step + 1][8:0]);
+    data = table_steps[2 * step + 2];
+    if (table_steps[2 * step + 1][63:48] == 16'd0) begin
+      if (word != next_word) write_register(TABLE_ADDR, word);
+      write_register(TABLE_WDATA_LO, data[31:0]);
+      write_register(TABLE_WDATA_HI, data[63:32]);
+      table_words[word] = data;
+      next_word = (word + 1) % TABLE_WORDS;
+    end else begin
+      for (int lane = 0; lane < lanes; lane++) begin
+        write_register(TABLE_ADDR, {20'd0, lane[1:0], 1'b0, word[8:0]});
+        read_register(TABLE_RDATA_LO, low);
+        read_register(TABLE_RDATA_HI, high);
+        if ({high, low} !== data)
+          fail($sformatf("lane %0d table word %0d reads %08h%08h after the frac 0 tiles, expected %016h",
+                         lane, word, high, low, data));
+      end
+      next_word = -1;
+    end
+  endtask
+
+  // Case tiles, with the engine stopped for the table steps between them
+  task automatic play_case();
+    int first;
+    int next_word;
+    bit stopped;
+    first = 0;
+    next_word = -1;
+    stopped = 1'b0;
+    for (int step = 0; step < table_step_count; step++) begin
+      if (step_tile(step) < first || step_tile(step) > tile_count) begin
+        fail($sformatf("table step %0d names tile %0d out of order", step, step_tile(step)));
+        return;
+      end
+      if (step_tile(step) > first) begin
+        play(first, step_tile(step) - 1);
+        first = step_tile(step);
+        stopped = 1'b0;
+      end
+      if (!stopped) begin
+        stop_engine();
+        stopped = 1'b1;
+        next_word = -1;
+      end
+      table_step(step, next_word);
+    end
+    if (first < tile_count) play(first, tile_count - 1);
+    stop_engine();
+  endtask
+
   // Reset helpers
   task automatic pulse_core_reset(real width);
     rst_n = 1'b0;
@@ -808,6 +896,7 @@
   endtask
 
   task automatic run_stalls();
+    load_case("stalls");
     load_tables();
     program_settings(0);
     set_run(1'b1);
@@ -895,6 +984,11 @@
     stop_engine();
     expect_register(GAIN, {16'd0, current_gain});
     expect_register(OFFSET, {19'd0, current_offset});
+
+    // Frac 0 in every bin, the review case, and table rewrites
+    load_case("render");
+    load_table_steps("render");
+    play_case();
   endtask
 
   // Registers, table load and read-back, and every PSLVERR case
@@ -1144,6 +1238,8 @@
     logic [31:0] status;
     real edge_offsets [6] = '{-0.002, -0.001, 0.0, 0.001, 0.002, 0.02};
 
+    // Every tile starts with a frac 0 record, so one follows each reset
+    load_case("reset_core");
     load_tables();
     program_settings(0);
     set_run(1'b1);
@@ -1201,6 +1297,7 @@
     stop_engine();
 
     // Close to a clock edge with the engine idle; the tables must keep their contents
+    load_case("reset_idle");
     foreach (edge_offsets[i]) begin
       @(posedge clk);
       #(clk_period - 0.01);
@@ -1208,6 +1305,11 @@
       pulse_core_reset(clk_period);
       wait_cycles(10);
       expect_register(CTRL, 32'd0);
+
+      // Then a tile that starts with frac 0
+      program_settings(i);
+      play(i, i);
+      stop_engine();
     end
     for (int lane = 0; lane < lanes; lane++) check_tables(lane, lane % 2, TABLE_WORDS / 2, 2);
   endtask

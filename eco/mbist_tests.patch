diff -ruN a/tb/halfbeak_tb.sv b/tb/halfbeak_tb.sv
--- a/tb/halfbeak_tb.sv
+++ b/tb/halfbeak_tb.sv
@@ -16,6 +16,8 @@
   localparam logic [11:0] TABLE_WDATA_HI = 12'h028;
   localparam logic [11:0] TABLE_RDATA_LO = 12'h02C;
   localparam logic [11:0] TABLE_RDATA_HI = 12'h030;
+  localparam logic [11:0] MBIST_CTRL     = 12'h04C;
+  localparam logic [11:0] MBIST_STATUS   = 12'h050;
 
   localparam int MAX_TILES = 256;
   localparam int MAX_RECORDS = 4096;
@@ -168,6 +170,8 @@
     // The count test replays the tiles of the order run
     if (test_name == "tile_count") prefix = "tests/cases/bench/order";
     if (test_name == "mask") prefix = "tests/cases/mask/mask";
+    if (test_name == "mbist") prefix = "tests/cases/bench/order";
+    if (test_name == "reset_phase") prefix = "tests/cases/mbist/reset_phase";
     for (int i = 0; i < 4 * MAX_TILES + 4; i++) tile_words[i] = '0;
     $readmemh({prefix, "_tiles.hex"}, tile_words);
     $readmemh({prefix, "_records.hex"}, records);
@@ -1498,6 +1502,14 @@
           reset_against_access(kind == 0, -6.0 + step * steps[w], widths[w], word);
     $display("%0d accesses met a rst_n pulse", phase_count);
 
+    // The tiles read table words 0 and 256 alone, and each starts with a frac 0 record
+    write_register(TABLE_ADDR, 32'd0);
+    write_register(TABLE_WDATA_LO, table_words[0][31:0]);
+    write_register(TABLE_WDATA_HI, table_words[0][63:32]);
+    write_register(TABLE_ADDR, 32'd256);
+    write_register(TABLE_WDATA_LO, table_words[256][31:0]);
+    write_register(TABLE_WDATA_HI, table_words[256][63:32]);
+
     // Engine still takes and sends tiles
     program_settings(0);
     play(0, tile_count - 1);
@@ -1805,6 +1817,257 @@
     expect_register(TILE_COUNT, tiles_sent);
   endtask
 
+  // Memory BIST
+  // Each faulted test starts at the time that the fault list arms its faults. The times and the
+  // expected status come from tests/cases/mbist/tests.hex.
+  localparam int MBIST_MAX_TESTS = 16;
+  localparam int MBIST_TEST_WORDS = 5;
+  localparam logic [31:0] MBIST_BUSY = 32'h0000_0001;
+  localparam logic [31:0] MBIST_PASSED = 32'h0000_0002;
+
+  // Cycles of a test from the START write's execution to DONE, and from the execution to the
+  // clock edge of the first operation at the macro pins. The execution lies between the write's
+  // access phase and the rise of apb_pready.
+  localparam int MBIST_CYCLES = 11267;
+  localparam int MBIST_FIRST_OP = 5;
+  localparam int MBIST_TABLE_CYCLES = 5120;
+
+  logic [31:0] mbist_tests [1 + MBIST_TEST_WORDS * MBIST_MAX_TESTS];
+  int          mbist_test_count;
+  real         mbist_access_time;
+  real         mbist_ready_time;
+  int          mbist_access_cycle;
+
+  function automatic string mbist_decode(logic [31:0] status);
+    string text;
+    text = $sformatf("BUSY %0b DONE %0b FAIL %0b MACRO_FAIL %03h", status[0], status[1], status[2], status[13:4]);
+    if (status[2]) text = {text, $sformatf(" FAIL_MACRO %0d FAIL_WORD %0d", status[19:16], status[31:24])};
+    return text;
+  endfunction
+
+  task automatic start_mbist();
+    logic [31:0] rdata;
+    bit error;
+    bit cut;
+    mbist_access_time = 0.0;
+    mbist_ready_time = 0.0;
+    fork
+      begin
+        @(apb_setup);
+        @(posedge pclk);
+        mbist_access_time = $realtime;
+        mbist_access_cycle = cycle;
+        @(posedge apb_pready);
+        mbist_ready_time = $realtime;
+      end
+    join_none
+    apb_access(1'b1, MBIST_CTRL, 32'd1, rdata, error, cut);
+    if (cut || error) fail("START write of MBIST_CTRL failed");
+  endtask
+
+  // Polls MBIST_STATUS until BUSY falls. The cycles are counted between the access phases of the
+  // START write and of the read that shows DONE, so they are exact to one read.
+  task automatic wait_mbist(int quiet_cycles, output logic [31:0] status, output int cycles);
+    int poll_cycle;
+    while (cycle - mbist_access_cycle < quiet_cycles) @(posedge clk);
+    for (int poll = 0; poll < 400; poll++) begin
+      fork
+        begin
+          @(apb_setup);
+          @(posedge pclk);
+          poll_cycle = cycle;
+        end
+      join_none
+      read_register(MBIST_STATUS, status);
+      if (status[0] === 1'b0) begin
+        cycles = poll_cycle - mbist_access_cycle;
+        if (cycles < MBIST_CYCLES - 4 || cycles > MBIST_CYCLES + 60)
+          fail($sformatf("DONE was read %0d cycles after the START write, expected %0d", cycles, MBIST_CYCLES));
+        return;
+      end
+    end
+    fail("MBIST_STATUS.BUSY never fell");
+  endtask
+
+  // The fault-free test is the power window. Its heaviest phase, the tables' March, is placed from
+  // the START write with the operation latency, so that it lies inside that phase wherever the
+  // write executed.
+  task automatic mbist_power_test();
+    logic [31:0] status;
+    int cycles;
+    real peak_start;
+    real peak_end;
+    start_mbist();
+    expect_register(MBIST_STATUS, MBIST_BUSY);
+    wait_mbist(MBIST_CYCLES - 40, status, cycles);
+    if (status !== MBIST_PASSED) fail($sformatf("fault-free test ends with %s", mbist_decode(status)));
+    peak_start = mbist_ready_time + clk_period * (MBIST_FIRST_OP + 1);
+    peak_end = mbist_access_time + clk_period * (MBIST_FIRST_OP + MBIST_TABLE_CYCLES - 1);
+    if (peak_end - peak_start < clk_period * (MBIST_TABLE_CYCLES - 100)) fail("the table phase was not placed");
+    $display("FIGURE mbist_start_ns %0d", int'($floor(mbist_access_time)));
+    $display("FIGURE mbist_end_ns %0d", int'($ceil($realtime)));
+    $display("FIGURE mbist_cycles %0d", cycles);
+    $display("FIGURE mbist_peak_start_ns %0d", int'($ceil(peak_start)));
+    $display("FIGURE mbist_peak_end_ns %0d", int'($floor(peak_end)));
+  endtask
+
+  // Accesses during a test
+  task automatic mbist_refusals();
+    logic [31:0] status;
+    expect_register(STATUS, 32'd0);
+    expect_error(1'b1, MBIST_CTRL, 32'd1);
+    expect_error(1'b0, MBIST_CTRL, '0);
+    expect_error(1'b1, CTRL, 32'd1);
+    expect_register(CTRL, 32'd0);
+    idle_only_errors();
+    expect_register(CONFIG, lanes);
+    expect_register(OVERLONG_COUNT, 32'd0);
+    read_register(MBIST_STATUS, status);
+    if (status[1:0] !== 2'b01) fail($sformatf("MBIST_STATUS reads %s while the test runs", mbist_decode(status)));
+  endtask
+
+  task automatic mbist_refusals_left_nothing();
+    expect_register(GAIN, {16'd0, current_gain});
+    expect_register(OFFSET, {19'd0, current_offset});
+    expect_register(TABLE_ADDR, 32'd0);
+    expect_register(TABLE_WDATA_LO, 32'd0);
+    expect_register(CTRL, 32'd0);
+    expect_register(STATUS, 32'd1);
+  endtask
+
+  task automatic mbist_faulted_test(int number);
+    logic [31:0] status;
+    logic [31:0] expected;
+    logic [9:0]  macros;
+    real start;
+    real finish;
+    int reset_cycle;
+    int cycles;
+    start = real'(mbist_tests[1 + MBIST_TEST_WORDS * number]);
+    finish = real'(mbist_tests[2 + MBIST_TEST_WORDS * number]);
+    expected = mbist_tests[3 + MBIST_TEST_WORDS * number];
+    macros = mbist_tests[4 + MBIST_TEST_WORDS * number][9:0];
+    reset_cycle = int'(mbist_tests[5 + MBIST_TEST_WORDS * number]);
+    if ($realtime > start) fail($sformatf("test %0d starts late, at %0.3f ns", number, $realtime));
+    else #(start - $realtime);
+    start_mbist();
+    expect_register(MBIST_STATUS, MBIST_BUSY);
+    if (number == 0) mbist_refusals();
+
+    // Core reset with fail bits set
+    if (reset_cycle != 0) begin
+      while (cycle - mbist_access_cycle < reset_cycle - 150) @(posedge clk);
+      read_register(MBIST_STATUS, status);
+      if (status !== expected)
+        fail($sformatf("test %0d with faults in macros %03h reads %s before its reset, expected %s", number,
+                       macros, mbist_decode(status), mbist_decode(expected)));
+      while (cycle - mbist_access_cycle < reset_cycle) @(posedge clk);
+      random_clock_phase();
+      pulse_core_reset(2.0 * clk_period);
+      wait_cycles(10);
+      expect_register(MBIST_STATUS, 32'd0);
+      expect_register(STATUS, 32'd1);
+      check_core_reset_values();
+      $display("test %0d: faults in macros %03h, %s, then cleared by rst_n", number, macros, mbist_decode(status));
+
+      // Its faults stay armed to the slot's end
+      #(finish - $realtime);
+      return;
+    end
+
+    wait_mbist(MBIST_CYCLES - 40, status, cycles);
+    if ($realtime >= finish) fail($sformatf("test %0d ended after its faults were disarmed", number));
+    if (status !== expected)
+      fail($sformatf("test %0d with faults in macros %03h ends with %s, expected %s", number, macros,
+                     mbist_decode(status), mbist_decode(expected)));
+    else
+      $display("test %0d: faults in macros %03h, %s", number, macros, mbist_decode(status));
+    if (number == 0) mbist_refusals_left_nothing();
+  endtask
+
+  task automatic run_mbist();
+    logic [31:0] status;
+    logic [31:0] last_status;
+    int cycles;
+    for (int i = 0; i < 1 + MBIST_TEST_WORDS * MBIST_MAX_TESTS; i++) mbist_tests[i] = '0;
+    $readmemh("tests/cases/mbist/tests.hex", mbist_tests);
+    mbist_test_count = int'(mbist_tests[0]);
+    if (mbist_test_count <= 0 || mbist_test_count > MBIST_MAX_TESTS) fail("no memory tests read");
+
+    // Fault-free, then faulted, nothing touching the macros between them
+    mbist_power_test();
+    for (int number = 0; number < mbist_test_count; number++) mbist_faulted_test(number);
+
+    // Start refused while RUN is 1, and a write of 0 that does nothing
+    read_register(MBIST_STATUS, last_status);
+    set_run(1'b1);
+    expect_error(1'b1, MBIST_CTRL, 32'd1);
+    expect_register(MBIST_STATUS, last_status);
+    set_run(1'b0);
+    wait_idle();
+    write_register(MBIST_CTRL, 32'd0);
+    expect_register(MBIST_CTRL, 32'd0);
+    expect_register(MBIST_STATUS, last_status);
+
+    // Scan shift in a test, both resets, then a test that passes with presetn alone in its
+    // tables' phase. Nothing is judged before the resets, so the port checks are held off and
+    // every shift cycle starts a new epoch.
+    start_mbist();
+    wait_cycles(1000);
+    started = 1'b0;
+    sink_stall = 1'b1;
+    repeat (200) begin
+      @(posedge clk);
+      #(clk_drive);
+      scan_en = 1'b1;
+      scan_in = 16'(next_random(script_random));
+      core_epoch++;
+    end
+    @(posedge clk);
+    #(clk_drive);
+    scan_en = 1'b0;
+    scan_in = '0;
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    wait_cycles(40);
+    #(clk_drive);
+    rst_n = 1'b1;
+    @(posedge pclk);
+    #(pclk_drive);
+    presetn = 1'b1;
+    repeat (4) @(posedge pclk);
+    started = 1'b1;
+    sink_stall = 1'b0;
+    check_core_reset_values();
+    start_mbist();
+    wait_cycles(2000);
+    pulse_apb_reset(3.0 * pclk_period);
+    repeat (4) @(posedge pclk);
+    expect_register(MBIST_STATUS, MBIST_BUSY);
+    wait_mbist(MBIST_CYCLES - 40, status, cycles);
+    if (status !== MBIST_PASSED) fail($sformatf("test after scan shift and presetn ends with %s", mbist_decode(status)));
+
+    // Rendering after a table reload, with a start refused while a tile waits at the output
+    load_tables();
+    for (int lane = 0; lane < lanes; lane++) check_tables(lane, 17 * lane, 2, 256);
+    program_settings(0);
+    sink_stall = 1'b1;
+    set_run(1'b1);
+    source_next = 0;
+    source_limit = 1;
+    while (pix_tvalid !== 1'b1) @(posedge clk);
+    set_run(1'b0);
+    expect_register(STATUS, 32'd0);
+    expect_error(1'b1, MBIST_CTRL, 32'd1);
+    expect_register(MBIST_STATUS, MBIST_PASSED);
+    sink_stall = 1'b0;
+    wait_stream_done(4000);
+    wait_idle();
+    play(1, tile_count - 1);
+    stop_engine();
+    expect_register(TILE_COUNT, tiles_sent);
+  endtask
+
   // Main sequence
   int timeout_us;
 
@@ -1848,9 +2111,18 @@
       "order":       run_order();
       "tile_count":  run_tile_count();
       "mask":        run_mask();
+      "mbist":       run_mbist();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // Both stall seeds can share a run
+    if (test_name == "stalls" && $value$plusargs("then_seed=%d", seed)) begin
+      tiles_received = 0;
+      script_random = 32'hB7E1_5162 ^ (seed * 32'd2654435761);
+      $display("test %s, seed %0d", test_name, seed);
+      run_stalls();
+    end
+
     // Everything sent was rendered and nothing is left
     wait_cycles(20);
     if (expected_tiles.size() != 0 || sink_beat != 0)
@@ -1870,6 +2142,7 @@
       "reset_core":  timeout_us = 500;
       "reset_phase": timeout_us = 400;
       "tile_count":  timeout_us = 200;
+      "mbist":       timeout_us = 400;
       default:       timeout_us = 300;
     endcase
     void'($value$plusargs("timeout_us=%d", timeout_us));
diff -ruN a/tb/models/fakeram_256x64.sv b/tb/models/fakeram_256x64.sv
--- a/tb/models/fakeram_256x64.sv
+++ b/tb/models/fakeram_256x64.sv
@@ -10,6 +10,159 @@
 
   logic [63:0] mem [256];
 
+  // Planted faults
+  // +mbist_faults=FILE names a list of faults, one a line: the macro's instance path or its end,
+  // the kind, word, bit, edge (1 rising, 0 falling), other word, other bit and value, and the
+  // times in ns that arm and disarm it. A macro keeps the lines that its own path contains. The
+  // memory test run (+test=mbist) reads tests/cases/mbist/faults.txt when it names no list, so
+  // that it keeps the plain run name test=mbist.
+  //   stuck       the bit reads and keeps value
+  //   transition  a write that takes the bit along edge leaves it as it was
+  //   coupling    a write that takes the bit along edge sets the other word's other bit to value,
+  //               or inverts it for value 2
+  //   alias       an access to word reaches other word instead
+  localparam int MAX_FAULTS = 8;
+  localparam int STUCK = 0;
+  localparam int TRANSITION = 1;
+  localparam int COUPLING = 2;
+  localparam int ALIAS = 3;
+
+  int      fault_count = 0;
+  int      fault_kind [MAX_FAULTS];
+  int      fault_word [MAX_FAULTS];
+  int      fault_bit [MAX_FAULTS];
+  int      fault_edge [MAX_FAULTS];
+  int      fault_other_word [MAX_FAULTS];
+  int      fault_other_bit [MAX_FAULTS];
+  int      fault_value [MAX_FAULTS];
+  realtime fault_arm [MAX_FAULTS];
+  realtime fault_disarm [MAX_FAULTS];
+
+  function automatic bit path_contains(string path, string part);
+    bit found;
+    found = 1'b0;
+    for (int i = 0; i + part.len() <= path.len(); i++)
+      if (path.substr(i, i + part.len() - 1) == part) found = 1'b1;
+    return found;
+  endfunction
+
+  initial begin
+    string test;
+    string file;
+    string line;
+    string path;
+    string kind;
+    string own;
+    int handle;
+    int fields;
+    int numbers [8];
+    fault_count = 0;
+    own = $sformatf("%m");
+    file = "";
+    if ($value$plusargs("test=%s", test) && test == "mbist") file = "tests/cases/mbist/faults.txt";
+    void'($value$plusargs("mbist_faults=%s", file));
+    if (file != "") begin
+      handle = $fopen(file, "r");
+      if (handle == 0) $error("%s: cannot read the fault list %s", own, file);
+      while (handle != 0 && !$feof(handle)) begin
+        line = "";
+        if ($fgets(line, handle) == 0) break;
+        if (line.len() < 2 || line.substr(0, 1) == "//") continue;
+        fields = $sscanf(line, "%s %s %d %d %d %d %d %d %d %d", path, kind, numbers[0], numbers[1], numbers[2],
+                         numbers[3], numbers[4], numbers[5], numbers[6], numbers[7]);
+        if (fields <= 0) continue;
+        if (fields != 10) begin
+          $error("%s: fault line with %0d fields: %s", own, fields, line);
+          continue;
+        end
+        if (!path_contains(own, path)) continue;
+        if (fault_count == MAX_FAULTS) begin
+          $error("%s: more than %0d faults", own, MAX_FAULTS);
+          break;
+        end
+        case (kind)
+          "stuck":      fault_kind[fault_count] = STUCK;
+          "transition": fault_kind[fault_count] = TRANSITION;
+          "coupling":   fault_kind[fault_count] = COUPLING;
+          "alias":      fault_kind[fault_count] = ALIAS;
+          default: begin
+            $error("%s: unknown fault kind %s", own, kind);
+            continue;
+          end
+        endcase
+        fault_word[fault_count] = numbers[0];
+        fault_bit[fault_count] = numbers[1];
+        fault_edge[fault_count] = numbers[2];
+        fault_other_word[fault_count] = numbers[3];
+        fault_other_bit[fault_count] = numbers[4];
+        fault_value[fault_count] = numbers[5];
+        fault_arm[fault_count] = numbers[6] * 1ns;
+        fault_disarm[fault_count] = numbers[7] * 1ns;
+        fault_count++;
+        $display("%s: %s fault at word %0d bit %0d, armed from %0d to %0d ns", own, kind, numbers[0], numbers[1],
+                 numbers[6], numbers[7]);
+      end
+      if (handle != 0) $fclose(handle);
+    end
+  end
+
+  // Loops run to MAX_FAULTS and never return early, which keeps the simulator on its fast form.
+  function automatic bit armed(int i);
+    return i < fault_count && $realtime >= fault_arm[i] && $realtime < fault_disarm[i];
+  endfunction
+
+  function automatic logic [7:0] reached(logic [7:0] address);
+    logic [7:0] word;
+    word = address;
+    for (int i = 0; i < MAX_FAULTS; i++)
+      if (armed(i) && fault_kind[i] == ALIAS && fault_word[i] == int'(address)) word = 8'(fault_other_word[i]);
+    return word;
+  endfunction
+
+  function automatic logic [63:0] stored(logic [7:0] word, logic [63:0] old, logic [63:0] data);
+    logic [63:0] result;
+    result = data;
+    for (int i = 0; i < MAX_FAULTS; i++) begin
+      if (armed(i) && fault_word[i] == int'(word)) begin
+        if (fault_kind[i] == TRANSITION && fault_edge[i] == 1 && !old[fault_bit[i]] && data[fault_bit[i]])
+          result[fault_bit[i]] = 1'b0;
+        if (fault_kind[i] == TRANSITION && fault_edge[i] == 0 && old[fault_bit[i]] && !data[fault_bit[i]])
+          result[fault_bit[i]] = 1'b1;
+        if (fault_kind[i] == STUCK) result[fault_bit[i]] = fault_value[i][0];
+      end
+    end
+    return result;
+  endfunction
+
+  function automatic bit couples(int i, logic [7:0] word, logic [63:0] old, logic [63:0] data);
+    bit rose;
+    bit fell;
+    rose = !old[fault_bit[i]] && data[fault_bit[i]];
+    fell = old[fault_bit[i]] && !data[fault_bit[i]];
+    return armed(i) && fault_kind[i] == COUPLING && fault_word[i] == int'(word) && (fault_edge[i] == 1 ? rose : fell);
+  endfunction
+
+  function automatic logic [63:0] victim(int i);
+    logic [63:0] data;
+    data = mem[fault_other_word[i]];
+    data[fault_other_bit[i]] = (fault_value[i] == 2) ? !data[fault_other_bit[i]] : fault_value[i][0];
+    return data;
+  endfunction
+
+  function automatic logic [63:0] read_back(logic [7:0] address);
+    logic [7:0] word;
+    logic [63:0] data;
+    word = reached(address);
+    data = mem[word];
+    for (int i = 0; i < MAX_FAULTS; i++)
+      if (armed(i) && fault_kind[i] == STUCK && fault_word[i] == int'(word)) data[fault_bit[i]] = fault_value[i][0];
+    return data;
+  endfunction
+
+  logic [7:0]  fault_target;
+  logic [63:0] fault_old;
+  logic [63:0] fault_new;
+
   // An unknown address or write enable may have hit any word, so all of them are lost
   always @(posedge clk) begin
     if (ce_in !== 1'b0 && ($isunknown(addr_in) || $isunknown(we_in))) begin
@@ -19,9 +172,21 @@
       rd_out <= 'x;
     end else if (ce_in === 1'b1 && we_in === 1'b1) begin
       mem[addr_in] <= wd_in;
+
+      // The faulty write replaces the one above
+      if (fault_count != 0) begin
+        fault_target = reached(addr_in);
+        fault_old = mem[fault_target];
+        fault_new = stored(fault_target, fault_old, wd_in);
+        mem[addr_in] <= mem[addr_in];
+        mem[fault_target] <= fault_new;
+        for (int i = 0; i < MAX_FAULTS; i++)
+          if (couples(i, fault_target, fault_old, fault_new)) mem[fault_other_word[i]] <= victim(i);
+      end
       rd_out <= 'x;
     end else if (ce_in === 1'b1) begin
       rd_out <= mem[addr_in];
+      if (fault_count != 0) rd_out <= read_back(addr_in);
     end else if (ce_in !== 1'b0) begin
       if (we_in === 1'b1) begin
         mem[addr_in] <= 'x;

// Self-checking testbench of the halfbeak engine against the reference model's beats
`timescale 1ns / 1ps

module halfbeak_tb;

  // Register offsets
  localparam logic [11:0] CTRL           = 12'h000;
  localparam logic [11:0] STATUS         = 12'h004;
  localparam logic [11:0] OVERLONG_COUNT = 12'h008;
  localparam logic [11:0] CONFIG         = 12'h00C;
  localparam logic [11:0] GAIN           = 12'h010;
  localparam logic [11:0] OFFSET         = 12'h014;
  localparam logic [11:0] TABLE_ADDR     = 12'h020;
  localparam logic [11:0] TABLE_WDATA_LO = 12'h024;
  localparam logic [11:0] TABLE_WDATA_HI = 12'h028;
  localparam logic [11:0] TABLE_RDATA_LO = 12'h02C;
  localparam logic [11:0] TABLE_RDATA_HI = 12'h030;

  localparam int MAX_TILES = 256;
  localparam int MAX_RECORDS = 4096;
  localparam int TABLE_WORDS = 512;
  localparam int BEATS = 16;
  localparam int MAX_OVERHEAD = 29;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [63:0] edge_tdata = '0;
  logic        edge_tvalid = 1'b0;
  logic        edge_tlast = 1'b0;
  logic        edge_tuser = 1'b0;
  logic        edge_tready;
  logic [63:0] pix_tdata;
  logic        pix_tvalid;
  logic        pix_tlast;
  logic        pix_tready = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  halfbeak dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .edge_tdata  (edge_tdata),
    .edge_tvalid (edge_tvalid),
    .edge_tlast  (edge_tlast),
    .edge_tuser  (edge_tuser),
    .edge_tready (edge_tready),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tlast   (pix_tlast),
    .pix_tready  (pix_tready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run options
  string       test_name = "workload";
  int unsigned seed = 1;
  int          expected_lanes = 4;
  bit          verbose = 1'b0;
  int          lanes = 4;
  int          pass_cycles = 16;
  real         clk_period = 0.889;
  real         clk_high;
  real         clk_low;
  real         clk_drive;
  real         clk_sample;
  real         pclk_period = 10.0;
  real         pclk_drive = 2.0;
  real         pclk_sample = 8.0;
  bit          options_ready = 1'b0;

  // Errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Random numbers, one generator a process so that runs repeat in every simulator
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(ref int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(ref int unsigned state, input int percent);
    return int'(next_random(state) % 100) < percent;
  endfunction

  int unsigned script_random;

  // Data files
  logic [31:0] tile_words [4 * MAX_TILES + 4];
  logic [63:0] records [MAX_RECORDS];
  logic [63:0] beats [BEATS * MAX_TILES];
  logic [63:0] table_words [TABLE_WORDS];
  int          tile_count;
  bit          first_bins_only;

  function automatic int tile_first(int tile);
    return int'(tile_words[4 * tile + 4]);
  endfunction

  function automatic int tile_records(int tile);
    return int'(tile_words[4 * tile + 5]);
  endfunction

  function automatic bit tile_trailer(int tile);
    return tile_words[4 * tile + 6][0];
  endfunction

  function automatic logic [15:0] tile_gain(int tile);
    return tile_words[4 * tile + 7][15:0];
  endfunction

  function automatic logic [12:0] tile_offset(int tile);
    return tile_words[4 * tile + 7][28:16];
  endfunction

  function automatic int tile_rendered(int tile);
    return (tile_records(tile) > 256) ? 256 : tile_records(tile);
  endfunction

  function automatic int tile_beats(int tile);
    return tile_records(tile) + int'(tile_trailer(tile));
  endfunction

  task automatic load_files();
    string prefix;
    prefix = {"tests/cases/bench/", test_name};
    for (int i = 0; i < 4 * MAX_TILES + 4; i++) tile_words[i] = '0;
    $readmemh({prefix, "_tiles.hex"}, tile_words);
    $readmemh({prefix, "_records.hex"}, records);
    $readmemh({prefix, "_beats.hex"}, beats);
    $readmemh("tests/cases/bench/tables.hex", table_words);
    tile_count = int'(tile_words[0]);
    first_bins_only = tile_words[2][0];
    if (tile_count <= 0 || tile_count > MAX_TILES) fail($sformatf("no tiles read for test %s", test_name));
    if (int'(tile_words[1]) > MAX_RECORDS) fail("too many records for the bench's arrays");
  endtask

  // Clocks
  int cycle = 0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.889;
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    clk_low = clk_period - clk_high;
    clk_drive = clk_period * 0.25;
    clk_sample = clk_period * 0.75;
    #(clk_low);
    forever begin
      clk = 1'b1;
      cycle++;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  // The APB clock starts at a phase of its own and drifts against clk, because 10 ns is no multiple of the core period
  initial begin : apb_clock
    int unsigned phase_random;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    phase_random = 32'h9E37_79B9 ^ seed;
    #(0.001 * random_range(phase_random, 100, 9900));
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  // Reset events
  int  core_epoch = 0;
  int  apb_epoch = 0;
  bit  started = 1'b0;
  bit  run_forbidden = 1'b1;

  int          expected_tiles [$];
  int          sink_beat = 0;
  int          source_tile = -1;
  int          source_beat = 0;
  bit          source_holding = 1'b0;

  always @(negedge rst_n) begin
    core_epoch++;
    expected_tiles.delete();
    sink_beat = 0;
    source_tile = -1;
    source_beat = 0;
    source_holding = 1'b0;
    edge_tvalid = 1'b0;
    run_forbidden = 1'b1;
    if (started) begin
      #0.001;
      if (edge_tready !== 1'b0) fail("edge_tready is not low at once when rst_n is asserted");
      if (pix_tvalid !== 1'b0) fail("pix_tvalid is not low at once when rst_n is asserted");
    end
  end

  always @(negedge presetn) begin
    apb_epoch++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (started) begin
      #0.001;
      if (apb_pready !== 1'b0) fail("apb_pready is not low at once when presetn is asserted");
    end
  end

  // Edge source
  int source_next = 0;
  int source_limit = 0;
  int source_gap_percent = 0;
  bit source_user_noise = 1'b0;
  int source_pause_tile = -1;
  int source_pause_beat = 0;
  bit source_transfer = 1'b0;
  int source_epoch = 0;
  int tiles_received = 0;
  int beats_accepted = 0;
  int tile_start_cycle [MAX_TILES];
  int tile_in_cycle [MAX_TILES];
  real tile_start_time [MAX_TILES];

  initial begin : edge_source
    int unsigned source_random;
    wait (options_ready);
    source_random = 32'h2545_F491 + seed * 32'd7919;
    forever begin
      @(posedge clk);
      if (source_transfer && rst_n && source_epoch == core_epoch && source_tile >= 0) begin
        beats_accepted++;
        source_holding = 1'b0;
        if (source_beat == 0) begin
          tile_start_cycle[source_tile] = cycle;
          tile_start_time[source_tile] = $realtime;
        end
        if (edge_tlast) begin
          tile_in_cycle[source_tile] = cycle;
          expected_tiles.push_back(source_tile);
          tiles_received++;
          source_tile = -1;
          source_beat = 0;
        end else begin
          source_beat++;
        end
      end
      source_transfer = 1'b0;

      #(clk_drive);
      if (!rst_n) begin
        edge_tvalid = 1'b0;
      end else if (!source_holding) begin
        if (source_tile < 0 && source_next < source_limit) begin
          source_tile = source_next;
          source_next++;
          source_beat = 0;
        end
        edge_tvalid = 1'b0;
        edge_tlast = 1'b0;
        edge_tuser = source_user_noise ? chance(source_random, 50) : 1'b0;
        edge_tdata = {next_random(source_random), next_random(source_random)};
        if (source_tile >= 0 && !(source_tile == source_pause_tile && source_beat == source_pause_beat)
            && !chance(source_random, source_gap_percent)) begin
          edge_tvalid = 1'b1;
          source_holding = 1'b1;
          if (source_beat < tile_records(source_tile)) begin
            edge_tdata = records[tile_first(source_tile) + source_beat];
            edge_tlast = (source_beat == tile_records(source_tile) - 1) && !tile_trailer(source_tile);
            if (edge_tlast) edge_tuser = 1'b0;
          end else begin
            edge_tlast = 1'b1;
            edge_tuser = 1'b1;
          end
        end
      end

      #(clk_sample - clk_drive);
      source_transfer = edge_tvalid && edge_tready;
      source_epoch = core_epoch;
      if (started && !rst_n && edge_tready !== 1'b0) fail("edge_tready is high while rst_n is asserted");
      if (started && rst_n && $isunknown(edge_tready)) fail("edge_tready is unknown");
      if (source_transfer && source_beat == 0 && run_forbidden)
        fail($sformatf("tile %0d was taken while RUN is 0", source_tile));
    end
  end

  // Pixel sink
  int  sink_ready_percent = 100;
  bit  sink_stall = 1'b0;
  bit  sink_transfer = 1'b0;
  int  sink_epoch = 0;
  logic [63:0] sink_data;
  logic sink_last;
  int  tiles_sent = 0;
  int  tile_out_cycle [MAX_TILES];
  real last_beat_time = 0.0;
  bit  held_valid = 1'b0;
  logic [63:0] held_data;
  logic held_last;
  int  held_epoch = 0;

  task automatic check_beat(logic [63:0] data, logic last);
    int tile;
    logic [63:0] expected;
    if (expected_tiles.size() == 0) begin
      fail($sformatf("pixel beat %016h with no tile outstanding", data));
      return;
    end
    tile = expected_tiles[0];
    expected = beats[BEATS * tile + sink_beat];
    if (data !== expected || last !== (sink_beat == BEATS - 1))
      fail($sformatf("tile %0d beat %0d: got %016h last %0b, expected %016h last %0b",
                     tile, sink_beat, data, last, expected, sink_beat == BEATS - 1));
    sink_beat++;
    last_beat_time = $realtime;
    if (sink_beat == BEATS) begin
      tile_out_cycle[tile] = cycle;
      void'(expected_tiles.pop_front());
      tiles_sent++;
      sink_beat = 0;
    end
  endtask

  initial begin : pixel_sink
    int unsigned sink_random;
    wait (options_ready);
    sink_random = 32'h6A09_E667 + seed * 32'd104729;
    forever begin
      @(posedge clk);
      if (sink_transfer && rst_n && sink_epoch == core_epoch) check_beat(sink_data, sink_last);
      sink_transfer = 1'b0;

      #(clk_drive);
      pix_tready = !sink_stall && chance(sink_random, sink_ready_percent);

      #(clk_sample - clk_drive);
      if (started && !rst_n && pix_tvalid !== 1'b0) fail("pix_tvalid is high while rst_n is asserted");
      if (started && rst_n && $isunknown(pix_tvalid)) fail("pix_tvalid is unknown");
      if (started && pix_tvalid === 1'b1 && expected_tiles.size() == 0)
        fail("pix_tvalid is high with no tile outstanding");
      if (held_valid && held_epoch == core_epoch && rst_n) begin
        if (pix_tvalid !== 1'b1) fail("pix_tvalid fell before its beat was accepted");
        else if (pix_tdata !== held_data || pix_tlast !== held_last)
          fail("pix_tdata or pix_tlast changed while the beat waited for pix_tready");
      end
      held_valid = pix_tvalid === 1'b1 && !pix_tready;
      held_data = pix_tdata;
      held_last = pix_tlast;
      held_epoch = core_epoch;
      sink_transfer = pix_tvalid === 1'b1 && pix_tready;
      sink_data = pix_tdata;
      sink_last = pix_tlast;
      sink_epoch = core_epoch;
    end
  end

  // APB monitor
  initial begin : apb_monitor
    wait (options_ready);
    forever begin
      @(posedge pclk);
      #(pclk_sample);
      if (started && !presetn && apb_pready !== 1'b0) fail("apb_pready is high while presetn is asserted");
    end
  end

  // APB master
  event apb_setup;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit cut);
    int epoch;
    int waits;
    rdata = '0;
    error = 1'b0;
    cut = 1'b0;
    waits = 0;
    @(posedge pclk);
    #(pclk_drive);
    if (!presetn) begin
      cut = 1'b1;
      return;
    end
    epoch = apb_epoch;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    -> apb_setup;

    @(posedge pclk);
    #(pclk_drive);
    if (epoch != apb_epoch) begin
      cut = 1'b1;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      #(pclk_sample - pclk_drive);
      if (epoch != apb_epoch) begin
        cut = 1'b1;
        return;
      end
      if ($isunknown(apb_pready)) fail("apb_pready is unknown during an access");
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %03h hangs", address));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        cut = 1'b1;
        return;
      end
      @(posedge pclk);
      #(pclk_drive);
    end
    if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
      fail($sformatf("unknown PSLVERR or read data at %03h", address));
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    if (epoch != apb_epoch) begin
      cut = 1'b1;
      return;
    end
    #(pclk_drive);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (error && rdata !== '0) fail($sformatf("PSLVERR at %03h with read data %08h", address, rdata));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit cut;
    apb_access(1'b1, address, data, rdata, error, cut);
    if (cut) fail($sformatf("write of %03h was cut by presetn", address));
    else if (error) fail($sformatf("write of %08h to %03h got PSLVERR", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit cut;
    apb_access(1'b0, address, '0, data, error, cut);
    if (cut) fail($sformatf("read of %03h was cut by presetn", address));
    else if (error) fail($sformatf("read of %03h got PSLVERR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    bit cut;
    apb_access(write, address, wdata, rdata, error, cut);
    if (cut) fail($sformatf("access to %03h was cut by presetn", address));
    else if (!error) fail($sformatf("%s of %03h did not get PSLVERR", write ? "write" : "read", address));
  endtask

  // Engine control
  logic [15:0] current_gain = 16'h0010;
  logic [12:0] current_offset = '0;

  task automatic set_run(bit value);
    if (value) run_forbidden = 1'b0;
    write_register(CTRL, {31'd0, value});
    if (!value) run_forbidden = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit source_mid_tile();
    return source_tile >= 0 && source_beat > 0;
  endfunction

  function automatic bit stream_done();
    return source_next >= source_limit && source_tile < 0 && expected_tiles.size() == 0;
  endfunction

  // Waits for every tile below source_limit to be sent and rendered
  task automatic wait_stream_done(int timeout_cycles);
    int start;
    start = cycle;
    while (!stream_done()) begin
      @(posedge clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("stream did not finish in %0d cycles: tile %0d of %0d sent, %0d outstanding",
                       timeout_cycles, source_next, source_limit, expected_tiles.size()));
        return;
      end
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 2000; poll++) begin
      read_register(STATUS, status);
      if (status[0]) begin
        if (expected_tiles.size() != 0 || source_mid_tile() || sink_beat != 0)
          fail("STATUS.IDLE is 1 while a tile is in the engine");
        if (pix_tvalid !== 1'b0) fail("STATUS.IDLE is 1 while pix_tvalid is high");
        return;
      end
    end
    fail("STATUS.IDLE never rose after RUN was cleared");
  endtask

  task automatic stop_engine();
    set_run(1'b0);
    wait_idle();
  endtask

  task automatic program_settings(int tile);
    write_register(GAIN, {16'd0, tile_gain(tile)});
    write_register(OFFSET, {19'd0, tile_offset(tile)});
    current_gain = tile_gain(tile);
    current_offset = tile_offset(tile);
  endtask

  function automatic int records_between(int first, int last);
    int total;
    total = 0;
    for (int tile = first; tile <= last; tile++) total += tile_rendered(tile) + 1;
    return total;
  endfunction

  // Sends tiles first to last, stopping to change GAIN and OFFSET where the tiles ask for it
  task automatic play(int first, int last);
    int group_end;
    int tile;
    tile = first;
    while (tile <= last) begin
      group_end = tile;
      while (group_end < last && tile_gain(group_end + 1) == tile_gain(tile)
             && tile_offset(group_end + 1) == tile_offset(tile))
        group_end++;
      if (tile_gain(tile) != current_gain || tile_offset(tile) != current_offset) begin
        stop_engine();
        program_settings(tile);
      end
      set_run(1'b1);
      source_next = tile;
      source_limit = group_end + 1;
      wait_stream_done(pass_cycles * 3 * records_between(tile, group_end) + 4000);
      tile = group_end + 1;
    end
  endtask

  // Runs whose records all use bin 0 read only row 0 of each macro (bins 0 and 1)
  function automatic bit word_loaded(int word);
    return !first_bins_only || word % 256 < 64;
  endfunction

  task automatic load_tables();
    int next_word;
    next_word = -1;
    for (int word = 0; word < TABLE_WORDS; word++) begin
      if (!word_loaded(word)) continue;
      if (word != next_word) write_register(TABLE_ADDR, word);
      write_register(TABLE_WDATA_LO, table_words[word][31:0]);
      write_register(TABLE_WDATA_HI, table_words[word][63:32]);
      next_word = (word + 1) % TABLE_WORDS;
    end
  endtask

  // Reads words first, first + step, ... of one lane's tables
  task automatic check_tables(int lane, int first, int count, int step);
    logic [31:0] low;
    logic [31:0] high;
    int word;
    int next_word;
    next_word = -1;
    for (int i = 0; i < count; i++) begin
      word = (first + i * step) % TABLE_WORDS;
      if (!word_loaded(word)) continue;
      if (word != next_word) write_register(TABLE_ADDR, {20'd0, lane[1:0], 1'b0, word[8:0]});
      next_word = (word + 1) % TABLE_WORDS;
      read_register(TABLE_RDATA_LO, low);
      read_register(TABLE_RDATA_HI, high);
      if ({high, low} !== table_words[word])
        fail($sformatf("lane %0d table word %0d reads %08h%08h, expected %016h",
                       lane, word, high, low, table_words[word]));
    end
  endtask

  // Reset helpers
  task automatic pulse_core_reset(real width);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(real width);
    presetn = 1'b0;
    #(width);
    presetn = 1'b1;
  endtask

  // After rst_n the engine holds reset values and RUN is 0; the tables keep their contents
  task automatic check_core_reset_values();
    logic [31:0] status;
    expect_register(CTRL, 32'd0);
    read_register(STATUS, status);
    if (status[1] !== 1'b0) fail("STATUS.OVERLONG survived rst_n");
    expect_register(OVERLONG_COUNT, 32'd0);
    expect_register(CONFIG, lanes);
    expect_register(OFFSET, 32'd0);
    expect_register(TABLE_ADDR, 32'd0);
    expect_register(TABLE_WDATA_LO, 32'd0);
    expect_register(TABLE_RDATA_HI, 32'd0);
    expect_register(TABLE_ADDR, 32'd1);
    write_register(TABLE_ADDR, 32'd0);
    current_gain = 16'h0010;
    current_offset = '0;
  endtask

  // Tile overhead from port events, as the specification's timing section defines it
  task automatic report_overhead(int first, int last);
    int render_start;
    int issue_end;
    int overhead;
    int worst;
    int worst_tile;
    int rendered;
    issue_end = -1000000;
    worst = -1000000;
    worst_tile = first;
    for (int tile = first; tile <= last; tile++) begin
      rendered = tile_rendered(tile);
      render_start = tile_in_cycle[tile] + 1;
      if (issue_end > render_start) render_start = issue_end;
      if (rendered == 0) begin
        issue_end = render_start + pass_cycles;
        if (tile > first && tile_out_cycle[tile - 1] > render_start)
          overhead = tile_out_cycle[tile] - tile_out_cycle[tile - 1];
        else
          overhead = tile_out_cycle[tile] - render_start;
      end else begin
        issue_end = render_start + pass_cycles * rendered;
        overhead = tile_out_cycle[tile] - render_start - pass_cycles * rendered;
      end
      if (verbose)
        $display("tile %0d: E = %0d, first beat in %0d, last beat in %0d, render start %0d, last beat out %0d, overhead %0d",
                 tile, rendered, tile_start_cycle[tile], tile_in_cycle[tile], render_start, tile_out_cycle[tile], overhead);
      if (overhead > MAX_OVERHEAD)
        fail($sformatf("tile %0d (E = %0d) has an overhead of %0d cycles", tile, rendered, overhead));
      if (overhead > worst) begin
        worst = overhead;
        worst_tile = tile;
      end
    end
    $display("worst overhead %0d cycles at tile %0d (E = %0d)", worst, worst_tile, tile_rendered(worst_tile));
    $display("FIGURE tile_overhead_cycles %0d", worst);
  endtask

  // Sustained workload
  task automatic run_workload();
    int first_cycle;
    int records_total;
    real start_time;
    real end_time;
    real idle_start;
    load_tables();
    program_settings(0);
    sink_ready_percent = 100;
    source_gap_percent = 0;
    set_run(1'b1);
    source_next = 0;
    source_limit = tile_count;
    wait_stream_done(pass_cycles * 2 * records_between(0, tile_count - 1) + 4000);
    first_cycle = tile_start_cycle[0];
    start_time = tile_start_time[0];
    end_time = last_beat_time;
    records_total = 0;
    for (int tile = 0; tile < tile_count; tile++) records_total += tile_rendered(tile);
    report_overhead(0, tile_count - 1);
    $display("FIGURE cycles %0d", tile_out_cycle[tile_count - 1] - first_cycle + 1);
    $display("FIGURE tiles %0d", tile_count);
    $display("FIGURE records %0d", records_total);
    $display("FIGURE workload_start_ns %0d", int'(start_time));
    $display("FIGURE workload_end_ns %0d", int'(end_time));

    // Idle period for the idle power figure
    stop_engine();
    idle_start = $realtime;
    wait_cycles(2000);
    $display("FIGURE idle_start_ns %0d", int'(idle_start));
    $display("FIGURE idle_end_ns %0d", int'($realtime));
  endtask

  // Back-pressure
  task automatic long_stall(int length);
    int received_late;
    sink_stall = 1'b1;
    wait_cycles(length - 1500);
    received_late = beats_accepted;
    wait_cycles(1500);
    if (beats_accepted != received_late && source_next < source_limit)
      fail("the engine still took records late in a long pix_tready stall");
    sink_stall = 1'b0;
  endtask

  task automatic run_stalls();
    load_tables();
    program_settings(0);
    set_run(1'b1);
    source_user_noise = 1'b1;
    if (seed % 2 == 1) begin
      source_gap_percent = 20;
      sink_ready_percent = 50;
    end else begin
      source_gap_percent = 50;
      sink_ready_percent = 15;
    end
    source_next = 0;
    source_limit = tile_count;

    while (tiles_received < 8) @(posedge clk);
    long_stall(5000);
    while (tiles_received < 26) @(posedge clk);
    sink_ready_percent = 95;
    while (tiles_received < 36) @(posedge clk);
    long_stall(5000);
    sink_ready_percent = 100 - sink_ready_percent;
    while (tiles_received < 44) @(posedge clk);
    repeat (6) begin
      sink_stall = 1'b1;
      wait_cycles(random_range(script_random, 50, 400));
      sink_stall = 1'b0;
      wait_cycles(random_range(script_random, 1, 60));
    end
    sink_ready_percent = 60;
    wait_stream_done(pass_cycles * 8 * records_between(0, tile_count - 1) + 20000);
    stop_engine();
  endtask

  // Tile sizes and over-long tiles
  task automatic check_overlong(bit flag, int count);
    logic [31:0] status;
    read_register(STATUS, status);
    if (status[1] !== flag) fail($sformatf("STATUS.OVERLONG is %0b, expected %0b", status[1], flag));
    expect_register(OVERLONG_COUNT, count);
  endtask

  task automatic run_sizes();
    int count;
    bit flag;
    load_tables();
    program_settings(0);
    check_overlong(1'b0, 0);
    count = 0;
    flag = 1'b0;
    for (int tile = 0; tile < tile_count; tile++) begin
      play(tile, tile);
      if (tile_records(tile) > 256) begin
        count++;
        flag = 1'b1;
      end
      check_overlong(flag, count);

      // Writes that must not clear
      if (tile == 5) begin
        write_register(STATUS, 32'hFFFF_FFFD);
        write_register(OVERLONG_COUNT, 32'hFFFF_FFFF);
        check_overlong(flag, count);
      end

      // Write one to clear
      if (tile == 6 || tile == 10) begin
        write_register(STATUS, 32'h0000_0002);
        count = 0;
        flag = 1'b0;
        check_overlong(flag, count);
      end
    end
    stop_engine();
    check_overlong(flag, count);
  endtask

  // Arithmetic corners over several gain and offset settings
  task automatic run_render();
    load_tables();
    program_settings(0);
    source_gap_percent = 10;
    sink_ready_percent = 90;
    play(0, tile_count - 1);
    stop_engine();
    expect_register(GAIN, {16'd0, current_gain});
    expect_register(OFFSET, {19'd0, current_offset});
  endtask

  // Registers, table load and read-back, and every PSLVERR case
  task automatic idle_only_errors();
    logic [11:0] idle_only [7] = '{GAIN, OFFSET, TABLE_ADDR, TABLE_WDATA_LO, TABLE_WDATA_HI,
                                   TABLE_RDATA_LO, TABLE_RDATA_HI};
    foreach (idle_only[i]) begin
      expect_error(1'b0, idle_only[i], '0);
      expect_error(1'b1, idle_only[i], 32'hA5A5_5A5A);
    end
  endtask

  task automatic run_registers();
    logic [31:0] status;
    logic [31:0] data;
    logic [11:0] unmapped [12] = '{12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044,
                                   12'h100, 12'h400, 12'h800, 12'hFFC, 12'h7F0};

    // Reset values
    expect_register(CTRL, 32'd0);
    expect_register(STATUS, 32'd1);
    expect_register(OVERLONG_COUNT, 32'd0);
    expect_register(CONFIG, lanes);
    expect_register(GAIN, 32'h0000_0010);
    expect_register(OFFSET, 32'd0);
    expect_register(TABLE_ADDR, 32'd0);
    expect_register(TABLE_WDATA_LO, 32'd0);
    expect_register(TABLE_WDATA_HI, 32'd0);
    expect_register(TABLE_RDATA_HI, 32'd0);
    expect_register(TABLE_ADDR, 32'd1);

    // Offsets outside the register table
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], '0);
      expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end

    // Byte address bits 1:0 are ignored
    expect_register(GAIN | 12'h003, 32'h0000_0010);
    write_register(GAIN | 12'h001, 32'h0000_1234);
    expect_register(GAIN, 32'h0000_1234);

    // Field widths
    write_register(GAIN, 32'hFFFF_FFFF);
    expect_register(GAIN, 32'h0000_FFFF);
    write_register(OFFSET, 32'hFFFF_FFFF);
    expect_register(OFFSET, 32'h0000_1FFF);
    write_register(OFFSET, 32'hFFFF_F000);
    expect_register(OFFSET, 32'h0000_1000);
    write_register(TABLE_ADDR, 32'hFFFF_FFFF);
    expect_register(TABLE_ADDR, 32'h0000_0DFF);
    write_register(TABLE_WDATA_LO, 32'hDEAD_BEEF);
    expect_register(TABLE_WDATA_LO, 32'hDEAD_BEEF);
    write_register(CTRL, 32'hFFFF_FFFE);
    expect_register(CTRL, 32'd0);
    expect_register(STATUS, 32'd1);

    // Read-only registers ignore writes without an error
    write_register(CONFIG, 32'hFFFF_FFFF);
    expect_register(CONFIG, lanes);
    write_register(OVERLONG_COUNT, 32'hFFFF_FFFF);
    expect_register(OVERLONG_COUNT, 32'd0);
    write_register(STATUS, 32'hFFFF_FFFD);
    expect_register(STATUS, 32'd1);

    // Whole table, then every word of every lane; the address wraps from 511 to 0
    load_tables();
    expect_register(TABLE_ADDR, 32'd0);
    for (int lane = 0; lane < lanes; lane++) begin
      check_tables(lane, 0, TABLE_WORDS, 1);
      expect_register(TABLE_ADDR, lane << 10);
    end

    // Write order of the two halves
    write_register(TABLE_ADDR, 32'h0000_0105);
    write_register(TABLE_WDATA_LO, 32'h1111_2222);
    write_register(TABLE_WDATA_HI, 32'h3333_4444);
    write_register(TABLE_WDATA_HI, 32'h5555_6666);
    expect_register(TABLE_ADDR, 32'h0000_0107);
    for (int lane = 0; lane < lanes; lane++) begin
      write_register(TABLE_ADDR, (lane << 10) | 32'h105);
      expect_register(TABLE_RDATA_LO, 32'h1111_2222);
      expect_register(TABLE_RDATA_HI, 32'h3333_4444);
      expect_register(TABLE_RDATA_LO, 32'h1111_2222);
      expect_register(TABLE_RDATA_HI, 32'h5555_6666);
      expect_register(TABLE_RDATA_HI, 32'h5555_6666);
      expect_register(TABLE_ADDR, (lane << 10) | 32'h108);
    end
    write_register(TABLE_ADDR, 32'h0000_0105);
    for (int word = 'h105; word <= 'h106; word++) begin
      write_register(TABLE_WDATA_LO, table_words[word][31:0]);
      write_register(TABLE_WDATA_HI, table_words[word][63:32]);
    end

    // The 9-bit address wraps and keeps LANE
    write_register(TABLE_ADDR, 32'h0000_05FF);
    write_register(TABLE_WDATA_LO, table_words[511][31:0]);
    write_register(TABLE_WDATA_HI, table_words[511][63:32]);
    expect_register(TABLE_ADDR, 32'h0000_0400);
    write_register(TABLE_ADDR, 32'h0000_05FF);
    expect_register(TABLE_RDATA_LO, table_words[511][31:0]);
    expect_register(TABLE_RDATA_HI, table_words[511][63:32]);
    expect_register(TABLE_ADDR, 32'h0000_0400);

    // A lane that is not built
    if (lanes < 4) begin
      write_register(TABLE_ADDR, 32'h0000_0003);
      expect_register(TABLE_RDATA_LO, table_words[3][31:0]);
      write_register(TABLE_ADDR, 32'h0000_0C05);
      expect_error(1'b0, TABLE_RDATA_LO, '0);
      expect_register(TABLE_ADDR, 32'h0000_0C05);
      expect_register(TABLE_RDATA_HI, table_words[3][63:32]);
      expect_register(TABLE_ADDR, 32'h0000_0C06);
    end

    // Settings and table state that the refused accesses below must leave alone
    program_settings(0);
    write_register(TABLE_ADDR, 32'h0000_0123);
    write_register(TABLE_WDATA_LO, 32'h0BAD_F00D);

    // RUN set with nothing in flight
    set_run(1'b1);
    expect_register(STATUS, 32'd0);
    idle_only_errors();
    expect_register(CTRL, 32'd1);
    expect_register(CONFIG, lanes);
    expect_register(OVERLONG_COUNT, 32'd0);

    // Rendering, with RUN cleared behind the tile
    source_next = 0;
    source_limit = 1;
    while (tiles_received < 1) @(posedge clk);
    set_run(1'b0);
    expect_register(STATUS, 32'd0);
    idle_only_errors();
    expect_register(CTRL, 32'd0);
    expect_register(STATUS, 32'd0);
    wait_stream_done(pass_cycles * 2 * 257 + 4000);
    wait_idle();

    // Sending, while the comparator stalls
    sink_stall = 1'b1;
    set_run(1'b1);
    source_limit = 2;
    while (tiles_received < 2) @(posedge clk);
    set_run(1'b0);
    while (pix_tvalid !== 1'b1) @(posedge clk);
    wait_cycles(pass_cycles * tile_rendered(1) + 200);
    expect_register(STATUS, 32'd0);
    idle_only_errors();
    sink_stall = 1'b0;
    wait_stream_done(4000);
    wait_idle();

    // Receiving, with RUN cleared half way through a tile
    source_pause_tile = 2;
    source_pause_beat = 30;
    set_run(1'b1);
    source_limit = 3;
    while (!(source_tile == 2 && source_beat == 30)) @(posedge clk);
    set_run(1'b0);
    expect_register(STATUS, 32'd0);
    idle_only_errors();
    source_pause_tile = -1;
    wait_stream_done(pass_cycles * 2 * 61 + 4000);
    wait_idle();

    // Nothing above changed the settings, the address, the staged half or the tables
    expect_register(GAIN, {16'd0, current_gain});
    expect_register(OFFSET, {19'd0, current_offset});
    expect_register(TABLE_ADDR, 32'h0000_0123);
    expect_register(TABLE_WDATA_LO, 32'h0BAD_F00D);
    expect_register(TABLE_RDATA_LO, table_words['h123][31:0]);
    expect_register(TABLE_RDATA_HI, table_words['h123][63:32]);
    check_tables(lanes - 1, 'h120, 8, 1);

    // Rendering after all of it
    set_run(1'b1);
    source_limit = 4;
    wait_stream_done(pass_cycles * 2 * 13 + 4000);
    stop_engine();
    read_register(STATUS, status);
    read_register(OVERLONG_COUNT, data);
    if (status !== 32'd1 || data !== 32'd0) fail("STATUS or OVERLONG_COUNT changed without an over-long tile");
  endtask

  // rst_n alone in mid-traffic
  int tiles_before_reset;

  task automatic after_core_reset(bit check_values);
    logic [31:0] rdata;
    bit error;
    bit cut;
    logic [15:0] early_gain;

    // An access started in the first APB cycle after release
    early_gain = 16'h0100 + 16'(random_range(script_random, 0, 255));
    apb_access(1'b1, GAIN, {16'd0, early_gain}, rdata, error, cut);
    if (cut) fail("APB access after rst_n was cut");
    if (error) expect_register(GAIN, 32'h0000_0010);
    else expect_register(GAIN, {16'd0, early_gain});

    wait_cycles(50);
    if (tiles_received != tiles_before_reset) fail("a tile was taken after rst_n before RUN was set");
    if (check_values) check_core_reset_values();
    program_settings(0);
    set_run(1'b1);
  endtask

  // Asserts rst_n now for width ns, or, with apb_during, long enough for two APB accesses that must fail
  task automatic core_reset_in_traffic(real width, bit apb_during, bit check_values);
    logic [31:0] rdata;
    bit error;
    bit cut;
    rst_n = 1'b0;
    tiles_before_reset = tiles_received;
    if (apb_during) begin
      apb_access(1'b1, GAIN, 32'h0000_7777, rdata, error, cut);
      if (!error) fail("write of GAIN while rst_n is asserted did not get PSLVERR");
      apb_access(1'b0, CTRL, '0, rdata, error, cut);
      if (!error) fail("read of CTRL while rst_n is asserted did not get PSLVERR");
      wait_cycles(20);
      @(posedge clk);
      #(clk_period * 0.001 * random_range(script_random, 50, 950));
    end else begin
      #(width);
    end

    // The edge source offers its next beat in the first cycle after release
    rst_n = 1'b1;
    after_core_reset(check_values);
  endtask

  task automatic random_clock_phase();
    @(posedge clk);
    #(clk_period * 0.001 * random_range(script_random, 50, 950));
  endtask

  task automatic run_reset_core();
    logic [31:0] status;
    real edge_offsets [6] = '{-0.002, -0.001, 0.0, 0.001, 0.002, 0.02};

    load_tables();
    program_settings(0);
    set_run(1'b1);
    sink_ready_percent = 70;
    source_gap_percent = 5;
    source_next = 0;
    source_limit = tile_count;

    // Over-long tile first, so that the reset has a sticky flag to clear
    while (tiles_sent < 3) @(posedge clk);
    read_register(STATUS, status);
    if (status[1] !== 1'b1) fail("STATUS.OVERLONG is not set after an over-long tile");

    // With pix_tready low long enough to fill the FIFO and drain the lanes
    sink_stall = 1'b1;
    wait_cycles(1500);
    random_clock_phase();
    core_reset_in_traffic(0.0, 1'b1, 1'b1);
    sink_stall = 1'b0;

    // Mid-tile, one cycle
    while (tiles_received < tiles_before_reset + 6) @(posedge clk);
    while (!source_mid_tile()) @(posedge clk);
    random_clock_phase();
    core_reset_in_traffic(clk_period, 1'b0, 1'b0);

    // Rendering with pix_tready high, a glitch shorter than a cycle
    sink_ready_percent = 100;
    while (tiles_received < tiles_before_reset + 6) @(posedge clk);
    while (expected_tiles.size() == 0) @(posedge clk);
    random_clock_phase();
    core_reset_in_traffic(0.2, 1'b0, 1'b1);

    // While an empty tile's beats are still being formed, one cycle. A
    // later empty tile shows any count that the reset left behind.
    sink_ready_percent = 100;
    while (tiles_received < tiles_before_reset + 2) @(posedge clk);
    while (!(expected_tiles.size() != 0 && tile_records(expected_tiles[0]) == 0 && sink_beat >= 2))
      @(posedge clk);
    random_clock_phase();
    core_reset_in_traffic(clk_period, 1'b0, 1'b0);

    // While a beat waits for pix_tready, three cycles
    sink_ready_percent = 30;
    while (tiles_received < tiles_before_reset + 6) @(posedge clk);
    do begin
      @(posedge clk);
      #(clk_sample + 0.01);
    end while (!(pix_tvalid === 1'b1 && pix_tready === 1'b0));
    core_reset_in_traffic(3.0 * clk_period, 1'b0, 1'b0);

    // Finish the stream
    sink_ready_percent = 80;
    wait_stream_done(pass_cycles * 3 * records_between(0, tile_count - 1) + 8000);
    stop_engine();

    // Close to a clock edge with the engine idle; the tables must keep their contents
    foreach (edge_offsets[i]) begin
      @(posedge clk);
      #(clk_period - 0.01);
      #(0.01 + edge_offsets[i]);
      pulse_core_reset(clk_period);
      wait_cycles(10);
      expect_register(CTRL, 32'd0);
    end
    for (int lane = 0; lane < lanes; lane++) check_tables(lane, lane % 2, TABLE_WORDS / 2, 2);
  endtask

  // presetn alone with traffic on both sides
  task automatic apb_reset_during(bit write, logic [11:0] address, logic [31:0] wdata, real offset, real width,
                                  output logic [31:0] rdata, output bit error, output bit cut);
    fork
      apb_access(write, address, wdata, rdata, error, cut);
      begin
        @(apb_setup);
        #(offset);
        pulse_apb_reset(width);
      end
    join
    wait (presetn === 1'b1);
  endtask

  task automatic run_reset_apb();
    logic [31:0] rdata;
    logic [31:0] previous;
    logic [31:0] updated;
    logic [31:0] word_low;
    logic [31:0] word_high;
    bit error;
    bit cut;
    real widths [3];
    real offset;
    int word;

    load_tables();
    program_settings(0);
    set_run(1'b1);
    sink_ready_percent = 75;
    source_gap_percent = 10;
    source_next = 0;
    source_limit = tile_count;

    // Reads and CTRL writes while tiles stream, each cut at another point
    widths[0] = 0.3;
    widths[1] = pclk_period;
    widths[2] = 3.0 * pclk_period;
    for (int i = 0; !stream_done() || i < 24; i++) begin
      offset = pclk_period * (i % 8) + 0.001 * random_range(script_random, 0, 9999);
      case (i % 4)
        0: apb_reset_during(1'b0, CTRL, '0, offset, widths[i % 3], rdata, error, cut);
        1: apb_reset_during(1'b1, CTRL, 32'd1, offset, widths[i % 3], rdata, error, cut);
        2: apb_reset_during(1'b0, CONFIG, '0, offset, widths[i % 3], rdata, error, cut);
        default: apb_reset_during(1'b0, STATUS, '0, offset, widths[i % 3], rdata, error, cut);
      endcase
      if (!cut && error) fail("an access that presetn did not cut got PSLVERR");

      // First access after release
      expect_register(CTRL, 32'd1);
      expect_register(CONFIG, lanes);
      if (i > 400) begin
        fail("stream did not finish during the presetn cuts");
        break;
      end
    end
    stop_engine();
    expect_register(GAIN, {16'd0, current_gain});
    expect_register(OFFSET, {19'd0, current_offset});

    // Writes cut at every point: done or not, never half done
    for (int i = 0; i < 24; i++) begin
      offset = pclk_period * (i % 8) + 0.001 * random_range(script_random, 0, 9999);
      case (i % 3)
        0: begin
          read_register(GAIN, previous);
          apb_reset_during(1'b1, GAIN, previous ^ 32'h0000_0F0F, offset, widths[i % 3], rdata, error, cut);
          read_register(GAIN, updated);
          if (updated !== previous && updated !== (previous ^ 32'h0000_0F0F)) fail("cut GAIN write left another value");
        end
        1: begin
          read_register(TABLE_ADDR, previous);
          apb_reset_during(1'b1, TABLE_ADDR, 32'h0000_0D00 | i, offset, widths[i % 3], rdata, error, cut);
          read_register(TABLE_ADDR, updated);
          if (updated !== previous && updated !== (32'h0000_0D00 | i)) fail("cut TABLE_ADDR write left another value");
        end
        default: begin
          word = 32 + i;
          write_register(TABLE_ADDR, word);
          write_register(TABLE_WDATA_LO, 32'hC0DE_0000 | i);
          apb_reset_during(1'b1, TABLE_WDATA_HI, 32'hFACE_0000 | i, offset, widths[i % 3], rdata, error, cut);
          read_register(TABLE_ADDR, updated);
          write_register(TABLE_ADDR, word);
          read_register(TABLE_RDATA_LO, word_low);
          read_register(TABLE_RDATA_HI, word_high);
          if (updated == word) begin
            if ({word_high, word_low} !== table_words[word]) fail("cut table write changed the word only");
          end else if (updated == word + 1) begin
            if ({word_high, word_low} !== {32'hFACE_0000 | i, 32'hC0DE_0000 | i})
              fail("cut table write moved the address only");
          end else begin
            fail($sformatf("cut table write left TABLE_ADDR at %08h", updated));
          end
          write_register(TABLE_ADDR, word);
          write_register(TABLE_WDATA_LO, table_words[word][31:0]);
          write_register(TABLE_WDATA_HI, table_words[word][63:32]);
        end
      endcase
      if (!cut && error) fail("a write that presetn did not cut got PSLVERR");
    end
    check_tables(0, 32, 24, 1);

    // Rendering still works
    source_next = tile_count - 4;
    source_limit = tile_count;
    play(tile_count - 4, tile_count - 1);
    stop_engine();
  endtask

  // rst_n pulses at every phase of a table write and of a table read
  int phase_count = 0;

  task automatic reset_against_access(bit write, real offset, real width, inout logic [63:0] word);
    logic [31:0] rdata;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] staged;
    logic [31:0] written;
    bit error;
    bit cut;

    staged = 32'h5000_0000 | phase_count;
    written = 32'hA000_0000 | phase_count;
    phase_count++;
    write_register(TABLE_ADDR, 32'd0);
    if (write) write_register(TABLE_WDATA_LO, staged);

    // The pulse starts offset ns after PSEL rises, and may start before it
    @(posedge pclk);
    fork
      apb_access(write, write ? TABLE_WDATA_HI : TABLE_RDATA_LO, written, rdata, error, cut);
      begin
        #(pclk_period + pclk_drive + offset);
        pulse_core_reset(width);
      end
    join
    if (cut) fail("access cut without presetn");
    while (!rst_n) @(posedge clk);
    wait_cycles(8);

    if (write) begin
      write_register(TABLE_ADDR, 32'd0);
      read_register(TABLE_RDATA_LO, low);
      read_register(TABLE_RDATA_HI, high);
      if (error) begin
        if ({high, low} !== word)
          fail($sformatf("table write with PSLVERR changed the word (reset %0.3f ns after PSEL, %0.3f ns wide)",
                         offset, width));
      end else if ({high, low} === {written, staged} || {high, low} === {written, 32'd0}) begin
        word = {high, low};
      end else begin
        fail($sformatf("table write of %08h over %08h reported done left %08h%08h, was %016h (reset %0.3f ns after PSEL, %0.3f ns wide)",
                       written, staged, high, low, word, offset, width));
      end
    end else begin
      if (!error && rdata !== word[31:0])
        fail($sformatf("table read reported done returned %08h, expected %08h (reset %0.3f ns after PSEL)",
                       rdata, word[31:0], offset));
    end
  endtask

  task automatic run_reset_phase();
    logic [63:0] word;
    real widths [4];
    real steps [4];
    widths[0] = 0.3;
    widths[1] = clk_period;
    widths[2] = 3.0;
    widths[3] = 25.0;
    steps[0] = 0.7;
    steps[1] = 0.7;
    steps[2] = 2.3;
    steps[3] = 2.3;

    write_register(TABLE_ADDR, 32'd0);
    write_register(TABLE_WDATA_LO, 32'h0123_4567);
    write_register(TABLE_WDATA_HI, 32'h89AB_CDEF);
    word = 64'h89AB_CDEF_0123_4567;
    for (int kind = 0; kind < 2; kind++)
      for (int w = 0; w < 4; w++)
        for (int step = 0; -6.0 + step * steps[w] < 72.0; step++)
          reset_against_access(kind == 0, -6.0 + step * steps[w], widths[w], word);
    $display("%0d accesses met a rst_n pulse", phase_count);

    // Engine still takes and sends tiles
    program_settings(0);
    play(0, tile_count - 1);
    stop_engine();
  endtask

  // Empty tiles between others, and RUN cleared half way through a tile
  task automatic run_order();
    logic [31:0] status;

    // A, empty B, C without back-pressure
    load_tables();
    program_settings(0);
    sink_ready_percent = 100;
    play(0, 2);

    // The same with back-pressure
    sink_stall = 1'b1;
    source_limit = 6;
    while (tiles_received < 6) @(posedge clk);
    wait_cycles(300);
    sink_stall = 1'b0;
    sink_ready_percent = 30;
    wait_stream_done(4000);

    // E = 2, empty, E = 2, then two empty tiles
    sink_ready_percent = 60;
    play(6, 10);

    // RUN cleared while tile B is half received
    sink_ready_percent = 100;
    source_pause_tile = 12;
    source_pause_beat = tile_records(12) / 2;
    source_limit = 14;
    while (!(source_tile == 12 && source_beat == source_pause_beat)) @(posedge clk);
    wait_cycles(20);
    set_run(1'b0);
    read_register(STATUS, status);
    if (status[0] !== 1'b0) fail("STATUS.IDLE is 1 with a tile half received");
    source_pause_tile = -1;
    wait_idle();
    if (tiles_sent != 13) fail("tiles A and B were not both sent before STATUS.IDLE");
    wait_cycles(300);
    if (source_mid_tile() || tiles_received != 13) fail("tile C was taken while RUN is 0");
    set_run(1'b1);
    wait_stream_done(4000);

    // RUN cleared and set again before the engine is idle
    source_limit = 17;
    while (tiles_received < 15) @(posedge clk);
    set_run(1'b0);
    read_register(STATUS, status);
    if (status[0] !== 1'b0) fail("STATUS.IDLE is 1 while a tile renders");
    set_run(1'b1);
    wait_stream_done(pass_cycles * 2 * 270 + 4000);
    stop_engine();
  endtask

  // Main sequence
  int timeout_us;

  initial begin : main
    logic [31:0] config_word;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lanes=%d", expected_lanes)) expected_lanes = 4;
    verbose = $test$plusargs("verbose");
    script_random = 32'hB7E1_5162 ^ (seed * 32'd2654435761);
    load_files();
    @(posedge clk);
    options_ready = 1'b1;

    // Both resets from time zero, released away from the clock edges
    repeat (20) @(posedge clk);
    #(clk_drive);
    rst_n = 1'b1;
    @(posedge pclk);
    #(pclk_drive);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    started = 1'b1;

    read_register(CONFIG, config_word);
    lanes = int'(config_word[2:0]);
    if (lanes != expected_lanes) fail($sformatf("CONFIG.LANES is %0d, expected %0d", lanes, expected_lanes));
    if (lanes != 3 && lanes != 4) lanes = expected_lanes;
    pass_cycles = (lanes == 3) ? 22 : 16;
    $display("test %s, seed %0d, LANES %0d, clk %0.3f ns, %0d tiles", test_name, seed, lanes, clk_period, tile_count);

    case (test_name)
      "workload":    run_workload();
      "stalls":      run_stalls();
      "sizes":       run_sizes();
      "render":      run_render();
      "registers":   run_registers();
      "reset_core":  run_reset_core();
      "reset_apb":   run_reset_apb();
      "reset_phase": run_reset_phase();
      "order":       run_order();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    // Everything sent was rendered and nothing is left
    wait_cycles(20);
    if (expected_tiles.size() != 0 || sink_beat != 0)
      fail($sformatf("%0d tiles still outstanding at the end", expected_tiles.size()));
    $display("%0d tiles received, %0d sent, %0d cycles", tiles_received, tiles_sent, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin : watchdog
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    case (name)
      "registers":   timeout_us = 800;
      "reset_core":  timeout_us = 500;
      "reset_phase": timeout_us = 400;
      default:       timeout_us = 300;
    endcase
    void'($value$plusargs("timeout_us=%d", timeout_us));
    #(1000.0 * timeout_us);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, timeout_us));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

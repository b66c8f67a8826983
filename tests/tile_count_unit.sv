// Register bus block and output stage of one lane count under the tile count tests
`timescale 1ns / 1ps

module tile_count_unit #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic start,
  input  int   seed,
  output logic done,
  output int   errors
);

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] TILE_COUNT = 12'h018;
  localparam int PASSES = (LANES == 4) ? 16 : 22;
  localparam int BEATS = 16;
  localparam int FIFO_DEPTH = 32;
  localparam int EMPTY_TILES = 4;
  localparam int RESULT_DELAY = 18;
  localparam int NEAR = 8;
  localparam int TIMEOUT_CYCLES = 4000;

  // Register bus block
  logic                rst_n = 1'b0;
  logic                rst_n_port = 1'b0;
  logic                prst_n = 1'b0;
  logic                req = 1'b0;
  logic [11:0]         addr = '0;
  logic                write = 1'b0;
  logic [31:0]         wdata = '0;
  logic                ack;
  logic [31:0]         rdata;
  logic                err;
  logic                run;
  logic [15:0]         gain;
  logic [26:0]         gain_booth;
  logic [12:0]         offset;
  logic                tbl_req;
  logic                tbl_write;
  logic [8:0]          tbl_addr;
  logic [1:0]          tbl_lane;
  logic [63:0]         tbl_wdata;
  logic                engine_idle;
  logic                tile_sent;

  hb_csr #(
    .LANES (LANES)
  ) u_csr (
    .clk            (clk),
    .rst_n          (rst_n),
    .prst_n         (prst_n),
    .scan_en        (1'b0),
    .req            (req),
    .addr           (addr),
    .write          (write),
    .wdata          (wdata),
    .ack            (ack),
    .rdata          (rdata),
    .err            (err),
    .run            (run),
    .gain           (gain),
    .gain_booth     (gain_booth),
    .offset         (offset),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_addr       (tbl_addr),
    .tbl_lane       (tbl_lane),
    .tbl_wdata      (tbl_wdata),
    .tbl_rvalid     ('0),
    .tbl_rdata      ('0),
    .engine_idle    (engine_idle),
    .overlong_pulse (1'b0),
    .tile_sent      (tile_sent)
  );

  // Output stage
  logic                res_valid = 1'b0;
  logic [LANES*24-1:0] res_acc = '0;
  logic                pass_issued = 1'b0;
  logic                empty_pass = 1'b0;
  logic                empty_first = 1'b0;
  logic                empty_done;
  logic [63:0]         pix_tdata;
  logic                pix_tvalid;
  logic                pix_tlast;
  logic                pix_tready = 1'b0;
  logic                credit_return;
  logic                out_idle;

  hb_out_stage #(
    .LANES (LANES)
  ) u_out_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_n_port    (rst_n_port),
    .scan_en       (1'b0),
    .res_valid     (res_valid),
    .res_acc       (res_acc),
    .pass_issued   (pass_issued),
    .empty_pass    (empty_pass),
    .empty_first   (empty_first),
    .empty_done    (empty_done),
    .gain          (gain),
    .gain_booth    (gain_booth),
    .offset        (offset),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tlast     (pix_tlast),
    .pix_tready    (pix_tready),
    .credit_return (credit_return),
    .tile_sent     (tile_sent),
    .idle          (out_idle)
  );

  // Errors
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL lanes=%0d: %s", LANES, message);
    if (errors >= 10) begin
      $display("BENCH FAIL lanes=%0d: stopped after %0d errors", LANES, errors);
      $finish;
    end
  endfunction

  // Random numbers
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(ref int unsigned state, input int percent);
    return int'(next_random(state) % 100) < percent;
  endfunction

  int unsigned script_random;
  int unsigned sink_random;
  int unsigned data_random;

  // Tiles waiting upstream, 1 for an empty tile
  bit tile_queue [$];

  // Source standing in for the record input, sequencer and lanes. Every
  // rendered tile has one record, so a pass issues every cycle; its result
  // leaves the lanes RESULT_DELAY cycles after the pass strobe.
  bit                    active;
  bit                    active_empty;
  int                    position;
  int                    credits;
  int                    empty_room;
  logic [RESULT_DELAY-1:0] in_lanes = '0;
  logic                  source_idle = 1'b1;

  assign engine_idle = source_idle & out_idle;

  // What the bench sees, cycle by cycle
  int cycle = 0;
  int last_beats [$];
  bit idle_history [$];
  int tiles_taken = 0;
  int tiles_sent = 0;
  int beat_count = 0;

  always @(posedge clk) begin
    bit issue;
    bit needs_beat;
    bit needs_room;

    // Idle means RUN low and no tile in the engine, here for the cycle now ending
    idle_history.push_back(!run && tiles_taken == tiles_sent);

    // Pixel port
    if (rst_n && pix_tvalid && pix_tready) begin
      beat_count++;
      if (pix_tlast) begin
        if (beat_count != BEATS) fail($sformatf("tile of %0d beats in cycle %0d", beat_count, cycle));
        beat_count = 0;
        last_beats.push_back(cycle);
        tiles_sent++;
      end
    end

    // Source
    if (!rst_n) begin
      active = 1'b0;
      position = 0;
      credits = FIFO_DEPTH;
      empty_room = EMPTY_TILES;
      in_lanes <= '0;
      res_valid <= 1'b0;
      pass_issued <= 1'b0;
      empty_pass <= 1'b0;
      empty_first <= 1'b0;
      source_idle <= 1'b1;
    end else begin
      if (!active && run && tile_queue.size() != 0) begin
        active = 1'b1;
        active_empty = tile_queue.pop_front();
        position = 0;
        tiles_taken++;
      end
      needs_beat = active_empty || LANES == 4 || position % 4 != 0;
      needs_room = active_empty && position == 0;
      issue = active && (!needs_beat || credits != 0) && (!needs_room || empty_room != 0);
      credits += int'(credit_return) - int'(issue && needs_beat);
      empty_room += int'(empty_done) - int'(issue && needs_room);
      pass_issued <= issue && !active_empty;
      empty_pass <= issue && active_empty;
      empty_first <= issue && needs_room;
      if (issue) begin
        position++;
        if (position == (active_empty ? BEATS : PASSES)) active = 1'b0;
      end
      in_lanes <= {in_lanes[RESULT_DELAY-2:0], pass_issued};
      res_valid <= in_lanes[RESULT_DELAY-1];
      if (in_lanes[RESULT_DELAY-1]) begin
        for (int k = 0; k < LANES; k++) res_acc[24*k +: 24] <= 24'(next_random(data_random));
      end
      source_idle <= !active && (in_lanes[RESULT_DELAY-2:0] == '0) && !pass_issued && !issue
                     && !in_lanes[RESULT_DELAY-1];
    end

    cycle++;
  end

  // Sink
  // The script sets pix_tready itself, except in random mode.
  bit sink_random_mode = 1'b0;
  int sink_ready_percent = 100;

  always @(negedge clk) begin
    if (sink_random_mode) pix_tready = chance(sink_random, sink_ready_percent);
  end

  // Expected count
  // A taken write loads the count in its execute cycle W, so last beats from
  // cycle W-1 on count on top of it.
  logic [31:0] anchor_value = '0;
  int          anchor_cycle = 0;

  function automatic int last_beats_between(int first, int last);
    int count;
    count = 0;
    foreach (last_beats[i]) if (last_beats[i] >= first && last_beats[i] <= last) count++;
    return count;
  endfunction

  function automatic logic [31:0] expected_count(int executed);
    return anchor_value + 32'(last_beats_between(anchor_cycle, executed - 2));
  endfunction

  function automatic bit last_beat_at(int at);
    return last_beats_between(at, at) != 0;
  endfunction

  function automatic string beats_near(int executed);
    string text;
    text = "";
    foreach (last_beats[i])
      if (last_beats[i] >= executed - NEAR && last_beats[i] <= executed + NEAR)
        text = {text, $sformatf(" %0d", last_beats[i] - executed)};
    return (text == "") ? " none" : text;
  endfunction

  // Coverage
  bit read_offset_seen [-NEAR:NEAR];
  bit write_offset_seen [-NEAR:NEAR];
  int reads = 0;
  int writes_taken = 0;
  int writes_refused = 0;
  bit back_to_back_seen [1:2];

  // Register access
  // We drive the APB side of the four-phase handshake on the falling edge.
  // The access executes in the cycle that ends as the acknowledge rises,
  // which is also when the read data and error bit are registered.
  task automatic access(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] response, output bit error, output int executed);
    int waited;
    if (ack !== 1'b0) fail("acknowledge high before a request");
    req = 1'b1;
    addr = address;
    write = is_write;
    wdata = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("no acknowledge for the access to %03h", address));
        break;
      end
    end while (ack !== 1'b1);
    executed = cycle - 1;
    response = rdata;
    error = err;
    req = 1'b0;
    waited = 0;
    while (ack !== 1'b0 && waited <= TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (ack !== 1'b0) fail("acknowledge stays high after the request fell");
  endtask

  task automatic set_run(bit value);
    logic [31:0] response;
    bit error;
    int executed;
    access(1'b1, CTRL, {31'd0, value}, response, error, executed);
    if (error) fail($sformatf("write of CTRL.RUN = %0d got an error", value));
  endtask

  // Count read, with the rule shifted to name the cycle a wrong count came from
  task automatic read_count();
    logic [31:0] response;
    logic [31:0] expected;
    bit error;
    int executed;
    int shift;
    string cause;
    string plural [2] = '{"", "s"};
    string direction [2] = '{"late", "early"};
    access(1'b0, TILE_COUNT, '0, response, error, executed);
    expected = expected_count(executed);
    reads++;
    if (error) fail($sformatf("TILE_COUNT read executed in cycle %0d got an error", executed));
    if (response !== expected) begin
      cause = "matches no shift of the rule";
      for (int distance = 1; distance <= 3; distance++) begin
        for (int sign = 1; sign >= -1; sign -= 2) begin
          shift = sign * distance;
          if (cause == "matches no shift of the rule"
              && response === anchor_value + 32'(last_beats_between(anchor_cycle, executed - 2 + shift)))
            cause = $sformatf("the count moves %0d cycle%s %s", distance, plural[distance != 1],
                              direction[sign > 0]);
        end
      end
      fail($sformatf("TILE_COUNT read executed in cycle %0d returned %0d, expected %0d (last beats at offsets%s): %s",
                     executed, response, expected, beats_near(executed), cause));
    end
    foreach (last_beats[i])
      if (last_beats[i] >= executed - NEAR && last_beats[i] <= executed + NEAR)
        read_offset_seen[last_beats[i] - executed] = 1'b1;
    for (int distance = 1; distance <= 2; distance++)
      if (last_beat_at(executed - distance) && last_beat_at(executed - distance - BEATS))
        back_to_back_seen[distance] = 1'b1;
  endtask

  // Count write. It must be refused while the engine holds a tile or RUN is
  // set, and taken while it is idle; in the first cycle of a change either
  // is right, since STATUS.IDLE may follow the engine a cycle late.
  task automatic write_count(logic [31:0] value);
    logic [31:0] response;
    bit error;
    int executed;
    bit idle_now;
    bit idle_before;
    access(1'b1, TILE_COUNT, value, response, error, executed);
    idle_now = idle_history[executed];
    idle_before = idle_history[executed - 1];
    if (!idle_now && !idle_before && !error)
      fail($sformatf("TILE_COUNT write executed in cycle %0d taken while the engine was busy", executed));
    if (idle_now && idle_before && error)
      fail($sformatf("TILE_COUNT write executed in cycle %0d refused while the engine was idle", executed));
    if (response !== 32'd0)
      fail($sformatf("TILE_COUNT write executed in cycle %0d returned read data %08h", executed, response));
    if (error) begin
      writes_refused++;
    end else begin
      writes_taken++;
      anchor_value = value;
      anchor_cycle = executed - 1;
    end
    foreach (last_beats[i])
      if (last_beats[i] >= executed - NEAR && last_beats[i] <= executed + NEAR)
        write_offset_seen[last_beats[i] - executed] = 1'b1;
  endtask

  // Stream control
  function automatic int tiles_pending();
    return tile_queue.size() + tiles_taken - tiles_sent;
  endfunction

  task automatic keep_queued(int tiles, int empty_percent);
    while (tiles_pending() < tiles) tile_queue.push_back(chance(script_random, empty_percent));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Stops the sink on the next last beat, which then waits at the port
  task automatic hold_last_beat();
    int waited;
    waited = 0;
    while (!(pix_tvalid === 1'b1 && pix_tlast === 1'b1)) begin
      pix_tready = 1'b1;
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail("no last beat came to hold");
        break;
      end
    end
    pix_tready = 1'b0;
  endtask

  task automatic wait_stream_done();
    int waited;
    waited = 0;
    while (tiles_pending() != 0 || engine_idle !== 1'b1 || pix_tvalid !== 1'b0) begin
      @(negedge clk);
      waited++;
      if (waited > 8 * TIMEOUT_CYCLES) begin
        fail($sformatf("%0d tiles still pending", tiles_pending()));
        break;
      end
    end
    wait_cycles(4);
  endtask

  // Tests
  task automatic reset();
    rst_n = 1'b0;
    rst_n_port = 1'b0;
    prst_n = 1'b0;
    pix_tready = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    rst_n_port = 1'b1;
    prst_n = 1'b1;
    wait_cycles(4);
    anchor_value = '0;
    anchor_cycle = 0;
  endtask

  // Each read meets a held last beat that is let go from 20 cycles before
  // to 10 after the request. The next tile waits whole in the FIFO and
  // follows back to back, so its last beat sweeps the execute cycle too.
  task automatic held_reads();
    pix_tready = 1'b1;
    for (int round = 0; round < 2; round++) begin
      for (int lead = -20; lead <= 10; lead++) begin
        keep_queued(3, 50);
        hold_last_beat();
        wait_cycles(48);
        fork
          begin
            wait_cycles((lead < 0) ? -lead : 0);
            read_count();
          end
          begin
            wait_cycles((lead > 0) ? lead : 0);
            pix_tready = 1'b1;
          end
        join
      end
    end
    wait_stream_done();
  endtask

  // Reads and refused writes against a stream with no gaps, one cycle later
  // each time round, so that they cover every phase of a tile
  task automatic streaming_accesses();
    pix_tready = 1'b1;
    for (int gap = 0; gap < 48; gap++) begin
      keep_queued(4, (LANES == 4) ? 30 : 70);
      wait_cycles(gap);
      if (gap % 4 == 3) write_count(next_random(script_random));
      else read_count();
    end
    wait_stream_done();
  endtask

  task automatic random_accesses(int count);
    sink_random_mode = 1'b1;
    for (int i = 0; i < count; i++) begin
      if (i % 20 == 0) sink_ready_percent = 20 + int'(next_random(script_random) % 81);
      if (chance(script_random, 80)) keep_queued(1 + int'(next_random(script_random) % 3), 40);
      wait_cycles(int'(next_random(script_random) % 24));
      if (chance(script_random, 25)) write_count(next_random(script_random));
      else read_count();
    end
    sink_random_mode = 1'b0;
    pix_tready = 1'b1;
    wait_stream_done();
  endtask

  // RUN is cleared while the last tile's last beat is held, and the write
  // meets that beat let go from 7 cycles before to 5 after it executes
  task automatic idle_writes();
    for (int release_delay = 0; release_delay <= 12; release_delay++) begin
      set_run(1'b1);
      tile_queue.push_back(release_delay[0]);
      hold_last_beat();
      set_run(1'b0);
      fork
        begin
          wait_cycles(4);
          write_count(32'h1000_0000 * release_delay + next_random(script_random) % 32'h0100_0000);
        end
        begin
          wait_cycles(release_delay);
          pix_tready = 1'b1;
        end
      join
      wait_stream_done();
      read_count();
    end
  endtask

  // Wraps from 0xFFFFFFFF to 0
  task automatic wrap();
    wait_stream_done();
    write_count(32'hFFFF_FFFE);
    read_count();
    set_run(1'b1);
    pix_tready = 1'b1;
    repeat (3) tile_queue.push_back(1'b0);
    wait_stream_done();
    set_run(1'b0);
    wait_stream_done();
    read_count();
    if (anchor_value != 32'hFFFF_FFFE || expected_count(cycle) != 32'd1)
      fail("the wrap test did not reach a count of 1");
  endtask

  task automatic check_coverage();
    for (int offset = -6; offset <= 2; offset++)
      if (!read_offset_seen[offset]) fail($sformatf("no read met a last beat at offset %0d", offset));
    for (int offset = -3; offset <= 1; offset++)
      if (!write_offset_seen[offset]) fail($sformatf("no write met a last beat at offset %0d", offset));
    for (int distance = 1; distance <= 2; distance++)
      if (!back_to_back_seen[distance])
        fail($sformatf("no read met back-to-back tiles with the later last beat at offset -%0d", distance));
    if (writes_taken < 5 || writes_refused < 5)
      fail($sformatf("writes taken %0d and refused %0d, too few of either", writes_taken, writes_refused));
  endtask

  initial begin
    done = 1'b0;
    errors = 0;
    wait (start === 1'b1);
    script_random = 32'h9E37_79B9 ^ (seed * 32'h0100_0193) ^ LANES;
    sink_random = script_random ^ 32'h5bd1_e995;
    data_random = script_random ^ 32'h2545_f491;

    reset();
    read_count();
    set_run(1'b1);
    held_reads();
    streaming_accesses();
    random_accesses(160);
    set_run(1'b0);
    wait_stream_done();
    idle_writes();
    wrap();
    check_coverage();

    if (tiles_taken != tiles_sent) fail($sformatf("%0d tiles taken, %0d sent", tiles_taken, tiles_sent));
    $display("lanes=%0d: %0d reads, %0d writes taken, %0d refused, %0d tiles, %0d cycles",
             LANES, reads, writes_taken, writes_refused, tiles_sent, cycle);
    done = 1'b1;
  end

endmodule

// Sequencer.
// A tile is rendered pixel-major: each pass reads the tile's records 0 to E-1
// from its edge buffer, one a cycle, and broadcasts them to every lane. The
// read goes through the address register at the macro pins (S0), the macro
// (S1) and the buffer select into the broadcast register (S2). A pass starts
// only when the output FIFO has room reserved for the beats it completes.
// An empty tile never enters the lanes. It takes 16 one-cycle issue slots in
// the order of passes, each reserving one beat, and the output stage fills
// each slot with a beat of the clamped offset.
module hb_sequencer #(
  parameter int LANES = 4,
  parameter int FIFO_DEPTH = 32,
  parameter int EMPTY_TILES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tile_valid,
  input  logic        tile_buffer,
  input  logic [8:0]  tile_count,
  output logic        tile_accept,
  output logic [1:0]  buf_release,

  output logic [1:0]  buf_ce,
  output logic [7:0]  buf_addr,
  input  logic [63:0] buf_rdata0,
  input  logic [63:0] buf_rdata1,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [8:0]  tbl_addr,
  input  logic [1:0]  tbl_lane,
  input  logic [63:0] tbl_wdata,

  input  logic        credit_return,

  output logic        pass_issued,
  output logic        empty_pass,
  output logic        empty_first,
  input  logic        empty_done,

  output logic        bc_valid,
  output logic        bc_first,
  output logic        bc_last,
  output logic [4:0]  bc_pass,
  output logic [63:0] bc_record,
  output logic        bc_tbl_we,
  output logic        bc_tbl_re,
  output logic [8:0]  bc_tbl_addr,
  output logic [1:0]  bc_tbl_lane,

  output logic        idle
);

  localparam int PASSES = (LANES == 4) ? 16 : 22;
  localparam int BEATS = 16;
  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int ROOM_BITS = $clog2(EMPTY_TILES + 1);

  // Tile being rendered
  logic                   active;
  logic                   render_buffer;
  logic                   render_empty;
  logic [7:0]             last_record;
  logic [4:0]             pass;
  logic [7:0]             record;
  logic [CREDIT_BITS-1:0] credits;
  logic [ROOM_BITS-1:0]   empty_room;

  // Issue decision
  // With no tile active, the offered tile issues its first record in the
  // cycle it is accepted. Pass and record are zero whenever no tile is active.
  logic head_buffer;
  logic head_empty;
  logic active_last;
  logic record_last;
  logic pass_start;
  logic needs_beat;
  logic needs_room;
  logic may_need_beat;
  logic may_need_room;
  logic issue;
  logic pass_last;
  logic tile_done;
  logic reserve;

  assign head_buffer = active ? render_buffer : tile_buffer;
  assign head_empty = active ? render_empty : (tile_count == 9'd0);
  assign active_last = render_empty | (record == last_record);
  assign record_last = active ? active_last : (tile_count[8:1] == 8'd0);

  // With three lanes a pass completes a beat only when it holds pixel 4b+3,
  // which is every pass but those with p mod 4 = 0. Every slot of an empty
  // tile is one beat, and its first slot also needs room for the tile in
  // the output stage.
  assign pass_start = (record == 8'd0);
  assign needs_beat = head_empty | (LANES == 4) | (pass[1:0] != 2'd0);
  assign needs_room = head_empty & (pass == 5'd0);

  // The offered tile's count arrives late, so the issue decision leaves it
  // out. With no tile active, the offered tile waits for a credit and for
  // room as if it were empty, while the reservations stay exact.
  assign may_need_beat = ~active | render_empty | (LANES == 4) | (pass[1:0] != 2'd0);
  assign may_need_room = (~active | render_empty) & (pass == 5'd0);
  assign issue = (active | tile_valid)
               & (~pass_start | ~may_need_beat | (credits != '0))
               & (~may_need_room | (empty_room != '0));
  assign pass_last = render_empty ? (pass == 5'(BEATS - 1)) : (pass == 5'(PASSES - 1));
  assign tile_done = active & issue & active_last & pass_last;
  assign reserve = issue & pass_start & needs_beat;

  // The next tile is taken in the cycle the current one issues its last
  // record, so that its first pass follows with no gap.
  assign tile_accept = tile_valid & (~active | tile_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (tile_accept) begin
      active <= 1'b1;
    end else if (tile_done) begin
      active <= 1'b0;
    end
  end

  // The tile registers load whenever no tile holds them, offered or not,
  // which keeps tile_valid out of their enable. Values loaded with no
  // tile offered are never used, because active stays low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      render_buffer <= 1'b0;
      render_empty <= 1'b0;
      last_record <= '0;
    end else if (!active || tile_done) begin
      render_buffer <= tile_buffer;
      render_empty <= (tile_count == 9'd0);
      last_record <= tile_count[7:0] - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass <= '0;
      record <= '0;
    end else if (tile_done) begin
      pass <= '0;
      record <= '0;
    end else if (issue) begin
      if (record_last) begin
        pass <= pass + 5'd1;
        record <= '0;
      end else begin
        record <= record + 8'd1;
      end
    end
  end

  // Output credits, in beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(FIFO_DEPTH);
    end else if (reserve && !credit_return) begin
      credits <= credits - 1'b1;
    end else if (!reserve && credit_return) begin
      credits <= credits + 1'b1;
    end
  end

  // Room for empty tiles in the output stage
  logic take_room;

  assign take_room = issue & needs_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_room <= ROOM_BITS'(EMPTY_TILES);
    end else if (take_room && !empty_done) begin
      empty_room <= empty_room - 1'b1;
    end else if (!take_room && empty_done) begin
      empty_room <= empty_room + 1'b1;
    end
  end

  // S0 read address at the macro pins
  // Pass ends and empty-tile slots go to the output stage from here, in
  // issue order.
  logic       s0_valid;
  logic       s0_first;
  logic       s0_last;
  logic [4:0] s0_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      buf_ce <= 2'b00;
      buf_release <= 2'b00;
      pass_issued <= 1'b0;
      empty_pass <= 1'b0;
      empty_first <= 1'b0;
    end else begin
      s0_valid <= issue & ~head_empty;
      buf_ce <= {2{issue & ~head_empty}} & {head_buffer, ~head_buffer};
      buf_release <= {2{tile_done}} & {render_buffer, ~render_buffer};
      pass_issued <= issue & ~head_empty & record_last;
      empty_pass <= issue & head_empty;
      empty_first <= take_room;
    end
  end

  always_ff @(posedge clk) begin
    s0_first <= pass_start;
    s0_last <= record_last;
    s0_pass <= pass;
    buf_addr <= record;
  end

  // S1 macro read
  logic       s1_valid;
  logic       s1_first;
  logic       s1_last;
  logic [4:0] s1_pass;
  logic [1:0] s1_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_take <= 2'b00;
    end else begin
      s1_valid <= s0_valid;
      s1_take <= buf_ce;
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= s0_first;
    s1_last <= s0_last;
    s1_pass <= s0_pass;
  end

  // S2 broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
      bc_last <= 1'b0;
      bc_pass <= '0;
      bc_tbl_we <= 1'b0;
      bc_tbl_re <= 1'b0;
    end else begin
      bc_valid <= s1_valid;
      bc_first <= s1_valid & s1_first;
      bc_last <= s1_valid & s1_last;
      bc_pass <= s1_pass;
      bc_tbl_we <= tbl_req & tbl_write;
      bc_tbl_re <= tbl_req & ~tbl_write;
    end
  end

  always_ff @(posedge clk) begin
    bc_tbl_addr <= tbl_addr;
    bc_tbl_lane <= tbl_lane;
  end

  // Broadcast record, zero in table reads
  logic        record_load;
  logic        record_clk;
  logic [63:0] record_next;

  assign record_load = s1_valid | tbl_req;
  assign record_next = ({64{s1_take[0]}} & buf_rdata0)
                     | ({64{s1_take[1]}} & buf_rdata1)
                     | ({64{tbl_req & tbl_write}} & tbl_wdata);

  hb_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk) begin
    bc_record <= record_next;
  end

  assign idle = ~active & ~s0_valid & ~s1_valid & ~bc_valid & ~empty_pass;

  // Checks
  credits_bounded : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    credits <= CREDIT_BITS'(FIFO_DEPTH));

  empty_room_bounded : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    empty_room <= ROOM_BITS'(EMPTY_TILES));

  table_only_when_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    tbl_req |-> idle);

endmodule

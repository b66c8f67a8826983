// Output stage.
// Each pass's lane sums are scaled by the gain, rounded, offset and clamped
// to 12-bit gray levels (O1 to O4), then packed four pixels a beat into a
// FIFO (O5) that feeds the register at the pix_ pins (O6). The sequencer
// reserves FIFO room before it starts a pass, so no stage ever stalls, and a
// credit goes back to it for every beat that leaves. Empty tiles bypass the
// lanes: we put 16 sums of zero into O1 in their place, which come out as
// beats of the clamped offset.
module hb_out_stage #(
  parameter int LANES = 4,
  parameter int FIFO_DEPTH = 32,
  parameter int EMPTY_TILES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_n_port,
  input  logic                scan_en,

  input  logic                res_valid,
  input  logic [LANES*24-1:0] res_acc,

  input  logic                pass_issued,
  input  logic                empty_pass,
  input  logic                empty_first,
  output logic                empty_done,

  input  logic [15:0]         gain,
  input  logic [26:0]         gain_booth,
  input  logic [12:0]         offset,

  output logic [63:0]         pix_tdata,
  output logic                pix_tvalid,
  output logic                pix_tlast,
  input  logic                pix_tready,

  output logic                credit_return,
  output logic                idle
);

  localparam int ENTRIES = FIFO_DEPTH - 2;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int PASSES = (LANES == 4) ? 16 : 22;
  localparam int TAG_BITS = $clog2(2 * FIFO_DEPTH);
  localparam int WAITING_BITS = $clog2(EMPTY_TILES + 1);
  localparam int SLOT_BITS = $clog2(FIFO_DEPTH + 1);

  logic o1_valid;
  logic o2_valid;
  logic o3_valid;
  logic o4_valid;
  logic fifo_empty;
  logic out_valid;

  // Empty tiles
  // Passes are counted as the sequencer issues them and as their results
  // arrive. An empty tile is tagged with the count of passes issued ahead of
  // it and goes into O1 once that many results have arrived. Its 16 slots
  // follow those passes in issue order and the next tile's passes follow the
  // slots, so those results cannot arrive before we are done, whatever the
  // lane latency. Passes in flight hold FIFO credits, so fewer than
  // 2 * FIFO_DEPTH are ever in flight and a tag cannot be matched early.
  logic                    pass_arrived;
  logic                    slot_arrived;
  logic                    first_arrived;
  logic [TAG_BITS-1:0]     issued;
  logic                    o1_result;
  logic [TAG_BITS-1:0]     counted;
  logic [TAG_BITS-1:0]     tag [EMPTY_TILES];
  logic [WAITING_BITS-1:0] waiting;
  logic [SLOT_BITS-1:0]    slots;
  logic [3:0]              empty_beat;
  logic [TAG_BITS-1:0]     counted_next;
  logic [TAG_BITS-1:0]     head_if_held;
  logic [TAG_BITS-1:0]     head_if_popped;
  logic                    head_at_count;
  logic                    head_past_count;
  logic                    head_reached;
  logic                    owed;
  logic                    inject;
  logic                    empty_last;
  logic                    tag_clk;

  // The sequencer's strobes cross the die, so they are registered here
  // before any logic. res_valid arrives late too, so results are counted as
  // they leave O1, and the head's tag is matched against the count with and
  // without the result in O1.
  assign head_reached = o1_result ? head_past_count : head_at_count;
  assign owed = (waiting != '0) & head_reached;
  assign inject = owed & (slots != '0);
  assign empty_last = inject & (empty_beat == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_arrived <= 1'b0;
      slot_arrived <= 1'b0;
      first_arrived <= 1'b0;
      issued <= '0;
      o1_result <= 1'b0;
      counted <= '0;
    end else begin
      pass_arrived <= pass_issued;
      slot_arrived <= empty_pass;
      first_arrived <= empty_first;
      if (pass_arrived) begin
        issued <= issued + 1'b1;
      end
      o1_result <= res_valid;
      if (o1_result) begin
        counted <= counted + 1'b1;
      end
    end
  end

  // Tag queue, head first
  // It shifts when the head's last beat goes in. Its clock runs while a tag
  // arrives or more than one is held, which keeps the late shift out of the
  // clock gate's enable.
  hb_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (first_arrived | (waiting > WAITING_BITS'(1)) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (tag_clk)
  );

  for (genvar i = 0; i < EMPTY_TILES; i++) begin : g_tag
    logic [TAG_BITS-1:0] value;
    logic [TAG_BITS-1:0] behind;

    if (i < EMPTY_TILES - 1) begin : g_behind
      assign behind = tag[i + 1];
    end else begin : g_last
      assign behind = value;
    end

    always_ff @(posedge tag_clk) begin
      if (empty_last) begin
        value <= (first_arrived && waiting == WAITING_BITS'(i + 1)) ? issued : behind;
      end else if (first_arrived && waiting == WAITING_BITS'(i)) begin
        value <= issued;
      end
    end

    assign tag[i] = value;
  end

  // Head matches
  // Both are found a cycle ahead for the head as it will be, popped or not,
  // so that only the late pop chooses between them.
  assign counted_next = o1_result ? counted + 1'b1 : counted;
  assign head_if_held = (first_arrived && waiting == '0) ? issued : tag[0];

  if (EMPTY_TILES > 1) begin : g_next_head
    assign head_if_popped = (first_arrived && waiting == WAITING_BITS'(1)) ? issued : tag[1];
  end else begin : g_no_next_head
    assign head_if_popped = issued;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_at_count <= 1'b0;
      head_past_count <= 1'b0;
    end else if (empty_last) begin
      head_at_count <= (head_if_popped == counted_next);
      head_past_count <= (head_if_popped == counted_next + 1'b1);
    end else begin
      head_at_count <= (head_if_held == counted_next);
      head_past_count <= (head_if_held == counted_next + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else if (first_arrived && !empty_last) begin
      waiting <= waiting + 1'b1;
    end else if (!first_arrived && empty_last) begin
      waiting <= waiting - 1'b1;
    end
  end

  // Slots issued and not yet filled. A slot is only filled once its beat
  // is reserved, even while the sequencer waits for credits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots <= '0;
      empty_beat <= '0;
      empty_done <= 1'b0;
    end else begin
      if (slot_arrived && !inject) begin
        slots <= slots + 1'b1;
      end else if (!slot_arrived && inject) begin
        slots <= slots - 1'b1;
      end
      if (inject) begin
        empty_beat <= empty_beat + 4'd1;
      end
      empty_done <= empty_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o1_valid <= 1'b0;
      o2_valid <= 1'b0;
      o3_valid <= 1'b0;
    end else begin
      o1_valid <= res_valid | inject;
      o2_valid <= o1_valid;
      o3_valid <= o2_valid;
    end
  end

  // Gain and offset copies
  // Each multiplier takes the gain's digits from a copy of its own, since
  // every digit drives a whole partial product row. The copies follow the
  // registers only while this stage is idle, which is also the only time
  // the registers can change.
  logic        settings_clk;
  logic [12:0] offset_copy;

  hb_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (idle | ~rst_n),
    .test_enable (scan_en),
    .gclk        (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    offset_copy <= offset;
  end

  // O1 transfer
  logic                   o1_clk;
  logic [LANES-1:0][23:0] o1_acc;

  hb_clock_gate u_o1_gate (
    .clk         (clk),
    .enable      (res_valid | inject | ~rst_n),
    .test_enable (scan_en),
    .gclk        (o1_clk)
  );

  always_ff @(posedge o1_clk) begin
    o1_acc <= inject ? '0 : res_acc;
  end

  // O2 partial products and compression
  logic                   o2_clk;
  logic [LANES-1:0][39:0] product_sum;
  logic [LANES-1:0][39:0] product_carry;
  logic [LANES-1:0][39:0] o2_sum;
  logic [LANES-1:0][39:0] o2_carry;

  for (genvar k = 0; k < LANES; k++) begin : g_multiplier
    logic [26:0] booth;

    always_ff @(posedge settings_clk) begin
      booth <= gain_booth;
    end

    hb_gain_multiplier u_multiplier (
      .acc        (o1_acc[k]),
      .gain_booth (booth),
      .sum        (product_sum[k]),
      .carry      (product_carry[k])
    );
  end

  hb_clock_gate u_o2_gate (
    .clk         (clk),
    .enable      (o1_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (o2_clk)
  );

  always_ff @(posedge o2_clk) begin
    o2_sum <= product_sum;
    o2_carry <= product_carry;
  end

  // O3 carry-propagate add and rounding half, keeping the whole part
  logic                   o3_clk;
  logic [LANES-1:0][21:0] o3_scaled;

  hb_clock_gate u_o3_gate (
    .clk         (clk),
    .enable      (o2_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (o3_clk)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_round
    logic [39:0] product;

    assign product = o2_sum[k] + o2_carry[k] + 40'h2_0000;

    always_ff @(posedge o3_clk) begin
      o3_scaled[k] <= product[39:18];
    end
  end

  // O4 offset add and clamp
  logic [LANES-1:0][11:0] gray;

  for (genvar k = 0; k < LANES; k++) begin : g_clamp
    logic [22:0] biased;
    logic        below;
    logic        above;

    assign biased = {o3_scaled[k][21], o3_scaled[k]} + {{10{offset_copy[12]}}, offset_copy};
    assign below = biased[22];
    assign above = ~biased[22] & (|biased[21:12]);
    assign gray[k] = below ? 12'd0 : (above ? 12'hFFF : biased[11:0]);
  end

  // O4 beat packing
  logic        o4_clk;
  logic [47:0] o4_beat;

  hb_clock_gate u_o4_gate (
    .clk         (clk),
    .enable      (o3_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (o4_clk)
  );

  if (LANES == 4) begin : g_pack_4
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        o4_valid <= 1'b0;
      end else begin
        o4_valid <= o3_valid;
      end
    end

    always_ff @(posedge o4_clk) begin
      o4_beat <= {gray[3], gray[2], gray[1], gray[0]};
    end
  end else begin : g_pack_3
    // Pass p carries pixels 3p to 3p+2. Pixels left over from a pass wait in
    // the partial beat until the pass that holds pixel 4b+3 completes beat b.
    // Lanes 1 and 2 of the last pass would be pixels 64 and 65; they land in
    // the partial beat and are overwritten by the next tile's first pass.
    // An empty tile's sum fills a whole beat with lane 0's gray level, so it
    // takes 16 slots here as with four lanes, and leaves the pass count and
    // the partial beat alone.
    logic [4:0]       pass;
    logic [2:0][11:0] partial;
    logic             o1_empty;
    logic             o2_empty;
    logic             o3_empty;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        o1_empty <= 1'b0;
        o2_empty <= 1'b0;
        o3_empty <= 1'b0;
        pass <= '0;
        o4_valid <= 1'b0;
      end else begin
        o1_empty <= inject;
        o2_empty <= o1_empty;
        o3_empty <= o2_empty;
        if (o3_valid && !o3_empty) begin
          pass <= (pass == 5'(PASSES - 1)) ? 5'd0 : pass + 5'd1;
        end
        o4_valid <= o3_valid & (o3_empty | (pass[1:0] != 2'd0));
      end
    end

    always_ff @(posedge o4_clk) begin
      if (o3_empty) begin
        o4_beat <= {gray[0], gray[0], gray[0], gray[0]};
      end else begin
        unique case (pass[1:0])
          2'd0: begin
            partial <= {gray[2], gray[1], gray[0]};
          end
          2'd1: begin
            o4_beat <= {gray[0], partial[2], partial[1], partial[0]};
            partial[1:0] <= {gray[2], gray[1]};
          end
          2'd2: begin
            o4_beat <= {gray[1], gray[0], partial[1], partial[0]};
            partial[0] <= gray[2];
          end
          2'd3: begin
            o4_beat <= {gray[2], gray[1], gray[0], partial[0]};
          end
        endcase
      end
    end
  end

  // O5 FIFO
  // A beat from O4 is always written at the write pointer. When the FIFO is
  // empty and the beat is popped at once, it is passed on straight from O4
  // and both pointers move on, so the entry is never read. Each pointer has
  // a wrap bit that tells a full FIFO from an empty one.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    write_wrap;
  logic                    read_wrap;
  logic                    fifo_full;
  logic [47:0]             entry [ENTRIES];
  logic [47:0]             stored;
  logic [47:0]             head;
  logic                    head_valid;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [47:0] data;

    hb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((o4_valid & (write_pointer == POINTER_BITS'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= o4_beat;
    end

    assign entry[i] = data;
  end

  always_comb begin
    stored = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      stored = stored | ({48{read_pointer == POINTER_BITS'(i)}} & entry[i]);
    end
  end

  assign fifo_empty = (write_pointer == read_pointer) & (write_wrap == read_wrap);
  assign fifo_full = (write_pointer == read_pointer) & (write_wrap != read_wrap);
  assign head_valid = o4_valid | ~fifo_empty;
  assign head = fifo_empty ? o4_beat : stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_wrap <= 1'b0;
    end else if (o4_valid) begin
      if (write_pointer == POINTER_BITS'(ENTRIES - 1)) begin
        write_pointer <= '0;
        write_wrap <= ~write_wrap;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // Pop
  // The FIFO pops whenever the spare register is empty, so that the pop and
  // the read pointer never wait for pix_tready. The beat count sets tlast
  // as a beat leaves the FIFO.
  logic       pop;
  logic       spare_valid;
  logic [3:0] beat_count;

  assign pop = head_valid & ~spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_wrap <= 1'b0;
      beat_count <= '0;
    end else if (pop) begin
      if (read_pointer == POINTER_BITS'(ENTRIES - 1)) begin
        read_pointer <= '0;
        read_wrap <= ~read_wrap;
      end else begin
        read_pointer <= read_pointer + 1'b1;
      end
      beat_count <= beat_count + 4'd1;
    end
  end

  // O6 output register and its spare
  // pix_tready arrives late in the cycle, so it only chooses whether the
  // output register loads and whether a popped beat parks in the spare.
  logic        load;
  logic        park;
  logic        spare_clk;
  logic [47:0] spare_beat;
  logic        spare_last;
  logic [47:0] out_beat;
  logic        out_last;

  assign load = pix_tready | ~out_valid;
  assign park = pop & ~load;

  hb_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (park | ~rst_n),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_beat <= head;
    spare_last <= (beat_count == 4'd15);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      out_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (load) begin
        spare_valid <= 1'b0;
        out_valid <= spare_valid | pop;
      end else if (park) begin
        spare_valid <= 1'b1;
      end
      credit_return <= out_valid & pix_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (load) begin
      out_last <= spare_valid ? spare_last : (beat_count == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_beat <= spare_valid ? spare_beat : head;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_field
    assign pix_tdata[16*i +: 16] = {4'd0, out_beat[12*i +: 12]};
  end

  assign pix_tvalid = rst_n_port & out_valid;
  assign pix_tlast = out_last;

  assign idle = ~o1_valid & ~o2_valid & ~o3_valid & ~o4_valid & fifo_empty & ~out_valid
              & ~slot_arrived & (waiting == '0);

  // Checks
  gain_digit_8_positive : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    gain_booth[26:25] == 2'b00);

  fifo_never_overflows : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    o4_valid |-> ~fifo_full);

  // A lane latency that let a later pass overtake an empty tile fails here.
  result_not_behind_empty_tile : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    res_valid |-> ~owed);

  result_was_issued : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    res_valid |-> (issued != (o1_result ? counted + 1'b1 : counted)));

  empty_tiles_fit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    first_arrived |-> (waiting != WAITING_BITS'(EMPTY_TILES)));

  slots_belong_to_tile : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (slots != '0) |-> (waiting != '0));

endmodule

// Record input.
// Beats from the edge sorter are captured as they are in a register at the
// pins (I1), and the next cycle (I2) decodes them, counts the records and
// writes them into an edge buffer. Tiles fill the two buffers alternately,
// and a buffer stays busy from the first beat of its tile until the
// sequencer releases it. A finished tile is offered to the sequencer in the
// order the tiles arrived, once its last record is written.
module hb_edge_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_port,
  input  logic        run,

  input  logic [63:0] edge_tdata,
  input  logic        edge_tvalid,
  input  logic        edge_tlast,
  input  logic        edge_tuser,
  output logic        edge_tready,

  output logic [1:0]  buf_ce,
  output logic [1:0]  buf_we,
  output logic [7:0]  buf_addr,
  output logic [63:0] buf_wdata,

  output logic        tile_valid,
  output logic        tile_buffer,
  output logic [8:0]  tile_count,
  input  logic        tile_accept,
  input  logic [1:0]  buf_release,

  output logic        overlong_pulse,
  output logic        idle
);

  // Handshake
  logic       ready;
  logic       in_tile;
  logic       fill_buffer;
  logic [1:0] busy;
  logic       accept;
  logic       tile_start;
  logic       tile_end;
  logic       in_tile_next;
  logic       fill_buffer_next;
  logic [1:0] busy_next;
  logic       ready_next;

  assign accept = edge_tvalid & ready;
  assign tile_start = accept & ~in_tile;
  assign tile_end = accept & edge_tlast;
  assign in_tile_next = accept ? ~edge_tlast : in_tile;
  assign fill_buffer_next = fill_buffer ^ tile_end;

  for (genvar b = 0; b < 2; b++) begin : g_busy
    assign busy_next[b] = (busy[b] & ~buf_release[b]) | (tile_start & (fill_buffer == b));
  end

  // A tile that has begun is always taken to its last beat, so that a stop
  // never leaves the sorter hanging.
  assign ready_next = in_tile_next | (run & ~busy_next[fill_buffer_next]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      in_tile <= 1'b0;
      fill_buffer <= 1'b0;
      busy <= 2'b00;
    end else begin
      ready <= ready_next;
      in_tile <= in_tile_next;
      fill_buffer <= fill_buffer_next;
      busy <= busy_next;
    end
  end

  assign edge_tready = rst_n_port & ready;

  // I1 input register
  logic        beat_valid;
  logic        beat_last;
  logic        beat_user;
  logic        beat_buffer;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= edge_tlast;
    beat_user <= edge_tuser;
    beat_buffer <= fill_buffer;
    beat_data <= edge_tdata;
  end

  // I2 decode and buffer write
  logic [8:0] record_count;
  logic       has_record;
  logic       keep;
  logic       drop;
  logic       beat_end;

  assign has_record = beat_valid & ~(beat_last & beat_user);
  assign keep = has_record & ~record_count[8];
  assign drop = has_record & record_count[8];
  assign beat_end = beat_valid & beat_last;

  assign buf_ce = {2{keep}} & {beat_buffer, ~beat_buffer};
  assign buf_we = buf_ce;
  assign buf_addr = record_count[7:0];
  assign buf_wdata = beat_data;

  // Record count and over-long tiles
  logic overlong;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= '0;
      overlong <= 1'b0;
      overlong_pulse <= 1'b0;
    end else begin
      if (beat_end) begin
        record_count <= '0;
      end else if (keep) begin
        record_count <= record_count + 9'd1;
      end

      if (beat_end) begin
        overlong <= 1'b0;
      end else if (drop) begin
        overlong <= 1'b1;
      end

      overlong_pulse <= beat_end & (overlong | drop);
    end
  end

  // Finished tiles, one per buffer
  logic [1:0] tile_ready;
  logic [8:0] tile_length [2];
  logic       take_buffer;

  for (genvar b = 0; b < 2; b++) begin : g_tile
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_ready[b] <= 1'b0;
        tile_length[b] <= '0;
      end else if (beat_end && beat_buffer == b) begin
        tile_ready[b] <= 1'b1;
        tile_length[b] <= record_count + {8'd0, keep};
      end else if (tile_accept && take_buffer == b) begin
        tile_ready[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_buffer <= 1'b0;
    end else if (tile_accept) begin
      take_buffer <= ~take_buffer;
    end
  end

  assign tile_valid = tile_ready[take_buffer];
  assign tile_buffer = take_buffer;
  assign tile_count = tile_length[take_buffer];

  // A tile being received already holds its buffer busy. Ready counts as
  // busy too, because a tile may still start in the cycle after run falls.
  assign idle = ~(|busy) & ~ready;

endmodule

// Pixel lane: for every broadcast half-edge it computes the pixel's perpendicular offset d and
// along-edge position t, reads the two neighboring angle bins from its even and odd table macros,
// interpolates between them and adds the signed term to the pass's 24-bit accumulator. The pipeline
// never stalls, and each stage group runs on its own gated clock that opens only while a record
// (or a table access) is in the group. Table writes and reads from the register bus enter the macro
// address registers through a mux while the engine is idle.

module hb_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bc_valid,
  input  logic        bc_first,
  input  logic        bc_last,
  input  logic [4:0]  bc_pass,
  input  logic [63:0] bc_record,
  input  logic        bc_tbl_we,
  input  logic        bc_tbl_re,
  input  logic [8:0]  bc_tbl_addr,
  input  logic [1:0]  bc_tbl_lane,

  output logic        res_valid,
  output logic [23:0] res_acc,
  output logic        tbl_rvalid,
  output logic [63:0] tbl_rdata,
  output logic        busy
);

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
  } control_t;

  typedef struct packed {
    logic [7:0] fraction;
    logic [2:0] bin;
    logic       sign;
  } angle_t;

  typedef struct packed {
    logic [7:0] fraction;
    logic       odd_bin;
    logic       sign;
  } blend_t;

  // Quarter-pixel index of a Q9.18 value, floor(4x) saturated to -8..7 and offset by 8
  function automatic logic [3:0] quantize(input logic [27:0] value);
    logic in_range;
    in_range = (value[27:19] == {9{value[19]}});
    if (in_range) begin
      return {~value[19], value[18:16]};
    end
    return value[27] ? 4'd0 : 4'd15;
  endfunction

  logic entry_clk;
  logic geometry_clk;
  logic address_clk;
  logic write_clk;
  logic macro_clk;
  logic sample_clk;
  logic interpolation_clk;
  logic accumulate_clk;

  // entry register
  control_t    entry_control;
  logic [4:0]  entry_pass;
  logic [63:0] entry_record;
  logic        entry_table_write;
  logic        entry_table_read;
  logic [8:0]  entry_table_address;
  logic [1:0]  entry_table_lane;

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      entry_control <= '0;
      entry_table_write <= 1'b0;
      entry_table_read <= 1'b0;
    end else begin
      entry_control <= '{valid: bc_valid, first: bc_first, last: bc_last};
      entry_table_write <= bc_tbl_we;
      entry_table_read <= bc_tbl_re;
    end
  end

  always_ff @(posedge entry_clk) begin
    entry_pass <= bc_pass;
    entry_record <= bc_record;
    entry_table_address <= bc_tbl_addr;
    entry_table_lane <= bc_tbl_lane;
  end

  // G1: pixel offsets and multiplier recoding
  logic [6:0]  pixel;
  logic [14:0] dx;
  logic [14:0] dy;
  logic [13:0] endpoint_x;
  logic [13:0] endpoint_y;
  logic [11:0] direction_x;
  logic [11:0] direction_y;
  logic [17:0] direction_x_digits;
  logic [17:0] direction_y_digits;
  angle_t      entry_angle;

  assign endpoint_x = entry_record[13:0];
  assign endpoint_y = entry_record[27:14];
  assign direction_x = entry_record[39:28];
  assign direction_y = entry_record[51:40];
  assign entry_angle = '{
    fraction: entry_record[59:52],
    bin: entry_record[62:60],
    sign: entry_record[63]
  };

  assign pixel = 7'(LANES * entry_pass + LANE);
  assign dx = {4'b0000, pixel[2:0], 8'h80} - {endpoint_x[13], endpoint_x};
  assign dy = {3'b000, pixel[6:3], 8'h80} - {endpoint_y[13], endpoint_y};

  hb_booth_recode #(.WIDTH(12)) u_recode_x (
    .value  (direction_x),
    .digits (direction_x_digits)
  );

  hb_booth_recode #(.WIDTH(12)) u_recode_y (
    .value  (direction_y),
    .digits (direction_y_digits)
  );

  control_t    g1_control;
  angle_t      g1_angle;
  logic [14:0] g1_dx;
  logic [14:0] g1_dy;
  logic [17:0] g1_x_digits;
  logic [17:0] g1_y_digits;

  always_ff @(posedge geometry_clk) begin
    if (!rst_n) begin
      g1_control <= '0;
    end else begin
      g1_control <= entry_control;
    end
  end

  always_ff @(posedge geometry_clk) begin
    g1_angle <= entry_angle;
    g1_dx <= dx;
    g1_dy <= dy;
    g1_x_digits <= direction_x_digits;
    g1_y_digits <= direction_y_digits;
  end

  // G2 to G4: d = dy*ux - dx*uy and t = dx*ux + dy*uy
  logic [17:0] negated_y_digits;
  logic [27:0] offset;
  logic [27:0] position;

  // d takes -uy, so the neg bit of every digit is inverted
  assign negated_y_digits = g1_y_digits ^ {6{3'b100}};

  hb_dot2 u_offset_dot (
    .clk      (geometry_clk),
    .a        (g1_dy),
    .b_digits (g1_x_digits),
    .c        (g1_dx),
    .d_digits (negated_y_digits),
    .sum      (offset)
  );

  hb_dot2 u_position_dot (
    .clk      (geometry_clk),
    .a        (g1_dx),
    .b_digits (g1_x_digits),
    .c        (g1_dy),
    .d_digits (g1_y_digits),
    .sum      (position)
  );

  control_t g2_control;
  control_t g3_control;
  control_t g4_control;
  angle_t   g2_angle;
  angle_t   g3_angle;
  angle_t   g4_angle;

  always_ff @(posedge geometry_clk) begin
    if (!rst_n) begin
      g2_control <= '0;
      g3_control <= '0;
      g4_control <= '0;
    end else begin
      g2_control <= g1_control;
      g3_control <= g2_control;
      g4_control <= g3_control;
    end
  end

  always_ff @(posedge geometry_clk) begin
    g2_angle <= g1_angle;
    g3_angle <= g2_angle;
    g4_angle <= g3_angle;
  end

  // G5: quantize, macro addresses and the table access mux
  logic [3:0] offset_index;
  logic [3:0] position_index;
  logic [1:0] odd_row;
  logic [1:0] even_row;
  logic       render_read;
  logic       table_read_here;
  logic       table_access;
  logic [7:0] next_even_address;
  logic [7:0] next_odd_address;
  logic       next_even_enable;
  logic       next_odd_enable;
  logic       next_even_write;
  logic       next_odd_write;

  assign offset_index = quantize(offset);
  assign position_index = quantize(position);

  // bin b pairs with b+1 in the other macro, and bin 7 with bin 0
  assign odd_row = g4_angle.bin[2:1];
  assign even_row = g4_angle.bin[2:1] + {1'b0, g4_angle.bin[0]};

  assign render_read = g4_control.valid;
  assign table_read_here = entry_table_read & (entry_table_lane == 2'(LANE));
  assign table_access = entry_table_write | table_read_here;

  always_comb begin
    if (table_access) begin
      next_even_address = entry_table_address[7:0];
      next_odd_address = entry_table_address[7:0];
      next_even_enable = ~entry_table_address[8];
      next_odd_enable = entry_table_address[8];
      next_even_write = entry_table_write & ~entry_table_address[8];
      next_odd_write = entry_table_write & entry_table_address[8];
    end else begin
      next_even_address = {even_row, offset_index, position_index[3:2]};
      next_odd_address = {odd_row, offset_index, position_index[3:2]};
      next_even_enable = render_read;
      next_odd_enable = render_read;
      next_even_write = 1'b0;
      next_odd_write = 1'b0;
    end
  end

  control_t    g5_control;
  blend_t      g5_blend;
  logic [1:0]  g5_sample;
  logic        g5_table_read;
  logic        g5_table_odd;
  logic [7:0]  even_address;
  logic [7:0]  odd_address;
  logic        even_enable;
  logic        odd_enable;
  logic        even_write;
  logic        odd_write;
  logic [63:0] write_data;
  logic [63:0] even_data;
  logic [63:0] odd_data;

  always_ff @(posedge address_clk) begin
    if (!rst_n) begin
      g5_control <= '0;
      g5_table_read <= 1'b0;
      even_enable <= 1'b0;
      odd_enable <= 1'b0;
      even_write <= 1'b0;
      odd_write <= 1'b0;
    end else begin
      g5_control <= g4_control;
      g5_table_read <= table_read_here;
      even_enable <= next_even_enable;
      odd_enable <= next_odd_enable;
      even_write <= next_even_write;
      odd_write <= next_odd_write;
    end
  end

  always_ff @(posedge address_clk) begin
    g5_blend <= '{
      fraction: g4_angle.fraction,
      odd_bin: g4_angle.bin[0],
      sign: g4_angle.sign
    };
    g5_sample <= position_index[1:0];
    g5_table_odd <= entry_table_address[8];
    even_address <= next_even_address;
    odd_address <= next_odd_address;
  end

  always_ff @(posedge write_clk) begin
    write_data <= entry_record;
  end

  // T1: table macros
  hb_sram_256x64 u_table_even (
    .clk   (macro_clk),
    .ce    (even_enable),
    .we    (even_write),
    .addr  (even_address),
    .wdata (write_data),
    .rdata (even_data)
  );

  hb_sram_256x64 u_table_odd (
    .clk   (macro_clk),
    .ce    (odd_enable),
    .we    (odd_write),
    .addr  (odd_address),
    .wdata (write_data),
    .rdata (odd_data)
  );

  control_t   t1_control;
  blend_t     t1_blend;
  logic [1:0] t1_sample;
  logic       t1_table_read;
  logic       t1_table_odd;

  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      t1_control <= '0;
      t1_table_read <= 1'b0;
    end else begin
      t1_control <= g5_control;
      t1_table_read <= g5_table_read;
    end
  end

  always_ff @(posedge sample_clk) begin
    t1_blend <= g5_blend;
    t1_sample <= g5_sample;
    t1_table_odd <= g5_table_odd;
  end

  // table read data straight from the macro
  assign tbl_rvalid = t1_table_read;
  assign tbl_rdata = t1_table_odd ? odd_data : even_data;

  // T2: sample select into the sample registers
  control_t    t2_control;
  blend_t      t2_blend;
  logic [15:0] t2_even_sample;
  logic [15:0] t2_odd_sample;

  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      t2_control <= '0;
    end else begin
      t2_control <= t1_control;
    end
  end

  always_ff @(posedge sample_clk) begin
    t2_blend <= t1_blend;
    t2_even_sample <= even_data[16*t1_sample+:16];
    t2_odd_sample <= odd_data[16*t1_sample+:16];
  end

  // P1: order by bin parity, difference, fraction recoding
  logic [15:0] base_sample;
  logic [15:0] neighbor_sample;
  logic [16:0] difference;
  logic [11:0] fraction_digits;

  assign base_sample = t2_blend.odd_bin ? t2_odd_sample : t2_even_sample;
  assign neighbor_sample = t2_blend.odd_bin ? t2_even_sample : t2_odd_sample;
  assign difference = {neighbor_sample[15], neighbor_sample} - {base_sample[15], base_sample};

  hb_booth_recode #(.WIDTH(8)) u_recode_fraction (
    .value  (t2_blend.fraction),
    .digits (fraction_digits)
  );

  control_t    p1_control;
  logic        p1_sign;
  logic [15:0] p1_base;
  logic [16:0] p1_difference;
  logic [11:0] p1_fraction_digits;

  always_ff @(posedge interpolation_clk) begin
    if (!rst_n) begin
      p1_control <= '0;
    end else begin
      p1_control <= t2_control;
    end
  end

  always_ff @(posedge interpolation_clk) begin
    p1_sign <= t2_blend.sign;
    p1_base <= base_sample;
    p1_difference <= difference;
    p1_fraction_digits <= fraction_digits;
  end

  // P2: difference * fraction, partial products compressed to two rows
  localparam int FRACTION_DIGITS = 4;
  localparam int PRODUCT_WIDTH = 25;

  // sum of -2^(17+2i) over the four signed rows, which carry their sign as an inverted top bit
  localparam logic [PRODUCT_WIDTH-1:0] PRODUCT_SIGN_CONSTANT = 25'h156_0000;

  logic [FRACTION_DIGITS+1:0][PRODUCT_WIDTH-1:0] product_rows;
  logic [3:0][PRODUCT_WIDTH-1:0]                 product_level_1;
  logic [2:0][PRODUCT_WIDTH-1:0]                 product_level_2;
  logic [1:0][PRODUCT_WIDTH-1:0]                 product_level_3;
  logic                                          fraction_top;

  for (genvar i = 0; i < FRACTION_DIGITS; i++) begin : g_product_row
    logic [17:0] row;
    logic [PRODUCT_WIDTH-1:0] placed;

    hb_booth_row #(.WIDTH(17)) u_row (
      .multiplicand (p1_difference),
      .digit        (p1_fraction_digits[3*i+:3]),
      .row          (row)
    );

    assign placed = PRODUCT_WIDTH'({~row[17], row[16:0]}) << (2 * i);
    if (i == 0) begin : g_first
      assign product_rows[i] = placed;
    end else begin : g_next
      assign product_rows[i] = placed | (PRODUCT_WIDTH'(p1_fraction_digits[3*i-1]) << (2 * i - 2));
    end
  end

  // The digits read the fraction as signed, so bit 7 (also digit 3's neg bit) adds 256 times the
  // difference. That row ends exactly at the top of the product and needs no sign handling.
  assign fraction_top = p1_fraction_digits[3*FRACTION_DIGITS-1];
  assign product_rows[FRACTION_DIGITS] = {p1_difference & {17{fraction_top}}, 1'b0, fraction_top, 6'd0};
  assign product_rows[FRACTION_DIGITS+1] = PRODUCT_SIGN_CONSTANT;

  hb_csa_level #(.WIDTH(PRODUCT_WIDTH), .ROWS_IN(6)) u_product_level_1 (
    .rows_in  (product_rows),
    .rows_out (product_level_1)
  );

  hb_csa_level #(.WIDTH(PRODUCT_WIDTH), .ROWS_IN(4)) u_product_level_2 (
    .rows_in  (product_level_1),
    .rows_out (product_level_2)
  );

  hb_csa_level #(.WIDTH(PRODUCT_WIDTH), .ROWS_IN(3)) u_product_level_3 (
    .rows_in  (product_level_2),
    .rows_out (product_level_3)
  );

  control_t                      p2_control;
  logic                          p2_sign;
  logic [15:0]                   p2_base;
  logic [1:0][PRODUCT_WIDTH-1:0] p2_carry_save;

  always_ff @(posedge interpolation_clk) begin
    if (!rst_n) begin
      p2_control <= '0;
    end else begin
      p2_control <= p1_control;
    end
  end

  always_ff @(posedge interpolation_clk) begin
    p2_sign <= p1_sign;
    p2_base <= p1_base;
    p2_carry_save <= product_level_3;
  end

  // P3: product and round-half-to-even decision
  logic [PRODUCT_WIDTH-1:0] product;
  logic                     round_up;

  assign product = p2_carry_save[0] + p2_carry_save[1];
  assign round_up = product[7] & ((|product[6:0]) | product[8]);

  control_t    p3_control;
  logic        p3_sign;
  logic [15:0] p3_base;
  logic [15:0] p3_step;
  logic        p3_round_up;

  always_ff @(posedge interpolation_clk) begin
    if (!rst_n) begin
      p3_control <= '0;
    end else begin
      p3_control <= p2_control;
    end
  end

  // only the low 16 bits of the shifted product matter, since the result fits in 16 bits
  always_ff @(posedge interpolation_clk) begin
    p3_sign <= p2_sign;
    p3_base <= p2_base;
    p3_step <= product[23:8];
    p3_round_up <= round_up;
  end

  // P4: interpolated sample and conditional inversion for the sign
  logic [15:0] interpolated;
  logic        keep_term;
  logic [15:0] next_term;

  assign interpolated = p3_base + p3_step + 16'(p3_round_up);
  assign keep_term = p3_control.valid;
  assign next_term = interpolated ^ {16{p3_sign}};

  logic        p4_valid;
  logic        p4_clear;
  logic        p4_end;
  logic [15:0] p4_term;
  logic        p4_carry;

  always_ff @(posedge interpolation_clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      p4_clear <= 1'b0;
      p4_end <= 1'b0;
    end else begin
      p4_valid <= p3_control.valid;
      p4_clear <= p3_control.valid & p3_control.first;
      p4_end <= p3_control.valid & p3_control.last;
    end
  end

  // A bubble enters as zero, so the accumulator loop needs no hold.
  always_ff @(posedge interpolation_clk) begin
    p4_term <= next_term & {16{keep_term}};
    p4_carry <= p3_sign & keep_term;
  end

  // A1: accumulate
  logic [23:0] accumulator;
  logic        result_valid;

  always_ff @(posedge accumulate_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= p4_end;
    end
  end

  logic [23:0] addend;
  logic [24:0] accumulator_sum;

  // the carry enters as a low bit on both operands, so the loop is one plain 25-bit add
  assign addend = p4_clear ? 24'd0 : accumulator;
  assign accumulator_sum = {addend, p4_carry} + {{8{p4_term[15]}}, p4_term, p4_carry};

  always_ff @(posedge accumulate_clk) begin
    accumulator <= accumulator_sum[24:1];
  end

  assign res_valid = result_valid;
  assign res_acc = accumulator;

  assign busy = entry_control.valid | g1_control.valid | g2_control.valid | g3_control.valid
              | g4_control.valid | g5_control.valid | t1_control.valid | t2_control.valid
              | p1_control.valid | p2_control.valid | p3_control.valid | p4_valid | result_valid;

  // clock gates
  logic entry_enable;
  logic geometry_enable;
  logic address_enable;
  logic write_enable;
  logic macro_enable;
  logic sample_enable;
  logic interpolation_enable;
  logic accumulate_enable;

  assign entry_enable = bc_valid | bc_tbl_we | bc_tbl_re
                      | entry_control.valid | entry_table_write | entry_table_read | ~rst_n;
  assign geometry_enable = entry_control.valid | g1_control.valid | g2_control.valid
                         | g3_control.valid | g4_control.valid | ~rst_n;
  assign address_enable = g4_control.valid | table_access | g5_control.valid | even_enable | odd_enable | ~rst_n;
  assign write_enable = entry_table_write | ~rst_n;
  assign sample_enable = g5_control.valid | g5_table_read | t1_control.valid | t1_table_read
                       | t2_control.valid | ~rst_n;
  assign interpolation_enable = t2_control.valid | p1_control.valid | p2_control.valid
                              | p3_control.valid | p4_valid | ~rst_n;
  assign accumulate_enable = p4_valid | result_valid | ~rst_n;

  // The macros have no reset and keep the tables through one, so their gate opens only for an
  // access and is not held open by the reset.
  assign macro_enable = even_enable | odd_enable;

  hb_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  hb_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (geometry_enable),
    .test_enable (scan_en),
    .gclk        (geometry_clk)
  );

  hb_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  hb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  hb_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  hb_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_enable),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  hb_clock_gate u_interpolation_gate (
    .clk         (clk),
    .enable      (interpolation_enable),
    .test_enable (scan_en),
    .gclk        (interpolation_clk)
  );

  hb_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gclk        (accumulate_clk)
  );

endmodule

// Pipelined two-term dot product a*b + c*d on 15-bit multiplicands and 12-bit multipliers, where the
// multipliers arrive as radix-4 digits recoded one stage earlier. The twelve partial products and a
// constant row are compressed to four rows in the first stage and to two in the second, and the
// carry-propagate add in the third gives the exact 28-bit sum three cycles after the operands.

module hb_dot2 (
  input  logic        clk,
  input  logic [14:0] a,
  input  logic [17:0] b_digits,
  input  logic [14:0] c,
  input  logic [17:0] d_digits,
  output logic [27:0] sum
);

  localparam int DIGITS = 6;
  localparam int WIDTH = 28;
  localparam int ROWS = 2 * DIGITS + 1;

  // Every row carries its sign as an inverted top bit, so the sign extensions of all twelve rows
  // collapse into this one constant, the sum of -2^(15+2i) over both products (modulo 2^28).
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 28'hAAB_0000;

  logic [ROWS-1:0][WIDTH-1:0] product_rows;
  logic [8:0][WIDTH-1:0]      level_1;
  logic [5:0][WIDTH-1:0]      level_2;
  logic [3:0][WIDTH-1:0]      level_3;
  logic [3:0][WIDTH-1:0]      partial_rows;
  logic [2:0][WIDTH-1:0]      level_4;
  logic [1:0][WIDTH-1:0]      level_5;
  logic [1:0][WIDTH-1:0]      carry_save;
  logic                       last_neg_b;
  logic                       last_neg_d;
  logic [1:0]                 last_neg_sum;

  // partial products
  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [15:0]      row_ab;
    logic [15:0]      row_cd;
    logic [WIDTH-1:0] placed_ab;
    logic [WIDTH-1:0] placed_cd;

    hb_booth_row #(.WIDTH(15)) u_row_ab (
      .multiplicand (a),
      .digit        (b_digits[3*i+:3]),
      .row          (row_ab)
    );

    hb_booth_row #(.WIDTH(15)) u_row_cd (
      .multiplicand (c),
      .digit        (d_digits[3*i+:3]),
      .row          (row_cd)
    );

    assign placed_ab = WIDTH'({~row_ab[15], row_ab[14:0]}) << (2 * i);
    assign placed_cd = WIDTH'({~row_cd[15], row_cd[14:0]}) << (2 * i);

    // the previous digit's neg bit fills the free column two places below the row
    if (i == 0) begin : g_first
      assign product_rows[i] = placed_ab;
      assign product_rows[DIGITS+i] = placed_cd;
    end else begin : g_next
      assign product_rows[i] = placed_ab | (WIDTH'(b_digits[3*i-1]) << (2 * i - 2));
      assign product_rows[DIGITS+i] = placed_cd | (WIDTH'(d_digits[3*i-1]) << (2 * i - 2));
    end
  end

  // constant row with the last two neg bits
  assign last_neg_b = b_digits[3*DIGITS-1];
  assign last_neg_d = d_digits[3*DIGITS-1];
  assign last_neg_sum = {last_neg_b & last_neg_d, last_neg_b ^ last_neg_d};
  assign product_rows[ROWS-1] = SIGN_CONSTANT | (WIDTH'(last_neg_sum) << (2 * DIGITS - 2));

  // compression, first stage
  hb_csa_level #(.WIDTH(WIDTH), .ROWS_IN(13)) u_level_1 (
    .rows_in  (product_rows),
    .rows_out (level_1)
  );

  hb_csa_level #(.WIDTH(WIDTH), .ROWS_IN(9)) u_level_2 (
    .rows_in  (level_1),
    .rows_out (level_2)
  );

  hb_csa_level #(.WIDTH(WIDTH), .ROWS_IN(6)) u_level_3 (
    .rows_in  (level_2),
    .rows_out (level_3)
  );

  always_ff @(posedge clk) begin
    partial_rows <= level_3;
  end

  // compression, second stage
  hb_csa_level #(.WIDTH(WIDTH), .ROWS_IN(4)) u_level_4 (
    .rows_in  (partial_rows),
    .rows_out (level_4)
  );

  hb_csa_level #(.WIDTH(WIDTH), .ROWS_IN(3)) u_level_5 (
    .rows_in  (level_4),
    .rows_out (level_5)
  );

  always_ff @(posedge clk) begin
    carry_save <= level_5;
  end

  // carry-propagate add
  always_ff @(posedge clk) begin
    sum <= carry_save[0] + carry_save[1];
  end

endmodule

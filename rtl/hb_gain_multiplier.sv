// Gain product acc * gain in carry-save form, from the gain's radix-4 digits
//
// Rows 0 to 7 are kept unsigned by inverting their sign bits, and the
// constant that makes up for that is folded into their top bits (~s s s on
// row 0, 1 ~s on the others). A digit's neg bit sits in the next row's free
// low places. Digit 8 of an unsigned 16-bit gain is 0 or +1, so row 8 needs
// neither a constant nor a neg bit, and nine rows compress in four levels.
module hb_gain_multiplier (
  input  logic [23:0] acc,
  input  logic [26:0] gain_booth,
  output logic [39:0] sum,
  output logic [39:0] carry
);

  logic [8:0][39:0] rows;
  logic [8:0][24:0] partial;

  // Partial products
  for (genvar i = 0; i < 9; i++) begin : g_partial
    hb_booth_row #(
      .WIDTH (24)
    ) u_row (
      .multiplicand (acc),
      .digit        (gain_booth[3*i +: 3]),
      .row          (partial[i])
    );
  end

  assign rows[0] = 40'({~partial[0][24], partial[0][24], partial[0]});

  for (genvar i = 1; i < 8; i++) begin : g_middle
    assign rows[i] = 40'({1'b1, ~partial[i][24], partial[i][23:0], 1'b0, gain_booth[3*i-1]}) << (2 * i - 2);
  end

  assign rows[8] = {partial[8][23:0], 1'b0, gain_booth[23], 14'd0};

  // Compression, nine rows to two
  logic [5:0][39:0] level_1;
  logic [3:0][39:0] level_2;
  logic [2:0][39:0] level_3;
  logic [1:0][39:0] level_4;

  hb_csa_level #(.WIDTH(40), .ROWS_IN(9)) u_level_1 (.rows_in(rows),    .rows_out(level_1));
  hb_csa_level #(.WIDTH(40), .ROWS_IN(6)) u_level_2 (.rows_in(level_1), .rows_out(level_2));
  hb_csa_level #(.WIDTH(40), .ROWS_IN(4)) u_level_3 (.rows_in(level_2), .rows_out(level_3));
  hb_csa_level #(.WIDTH(40), .ROWS_IN(3)) u_level_4 (.rows_in(level_3), .rows_out(level_4));

  assign sum = level_4[0];
  assign carry = level_4[1];

endmodule

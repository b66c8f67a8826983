// One level of 3:2 carry-save adders across a set of rows, modulo 2^WIDTH

module hb_csa_level #(
  parameter int WIDTH = 28,
  parameter int ROWS_IN = 3,
  parameter int ROWS_OUT = 2 * (ROWS_IN / 3) + ROWS_IN % 3
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  localparam int GROUPS = ROWS_IN / 3;

  // full adders, three rows to two
  for (genvar g = 0; g < GROUPS; g++) begin : g_adder
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    logic [WIDTH-1:0] majority;

    assign a = rows_in[3*g];
    assign b = rows_in[3*g+1];
    assign c = rows_in[3*g+2];
    assign majority = (a & b) | (a & c) | (b & c);
    assign rows_out[2*g] = a ^ b ^ c;
    assign rows_out[2*g+1] = {majority[WIDTH-2:0], 1'b0};
  end

  // leftover rows pass through
  for (genvar r = 0; r < ROWS_IN - 3 * GROUPS; r++) begin : g_pass
    assign rows_out[2*GROUPS+r] = rows_in[3*GROUPS+r];
  end

endmodule

// One radix-4 partial product in one's complement form (add the digit's neg bit to complete it)

module hb_booth_row #(
  parameter int WIDTH = 15
) (
  input  logic [WIDTH-1:0] multiplicand,
  input  logic [2:0]       digit,
  output logic [WIDTH:0]   row
);

  logic [WIDTH:0] single;
  logic [WIDTH:0] double;
  logic [WIDTH:0] selected;

  assign single = {multiplicand[WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};
  assign selected = (single & {(WIDTH+1){digit[0]}}) | (double & {(WIDTH+1){digit[1]}});
  assign row = selected ^ {(WIDTH+1){digit[2]}};

endmodule

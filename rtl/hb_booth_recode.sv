// Radix-4 recoding of a two's complement operand, digit i at [3i+2:3i] = {neg, two, one}

module hb_booth_recode #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0]       value,
  output logic [3*WIDTH/2-1:0]   digits
);

  for (genvar i = 0; i < WIDTH / 2; i++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = value[2*i+1];
    assign middle = value[2*i];
    if (i == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_next
      assign low = value[2*i-1];
    end

    assign digits[3*i+2] = high;
    assign digits[3*i+1] = (high & ~middle & ~low) | (~high & middle & low);
    assign digits[3*i] = middle ^ low;
  end

endmodule

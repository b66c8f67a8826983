// Two-flop synchronizer
module hb_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] u_meta;
  logic [WIDTH-1:0] u_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_meta <= RESET_VALUE;
      u_sync <= RESET_VALUE;
    end else begin
      u_meta <= d;
      u_sync <= u_meta;
    end
  end

  assign q = u_sync;

endmodule

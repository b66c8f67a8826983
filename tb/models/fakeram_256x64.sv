// Simulation model of the 256 x 64 memory macro, whose writes replace the whole word
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // An unknown address or write enable may have hit any word, so all of them are lost
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && ($isunknown(addr_in) || $isunknown(we_in))) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      if (we_in === 1'b1) begin
        mem[addr_in] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule

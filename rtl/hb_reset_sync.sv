// Reset synchronizer with an asynchronous port copy and a fully synchronous copy
module hb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_port,
  output logic rst_n_sync
);

  logic async_meta;
  logic async_out;
  logic sync_meta;
  logic sync_out;

  // Asserted at once, released after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      async_meta <= 1'b0;
      async_out <= 1'b0;
    end else begin
      async_meta <= 1'b1;
      async_out <= async_meta;
    end
  end

  // Scan mode takes the pin straight, so the pair above is controllable
  assign rst_n_port = scan_mode ? rst_n_in : async_out;

  // Asserted and released on clock edges
  always_ff @(posedge clk) begin
    sync_meta <= rst_n_port;
    sync_out <= sync_meta;
  end

  assign rst_n_sync = sync_out;

endmodule

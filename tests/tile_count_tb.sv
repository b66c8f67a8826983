// Cycle-exact testbench of TILE_COUNT reads and writes against last beats, at four and three lanes
`timescale 1ns / 1ps

module tile_count_tb;

  real  clk_period;
  real  clk_high;
  real  clk_low;
  int   seed;
  int   lanes;
  int   timeout_us;
  logic clk = 1'b0;

  // Units
  logic start_four = 1'b0;
  logic start_three = 1'b0;
  logic done_four;
  logic done_three;
  int   errors_four;
  int   errors_three;

  tile_count_unit #(
    .LANES (4)
  ) u_lanes4 (
    .clk    (clk),
    .start  (start_four),
    .seed   (seed),
    .done   (done_four),
    .errors (errors_four)
  );

  tile_count_unit #(
    .LANES (3)
  ) u_lanes3 (
    .clk    (clk),
    .start  (start_three),
    .seed   (seed),
    .done   (done_three),
    .errors (errors_three)
  );

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.889;
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    clk_low = clk_period - clk_high;
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  // Both lane counts run side by side unless +lanes names one
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lanes=%d", lanes)) lanes = 0;
    if (lanes != 0 && lanes != 3 && lanes != 4) begin
      $display("BENCH FAIL: +lanes=%0d, where 3 or 4 is expected", lanes);
      $finish;
    end
    #1;
    $display("tile count bench, seed %0d, clk %0.3f ns, lanes %s", seed, clk_period,
             (lanes == 0) ? "4 and 3" : $sformatf("%0d", lanes));
    start_four = (lanes != 3);
    start_three = (lanes != 4);
    wait ((done_four === 1'b1 || !start_four) && (done_three === 1'b1 || !start_three));
    if (errors_four + errors_three == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors_four + errors_three);
    $finish;
  end

  // Watchdog
  initial begin
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 400;
    #(1000.0 * timeout_us);
    $display("BENCH FAIL: watchdog, still running after %0d us", timeout_us);
    $finish;
  end

endmodule

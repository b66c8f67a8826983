// Both resets from an unknown start, then a register read and the engine started
`timescale 1ns/1ps
module reset_xsim_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         edge_tready;
  wire  [63:0] pix_tdata;
  wire         pix_tvalid;
  wire         pix_tlast;
  wire  [15:0] scan_out;
  logic        checking = 1'b0;

  // Inputs that carry data stay unknown throughout
  halfbeak dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .edge_tdata('x), .edge_tvalid(1'b0), .edge_tlast(1'bx), .edge_tuser(1'bx), .edge_tready(edge_tready),
    .pix_tdata(pix_tdata), .pix_tvalid(pix_tvalid), .pix_tlast(pix_tlast), .pix_tready(1'b1),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in('x), .scan_out(scan_out)
  );

  // Clocks, 889 ps and 10 ns, out of phase
  always begin
    #0.444 clk = 1'b1;
    #0.445 clk = 1'b0;
  end

  initial begin
    #1.3;
    forever begin
      #5 pclk = 1'b1;
      #5 pclk = 1'b0;
    end
  end

  // Control outputs after release
  always @(negedge clk) begin
    if (checking) begin
      $display("CORE %0t %b%b%b", $time, edge_tready, pix_tvalid, pix_tlast);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      $display("APB %0t %b%b", $time, apb_pready, apb_pslverr);
    end
  end

  // APB transfer, inputs changed at the falling edge away from the sampling one
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
    end
    $display("%s %h error %b", write ? "WRITE" : "READ", address, apb_pslverr);
    $display("DATA %h", apb_prdata);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  // Resets asserted from power-up and released apart, off the clock edges
  initial begin
    #47.6 rst_n = 1'b1;
    #7.7 presetn = 1'b1;
    checking = 1'b1;
    $display("RELEASED %0t", $time);

    // Reads of STATUS and MBIST_STATUS, then RUN set so that the record input opens
    repeat (4) @(posedge pclk);
    access(1'b0, 12'h004, 'x);
    access(1'b0, 12'h050, 'x);
    access(1'b1, 12'h000, 32'h1);
    repeat (6) @(posedge pclk);
    $display("RESET XSIM DONE");
    $finish;
  end

  // An access that never ends is a failure too
  initial begin
    #2000;
    $display("RESET XSIM TIMEOUT");
    $finish;
  end

endmodule

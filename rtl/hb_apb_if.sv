// APB3 slave on pclk. Each access raises a request to the core with its address, direction and
// write data held, waits for the synchronized acknowledge, completes the transfer with the core's
// read data and error bit, and then waits for the acknowledge to fall before it takes the next one.
// A transfer that the master abandons before the acknowledge arrives releases the core without a
// ready.
module hb_apb_if (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        presetn_port,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic [11:0] addr,
  output logic        write,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        err
);

  logic        ack_sync;
  logic        releasing;
  logic        idle;
  logic        start;
  logic        complete;
  logic        respond;
  logic [9:0]  word_address;
  logic        ready;

  // Reset into the release state with a raised acknowledge, so that no request starts before the
  // real acknowledge has come through the synchronizer and is low
  hb_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (pclk),
    .rst_n(presetn_sync),
    .d    (ack),
    .q    (ack_sync)
  );

  // A request starts in the setup or access phase, so a transfer that began while the slave was
  // in reset is still taken. None starts once presetn is asserted, because the transfer still
  // selected then may be one whose ready the reset has just masked.
  assign idle = !req && !releasing;
  assign start = idle && apb_psel && presetn_port;
  assign complete = req && ack_sync;
  assign respond = complete && apb_psel && apb_penable;

  // Handshake. Only the request flop depends on presetn_port, whose assertion is asynchronous.
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      req <= 1'b0;
      releasing <= 1'b1;
    end else if (start) begin
      req <= 1'b1;
    end else if (complete) begin
      req <= 1'b0;
      releasing <= 1'b1;
    end else if (!ack_sync) begin
      releasing <= 1'b0;
    end
  end

  // Request fields, held while the request is up
  always_ff @(posedge pclk) begin
    if (idle && apb_psel) begin
      word_address <= apb_paddr[11:2];
      write <= apb_pwrite;
      wdata <= apb_pwdata;
    end
  end

  assign addr = {word_address, 2'b00};

  // Response
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      ready <= respond;
      apb_pslverr <= respond && err;
      if (respond) begin
        apb_prdata <= rdata;
      end
    end
  end

  assign apb_pready = presetn_port && ready;

endmodule

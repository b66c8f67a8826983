// Control and status registers with the core half of the register bus handshake. A request from
// the APB side is synchronized, its fields are captured, and it is executed in the next cycle.
// A table read holds the acknowledge until the addressed lane answers, and a table write until it
// is past every register that a core reset clears. The handshake half runs on the APB reset, so
// while the core is in reset every request is still answered, with the error bit set.
module hb_csr #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                prst_n,
  input  logic                scan_en,
  input  logic                req,
  input  logic [11:0]         addr,
  input  logic                write,
  input  logic [31:0]         wdata,
  output logic                ack,
  output logic [31:0]         rdata,
  output logic                err,
  output logic                run,
  output logic [15:0]         gain,
  output logic [26:0]         gain_booth,
  output logic [12:0]         offset,
  output logic                tbl_req,
  output logic                tbl_write,
  output logic [8:0]          tbl_addr,
  output logic [1:0]          tbl_lane,
  output logic [63:0]         tbl_wdata,
  input  logic [LANES-1:0]    tbl_rvalid,
  input  logic [LANES*64-1:0] tbl_rdata,
  input  logic                engine_idle,
  input  logic                overlong_pulse
);

  // Word offsets
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_OVERLONG_COUNT = 10'h002;
  localparam logic [9:0] WORD_CONFIG = 10'h003;
  localparam logic [9:0] WORD_GAIN = 10'h004;
  localparam logic [9:0] WORD_OFFSET = 10'h005;
  localparam logic [9:0] WORD_TABLE_ADDR = 10'h008;
  localparam logic [9:0] WORD_TABLE_WDATA_LO = 10'h009;
  localparam logic [9:0] WORD_TABLE_WDATA_HI = 10'h00a;
  localparam logic [9:0] WORD_TABLE_RDATA_LO = 10'h00b;
  localparam logic [9:0] WORD_TABLE_RDATA_HI = 10'h00c;

  localparam logic [15:0] GAIN_RESET = 16'h0010;

  // A table write passes the sequencer's broadcast register, the lane's entry register and its
  // macro pin register, each cleared by the core reset, before it reaches the macros.
  localparam int WRITE_STAGES = 3;

  // Radix-4 digits {neg, two, one} of an unsigned 16-bit value. A digit of zero is never
  // marked negative, so the multiplier needs no correction for it.
  function automatic logic [26:0] booth_digits(input logic [15:0] value);
    logic [18:0] padded;
    logic [2:0]  window;
    padded = {2'b00, value, 1'b0};
    for (int i = 0; i < 9; i++) begin
      window = padded[2*i +: 3];
      booth_digits[3*i + 2] = window[2] && !(window[1] && window[0]);
      booth_digits[3*i + 1] = (window == 3'b011) || (window == 3'b100);
      booth_digits[3*i] = window[1] ^ window[0];
    end
  endfunction

  localparam logic [26:0] GAIN_BOOTH_RESET = booth_digits(GAIN_RESET);

  // The top digit of a 16-bit value is 0 or +1, so its neg and two bits are tied low
  logic [24:0] gain_digits;
  logic [24:0] written_digits;

  typedef enum logic [2:0] {
    STATE_RELEASE,
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_READ,
    STATE_WRITE
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        start;
  logic        execute;
  logic        reading;
  logic        writing;
  logic [1:0]  write_count;
  logic        write_lost;

  logic        access_clk;
  logic [9:0]  access_word;
  logic        access_write;
  logic [31:0] access_wdata;

  logic        status_idle;
  logic        overlong;
  logic [15:0] overlong_count;
  logic        table_parity;
  logic [7:0]  table_word;
  logic        stage_clk;
  logic [31:0] table_stage;
  logic        hold_clk;
  logic [31:0] table_hold;

  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_overlong_count;
  logic        hit_config;
  logic        hit_gain;
  logic        hit_offset;
  logic        hit_table_addr;
  logic        hit_table_wdata_lo;
  logic        hit_table_wdata_hi;
  logic        hit_table_rdata_lo;
  logic        hit_table_rdata_hi;
  logic        mapped;
  logic        idle_only;
  logic        lane_missing;
  logic        access_error;
  logic        accept;
  logic [31:0] register_value;

  logic        write_ctrl;
  logic        clear_overlong;
  logic        write_gain;
  logic        write_offset;
  logic        write_table_addr;
  logic        write_table_wdata_lo;
  logic        write_table_wdata_hi;
  logic        read_table_rdata_lo;
  logic        read_table_rdata_hi;
  logic        table_step;

  logic        lane_rvalid;
  logic [63:0] lane_rdata;
  logic        read_capture;
  logic        finish_execute;
  logic        finish_read;
  logic        finish_write;
  logic        respond;
  logic        response_clk;
  logic [31:0] response_data;
  logic        response_error;

  // The synchronizer resets to a raised request, so the release state below waits until the real
  // request has come through it.
  hb_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(prst_n),
    .d    (req),
    .q    (req_sync)
  );

  assign start = (state == STATE_IDLE) && req_sync;
  assign execute = (state == STATE_EXECUTE) && prst_n;
  assign reading = (state == STATE_READ) && prst_n;
  assign writing = (state == STATE_WRITE) && prst_n;

  // Handshake states. After its own reset the core waits for a request left over from before to
  // fall, so that one access is never executed twice.
  always_ff @(posedge clk) begin
    if (!prst_n) begin
      state <= STATE_RELEASE;
      ack <= 1'b0;
      err <= 1'b0;
    end else begin
      case (state)
        STATE_RELEASE: begin
          if (!req_sync) begin
            state <= STATE_IDLE;
            ack <= 1'b0;
          end
        end
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (read_table_rdata_lo) begin
            state <= STATE_READ;
          end else if (write_table_wdata_hi) begin
            state <= STATE_WRITE;
          end else begin
            state <= STATE_RELEASE;
          end
        end
        STATE_READ: begin
          if (finish_read) begin
            state <= STATE_RELEASE;
          end
        end
        default: begin
          if (finish_write) begin
            state <= STATE_RELEASE;
          end
        end
      endcase
      if (respond) begin
        ack <= 1'b1;
        err <= response_error;
      end
    end
  end

  // Captured request
  hb_clock_gate u_access_gate (
    .clk        (clk),
    .enable     (start || !prst_n),
    .test_enable(scan_en),
    .gclk       (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_word <= addr[11:2];
    access_write <= write;
    access_wdata <= wdata;
  end

  // Decode
  assign hit_ctrl = access_word == WORD_CTRL;
  assign hit_status = access_word == WORD_STATUS;
  assign hit_overlong_count = access_word == WORD_OVERLONG_COUNT;
  assign hit_config = access_word == WORD_CONFIG;
  assign hit_gain = access_word == WORD_GAIN;
  assign hit_offset = access_word == WORD_OFFSET;
  assign hit_table_addr = access_word == WORD_TABLE_ADDR;
  assign hit_table_wdata_lo = access_word == WORD_TABLE_WDATA_LO;
  assign hit_table_wdata_hi = access_word == WORD_TABLE_WDATA_HI;
  assign hit_table_rdata_lo = access_word == WORD_TABLE_RDATA_LO;
  assign hit_table_rdata_hi = access_word == WORD_TABLE_RDATA_HI;

  assign mapped = hit_ctrl || hit_status || hit_overlong_count || hit_config || idle_only;
  assign idle_only = hit_gain || hit_offset || hit_table_addr || hit_table_wdata_lo
                     || hit_table_wdata_hi || hit_table_rdata_lo || hit_table_rdata_hi;
  assign lane_missing = hit_table_rdata_lo && !access_write && ({1'b0, tbl_lane} >= 3'(LANES));
  assign access_error = !rst_n || !mapped || (idle_only && !status_idle) || lane_missing;
  assign accept = execute && !access_error;

  assign write_ctrl = accept && access_write && hit_ctrl;
  assign clear_overlong = accept && access_write && hit_status && access_wdata[1];
  assign write_gain = accept && access_write && hit_gain;
  assign write_offset = accept && access_write && hit_offset;
  assign write_table_addr = accept && access_write && hit_table_addr;
  assign write_table_wdata_lo = accept && access_write && hit_table_wdata_lo;
  assign write_table_wdata_hi = accept && access_write && hit_table_wdata_hi;
  assign read_table_rdata_lo = accept && !access_write && hit_table_rdata_lo;
  assign read_table_rdata_hi = accept && !access_write && hit_table_rdata_hi;

  // Read data
  always_comb begin
    register_value = 32'd0;
    case (access_word)
      WORD_CTRL: register_value = {31'd0, run};
      WORD_STATUS: register_value = {30'd0, overlong, status_idle};
      WORD_OVERLONG_COUNT: register_value = {16'd0, overlong_count};
      WORD_CONFIG: register_value = {29'd0, 3'(LANES)};
      WORD_GAIN: register_value = {16'd0, gain};
      WORD_OFFSET: register_value = {19'd0, offset};
      WORD_TABLE_ADDR: register_value = {20'd0, tbl_lane, 1'b0, table_parity, table_word};
      WORD_TABLE_WDATA_LO: register_value = table_stage;
      WORD_TABLE_RDATA_HI: register_value = table_hold;
      default: register_value = 32'd0;
    endcase
  end

  // Control and status
  always_ff @(posedge clk) begin
    status_idle <= !run && engine_idle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (write_ctrl) begin
      run <= access_wdata[0];
    end
  end

  // An over-long tile in the cycle of a clear is counted after the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overlong <= 1'b0;
      overlong_count <= 16'd0;
    end else if (overlong_pulse) begin
      overlong <= 1'b1;
      if (clear_overlong) begin
        overlong_count <= 16'd1;
      end else if (overlong_count != 16'hffff) begin
        overlong_count <= overlong_count + 16'd1;
      end
    end else if (clear_overlong) begin
      overlong <= 1'b0;
      overlong_count <= 16'd0;
    end
  end

  // Gain and offset
  assign written_digits = 25'(booth_digits(access_wdata[15:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain <= GAIN_RESET;
      gain_digits <= GAIN_BOOTH_RESET[24:0];
    end else if (write_gain) begin
      gain <= access_wdata[15:0];
      gain_digits <= written_digits;
    end
  end

  assign gain_booth = {2'b00, gain_digits};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 13'd0;
    end else if (write_offset) begin
      offset <= access_wdata[12:0];
    end
  end

  // Table address. A table write steps it in the cycle after the request, so the request
  // carries the address it was issued for.
  assign table_step = (tbl_req && tbl_write) || read_table_rdata_hi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_lane <= 2'd0;
      table_parity <= 1'b0;
      table_word <= 8'd0;
    end else if (write_table_addr) begin
      tbl_lane <= access_wdata[11:10];
      table_parity <= access_wdata[8];
      table_word <= access_wdata[7:0];
    end else if (table_step) begin
      {table_parity, table_word} <= {table_parity, table_word} + 9'd1;
    end
  end

  assign tbl_addr = {table_parity, table_word};

  // Table requests
  always_ff @(posedge clk) begin
    if (!prst_n) begin
      tbl_req <= 1'b0;
      tbl_write <= 1'b0;
    end else begin
      tbl_req <= write_table_wdata_hi || read_table_rdata_lo;
      tbl_write <= write_table_wdata_hi;
    end
  end

  assign tbl_wdata = {access_wdata, table_stage};

  // Write staging
  hb_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (write_table_wdata_lo || !rst_n),
    .test_enable(scan_en),
    .gclk       (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      table_stage <= 32'd0;
    end else begin
      table_stage <= access_wdata;
    end
  end

  // Read holding register. The low half goes straight to the response, so only the high half
  // is held.
  always_comb begin
    lane_rvalid = 1'b0;
    lane_rdata = 64'd0;
    for (int k = 0; k < LANES; k++) begin
      if (tbl_lane == 2'(k)) begin
        lane_rvalid = tbl_rvalid[k];
        lane_rdata = tbl_rdata[64*k +: 64];
      end
    end
  end

  assign read_capture = reading && rst_n && lane_rvalid;

  hb_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (read_capture || !rst_n),
    .test_enable(scan_en),
    .gclk       (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      table_hold <= 32'd0;
    end else begin
      table_hold <= lane_rdata[63:32];
    end
  end

  // Table write completion. The write is done exactly when the core reset stays off until it
  // has left the last register that the reset clears, so the error bit waits for that.
  always_ff @(posedge clk) begin
    if (!prst_n) begin
      write_count <= 2'd0;
      write_lost <= 1'b0;
    end else if (writing) begin
      write_count <= write_count + 2'd1;
      write_lost <= write_lost || !rst_n;
    end else begin
      write_count <= 2'd0;
      write_lost <= 1'b0;
    end
  end

  // Response. A core reset while a table read waits ends the read with an error, since the
  // lanes drop it.
  assign finish_execute = execute && !read_table_rdata_lo && !write_table_wdata_hi;
  assign finish_read = reading && (!rst_n || lane_rvalid);
  assign finish_write = writing && (write_count == 2'(WRITE_STAGES - 1));
  assign respond = finish_execute || finish_read || finish_write;

  always_comb begin
    if (reading) begin
      response_error = !rst_n;
      response_data = rst_n ? lane_rdata[31:0] : 32'd0;
    end else if (writing) begin
      response_error = write_lost || !rst_n;
      response_data = 32'd0;
    end else begin
      response_error = access_error;
      response_data = (access_error || access_write) ? 32'd0 : register_value;
    end
  end

  hb_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (respond || !prst_n),
    .test_enable(scan_en),
    .gclk       (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rdata <= response_data;
  end

endmodule

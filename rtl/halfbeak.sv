// Halfbeak-REND rendering engine, top level.
// Records arrive on edge_ into two ping-pong edge buffers. The sequencer
// broadcasts one record a cycle to the pixel lanes, which accumulate one
// pixel each per pass. The output stage scales the sums to gray levels and
// sends four pixels a beat on pix_. Registers are reached over APB on pclk.
module halfbeak #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [63:0] edge_tdata,
  input  logic        edge_tvalid,
  input  logic        edge_tlast,
  input  logic        edge_tuser,
  output logic        edge_tready,

  output logic [63:0] pix_tdata,
  output logic        pix_tvalid,
  output logic        pix_tlast,
  input  logic        pix_tready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Reset synchronizers
  logic core_rst_n_port;
  logic core_rst_n;
  logic prst_n_core;
  logic prst_n_core_port;
  logic apb_rst_n_port;
  logic apb_rst_n;

  hb_reset_sync u_rst_sync_core (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_port (core_rst_n_port),
    .rst_n_sync (core_rst_n)
  );

  hb_reset_sync u_rst_sync_apb_core (
    .clk        (clk),
    .rst_n_in   (presetn),
    .scan_mode  (scan_mode),
    .rst_n_port (prst_n_core_port),
    .rst_n_sync (prst_n_core)
  );

  hb_reset_sync u_rst_sync_apb (
    .clk        (pclk),
    .rst_n_in   (presetn),
    .scan_mode  (scan_mode),
    .rst_n_port (apb_rst_n_port),
    .rst_n_sync (apb_rst_n)
  );

  // Register bus
  logic        csr_req;
  logic [11:0] csr_addr;
  logic        csr_write;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        csr_err;

  hb_apb_if u_apb_if (
    .pclk         (pclk),
    .presetn_sync (apb_rst_n),
    .presetn_port (apb_rst_n_port),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .req          (csr_req),
    .addr         (csr_addr),
    .write        (csr_write),
    .wdata        (csr_wdata),
    .ack          (csr_ack),
    .rdata        (csr_rdata),
    .err          (csr_err)
  );

  logic                 run;
  logic [15:0]          gain;
  logic [26:0]          gain_booth;
  logic [12:0]          offset;
  logic                 tbl_req;
  logic                 tbl_write;
  logic [8:0]           tbl_addr;
  logic [1:0]           tbl_lane;
  logic [63:0]          tbl_wdata;
  logic [LANES-1:0]     tbl_rvalid;
  logic [LANES*64-1:0]  tbl_rdata;
  logic                 engine_idle;
  logic                 overlong_pulse;

  hb_csr #(
    .LANES (LANES)
  ) u_csr (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .prst_n         (prst_n_core),
    .scan_en        (scan_en),
    .req            (csr_req),
    .addr           (csr_addr),
    .write          (csr_write),
    .wdata          (csr_wdata),
    .ack            (csr_ack),
    .rdata          (csr_rdata),
    .err            (csr_err),
    .run            (run),
    .gain           (gain),
    .gain_booth     (gain_booth),
    .offset         (offset),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_addr       (tbl_addr),
    .tbl_lane       (tbl_lane),
    .tbl_wdata      (tbl_wdata),
    .tbl_rvalid     (tbl_rvalid),
    .tbl_rdata      (tbl_rdata),
    .engine_idle    (engine_idle),
    .overlong_pulse (overlong_pulse)
  );

  // Record input
  logic [1:0]  in_ce;
  logic [1:0]  in_we;
  logic [7:0]  in_addr;
  logic [63:0] in_wdata;
  logic        tile_valid;
  logic        tile_buffer;
  logic [8:0]  tile_count;
  logic        tile_accept;
  logic [1:0]  buf_release;
  logic        edge_in_idle;

  hb_edge_in u_edge_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_n_port     (core_rst_n_port),
    .run            (run),
    .edge_tdata     (edge_tdata),
    .edge_tvalid    (edge_tvalid),
    .edge_tlast     (edge_tlast),
    .edge_tuser     (edge_tuser),
    .edge_tready    (edge_tready),
    .buf_ce         (in_ce),
    .buf_we         (in_we),
    .buf_addr       (in_addr),
    .buf_wdata      (in_wdata),
    .tile_valid     (tile_valid),
    .tile_buffer    (tile_buffer),
    .tile_count     (tile_count),
    .tile_accept    (tile_accept),
    .buf_release    (buf_release),
    .overlong_pulse (overlong_pulse),
    .idle           (edge_in_idle)
  );

  // Edge buffers
  // A buffer is either filling or rendering, never both, so the write side
  // of the record input and the read side of the sequencer share its port.
  logic [1:0]  seq_ce;
  logic [7:0]  seq_addr;
  logic [63:0] buf_rdata [2];

  logic [1:0]  buf_ce;
  logic [7:0]  buf_addr [2];

  logic [1:0]  buf_clk;

  assign buf_ce = in_ce | seq_ce;
  assign buf_addr[0] = in_ce[0] ? in_addr : seq_addr;
  assign buf_addr[1] = in_ce[1] ? in_addr : seq_addr;

  // Each macro is clocked only in the cycles it is accessed.
  hb_clock_gate u_edge_buf_gate_0 (
    .clk         (clk),
    .enable      (buf_ce[0]),
    .test_enable (scan_en),
    .gclk        (buf_clk[0])
  );

  hb_clock_gate u_edge_buf_gate_1 (
    .clk         (clk),
    .enable      (buf_ce[1]),
    .test_enable (scan_en),
    .gclk        (buf_clk[1])
  );

  hb_sram_256x64 u_edge_buf_0 (
    .clk   (buf_clk[0]),
    .ce    (buf_ce[0]),
    .we    (in_we[0]),
    .addr  (buf_addr[0]),
    .wdata (in_wdata),
    .rdata (buf_rdata[0])
  );

  hb_sram_256x64 u_edge_buf_1 (
    .clk   (buf_clk[1]),
    .ce    (buf_ce[1]),
    .we    (in_we[1]),
    .addr  (buf_addr[1]),
    .wdata (in_wdata),
    .rdata (buf_rdata[1])
  );

  // Sequencer
  logic             credit_return;
  logic             pass_issued;
  logic             empty_pass;
  logic             empty_first;
  logic             empty_done;
  logic             bc_valid;
  logic             bc_first;
  logic             bc_last;
  logic [4:0]       bc_pass;
  logic [63:0]      bc_record;
  logic             bc_tbl_we;
  logic             bc_tbl_re;
  logic [8:0]       bc_tbl_addr;
  logic [1:0]       bc_tbl_lane;
  logic             seq_idle;

  hb_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tile_valid    (tile_valid),
    .tile_buffer   (tile_buffer),
    .tile_count    (tile_count),
    .tile_accept   (tile_accept),
    .buf_release   (buf_release),
    .buf_ce        (seq_ce),
    .buf_addr      (seq_addr),
    .buf_rdata0    (buf_rdata[0]),
    .buf_rdata1    (buf_rdata[1]),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_addr      (tbl_addr),
    .tbl_lane      (tbl_lane),
    .tbl_wdata     (tbl_wdata),
    .credit_return (credit_return),
    .pass_issued   (pass_issued),
    .empty_pass    (empty_pass),
    .empty_first   (empty_first),
    .empty_done    (empty_done),
    .bc_valid      (bc_valid),
    .bc_first      (bc_first),
    .bc_last       (bc_last),
    .bc_pass       (bc_pass),
    .bc_record     (bc_record),
    .bc_tbl_we     (bc_tbl_we),
    .bc_tbl_re     (bc_tbl_re),
    .bc_tbl_addr   (bc_tbl_addr),
    .bc_tbl_lane   (bc_tbl_lane),
    .idle          (seq_idle)
  );

  // Pixel lanes
  logic [LANES-1:0]    res_valid;
  logic [LANES*24-1:0] res_acc;
  logic [LANES-1:0]    lane_busy;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    hb_lane #(
      .LANES (LANES),
      .LANE  (k)
    ) u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .bc_valid    (bc_valid),
      .bc_first    (bc_first),
      .bc_last     (bc_last),
      .bc_pass     (bc_pass),
      .bc_record   (bc_record),
      .bc_tbl_we   (bc_tbl_we),
      .bc_tbl_re   (bc_tbl_re),
      .bc_tbl_addr (bc_tbl_addr),
      .bc_tbl_lane (bc_tbl_lane),
      .res_valid   (res_valid[k]),
      .res_acc     (res_acc[24*k +: 24]),
      .tbl_rvalid  (tbl_rvalid[k]),
      .tbl_rdata   (tbl_rdata[64*k +: 64]),
      .busy        (lane_busy[k])
    );
  end

  // Output stage
  // The lanes run in lockstep, so lane 0's result strobe stands for all.
  logic out_idle;

  hb_out_stage #(
    .LANES (LANES)
  ) u_out_stage (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_n_port    (core_rst_n_port),
    .scan_en       (scan_en),
    .res_valid     (res_valid[0]),
    .res_acc       (res_acc),
    .pass_issued   (pass_issued),
    .empty_pass    (empty_pass),
    .empty_first   (empty_first),
    .empty_done    (empty_done),
    .gain          (gain),
    .gain_booth    (gain_booth),
    .offset        (offset),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tlast     (pix_tlast),
    .pix_tready    (pix_tready),
    .credit_return (credit_return),
    .idle          (out_idle)
  );

  assign engine_idle = edge_in_idle & seq_idle & ~(|lane_busy) & out_idle;

  // Scan chains are stitched in the layout; the outputs stay low until then.
  assign scan_out = '0;

endmodule

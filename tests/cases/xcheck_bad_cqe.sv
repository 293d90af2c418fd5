module cqe (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         sd_rst_n,
  input  logic         reg_rst_n,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // NVME SUBMISSION AND COMPLETION
  input  logic         sq_valid,
  output logic         sq_ready,
  input  logic [127:0] sq_data,
  output logic         cq_valid,
  input  logic         cq_ready,
  output logic [127:0] cq_data,

  // POINTER TABLE
  input  logic         ptr_rd_valid,
  output logic         ptr_rd_ready,
  input  logic [7:0]   ptr_rd_tag,
  input  logic [2:0]   ptr_rd_index,
  output logic         ptr_rsp_valid,
  output logic [63:0]  ptr_rsp_data,
  input  logic         ptr_wr_valid,
  output logic         ptr_wr_ready,
  input  logic [7:0]   ptr_wr_tag,
  input  logic [2:0]   ptr_wr_index,
  input  logic [63:0]  ptr_wr_data,

  // SD DATA TO AND FROM THE DMA NEIGHBOR
  input  logic         sdd_tx_valid,
  output logic         sdd_tx_ready,
  input  logic [63:0]  sdd_tx_data,
  output logic         sdd_rx_valid,
  input  logic         sdd_rx_ready,
  output logic [63:0]  sdd_rx_data,
  output logic         sdd_rx_error,
  output logic         sdd_rx_abort,

  // FLASH PORTS
  output logic [3:0]   fl_req_valid,
  input  logic [3:0]   fl_req_ready,
  output logic [255:0] fl_req_data,
  input  logic [3:0]   fl_cpl_valid,
  output logic [3:0]   fl_cpl_ready,
  input  logic [63:0]  fl_cpl_data,

  // REGISTER PORT
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [5:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,
  output logic         csr_ack,

  // SD PADS
  input  logic         sd_pad_clk,
  inout  wire          sd_pad_cmd,
  inout  wire  [3:0]   sd_pad_dat
);

  // An engine stand-in whose sq_ready flop has no reset, so that it stays unknown.
  logic ready_q;
  always_ff @(posedge core_clk)
    if (sq_valid)
      ready_q <= 1'b1;

  assign sq_ready = ready_q;
  assign scan_out = '0;
  assign cq_valid = 1'b0;
  assign cq_data = '0;
  assign ptr_rd_ready = 1'b0;
  assign ptr_rsp_valid = 1'b0;
  assign ptr_rsp_data = '0;
  assign ptr_wr_ready = 1'b0;
  assign sdd_tx_ready = 1'b0;
  assign sdd_rx_valid = 1'b0;
  assign sdd_rx_data = '0;
  assign sdd_rx_error = 1'b0;
  assign sdd_rx_abort = 1'b0;
  assign fl_req_valid = '0;
  assign fl_req_data = '0;
  assign fl_cpl_ready = '0;
  assign csr_rdata = '0;
  assign csr_ack = csr_req;

  logic       sd_clk;
  logic       rx_cmd;
  logic [3:0] rx_dat;
  sdphy u_phy (
    .pad_clk   (sd_pad_clk),
    .pad_cmd   (sd_pad_cmd),
    .pad_dat   (sd_pad_dat),
    .sd_clk    (sd_clk),
    .rx_cmd    (rx_cmd),
    .rx_dat    (rx_dat),
    .tx_cmd    (1'b0),
    .tx_cmd_oe (1'b0),
    .tx_dat    (4'd0),
    .tx_dat_oe (1'b0)
  );

endmodule

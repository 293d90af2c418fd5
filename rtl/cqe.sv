// Top level of the SD Express command-queue engine.
module cqe
  import cqe_pkg::*;
(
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

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_core_gated;
  logic clk_sd;
  logic clk_reg;
  logic rst_core_n;
  logic rst_sd_n;
  logic rst_reg_n;
  logic core_wake;
  logic core_idle;
  logic phy_sd_clk;

  // UNIT BUSY FLAGS
  logic order_busy;
  logic backend_busy;
  logic complete_busy;
  logic nvme_busy;
  logic context_busy;
  logic pointer_busy;
  logic sdlink_busy;
  logic mode_busy;
  logic regs_wake;
  logic entry_open;
  logic pointer_wake;
  logic sdlink_wake;
  logic backend_wake;
  logic cmd_fifo_wake;
  logic status_fifo_wake;
  logic rx_fifo_wake;
  logic tx_fifo_wake;

  // REGISTER ACCESS
  logic        reg_valid;
  logic        reg_write;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;

  // MODE AND ABORT
  logic             switching;
  logic             mode_pcie;
  logic             sd_stop;
  logic             enable;
  logic             cpl_enable;
  logic             abort_valid;
  logic [TAG_W-1:0] abort_tag;
  logic             abort_all;
  logic             abort_sd_only;
  logic             admit_aborted;
  logic             abort_q_valid;
  logic             abort_q_all;
  logic             abort_q_sd_only;
  logic             desc_aborted;
  logic             sd_abort_valid;
  logic [TAG_W-1:0] sd_abort_tag;
  logic             sd_abort_all;
  logic             sd_side_reset;
  logic             core_side_reset;
  logic             sd_quiet;

  // ORDERING TABLE STATUS
  logic [7:0]  active_count;
  logic [7:0]  credit_count;
  logic        admit_pending;
  logic        sd_active;
  logic        order_abort_busy;
  logic [31:0] task_count;
  logic [15:0] flash_error_count;
  logic [15:0] drop_count;

  // CREDITS AND TAGS
  logic             credit_avail;
  logic             nvme_credit_take;
  logic             sdlink_credit_take;
  logic             tag_avail;
  logic             tag_reserve;
  logic [TAG_W-1:0] free_tag;
  logic             tag_take;
  logic [TAG_W-1:0] tag_take_tag;
  logic             tag_free_valid;
  logic [TAG_W-1:0] tag_free_tag;

  // CONTEXT AND POINTER WRITES
  logic                nv_ctx_wr_valid;
  logic [TAG_W-1:0]    nv_ctx_wr_tag;
  logic [255:0]        nv_ctx_wr_data;
  logic                ptr_fe_valid;
  logic [TAG_W-1:0]    ptr_fe_tag;
  logic [63:0]         ptr_fe_prp1;
  logic [63:0]         ptr_fe_prp2;
  logic                sd_ctx_wr_req;
  logic                sd_ctx_wr_ack;
  logic [4:0]          sd_ctx_wr_task;
  logic                sd_ctx_wr_write;
  logic [BLOCKS_W-1:0] sd_ctx_wr_blocks;
  logic [LBA_W-1:0]    sd_ctx_wr_lba;

  // CONTEXT READS
  logic                fw_rd_req;
  logic                fw_rd_ack;
  logic [TAG_W-1:0]    fw_rd_tag;
  logic                fw_rsp_valid;
  logic [255:0]        fw_rsp_data;
  logic                cpl_rd_req;
  logic                cpl_rd_ack;
  logic [TAG_W-1:0]    cpl_rd_tag;
  logic                cpl_rsp_valid;
  logic [255:0]        cpl_rsp_data;
  logic                exe_rd_req;
  logic                exe_rd_ack;
  logic [4:0]          exe_rd_task;
  logic                exe_pending;
  logic                sd_desc_valid;
  logic [TAG_W-1:0]    sd_desc_tag;
  logic [LBA_W-1:0]    sd_desc_lba;
  logic [BLOCKS_W-1:0] sd_desc_blocks;
  logic                sd_desc_write;

  // DESCRIPTOR
  logic                desc_valid;
  logic [TAG_W-1:0]    desc_tag;
  logic [LBA_W-1:0]    desc_lba;
  logic [BLOCKS_W-1:0] desc_blocks;
  logic                desc_write;
  logic                desc_sd;

  // RELEASE
  logic             rel_valid;
  logic             rel_ready;
  logic [TAG_W-1:0] rel_tag;
  logic             rel_sd;
  logic [1:0]       rel_status;

  // DISPATCH AND REQUEST COUNTS
  logic                               split_free;
  logic                               disp_valid;
  logic [SLOT_W-1:0]                  disp_slot;
  logic [TAG_W-1:0]                   disp_tag;
  logic [LBA_W-1:0]                   disp_lba;
  logic [BLOCKS_W-1:0]                disp_blocks;
  logic                               disp_write;
  logic                               disp_sd;
  logic                               inc_valid;
  logic [SLOT_W-1:0]                  inc_slot;
  logic [2:0]                         inc_count;
  logic                               done_valid;
  logic [SLOT_W-1:0]                  done_slot;
  logic [7:0]                         dec_valid;
  logic [7:0][SLOT_W-1:0]             dec_slot;
  logic [3:0]                         dec_error;
  logic [ORDER_DEPTH-1:0]             entry_valid;
  logic [ORDER_DEPTH-1:0][TAG_W-1:0]  entry_tag;
  logic [ORDER_DEPTH-1:0]             entry_aborted;
  logic [ORDER_DEPTH-1:0]             entry_pending;

  // SD STATUS QUEUE
  logic                   sds_valid;
  logic                   sds_ready;
  logic [SD_STATUS_W-1:0] sds_data;

  // SD CROSSINGS
  logic                   cmd_wr_valid;
  logic                   cmd_wr_ready;
  logic [SD_CMD_W-1:0]    cmd_wr_data;
  logic                   cmd_rd_valid;
  logic                   cmd_rd_ready;
  logic [SD_CMD_W-1:0]    cmd_rd_data;
  logic                   cmd_rd_flush;
  logic                   cmd_rd_blocked;
  logic                   st_wr_valid;
  logic                   st_wr_ready;
  logic [SD_STATUS_W-1:0] st_wr_data;
  logic                   st_wr_flush;
  logic                   st_wr_blocked;
  logic                   st_rd_valid;
  logic                   st_rd_ready;
  logic [SD_STATUS_W-1:0] st_rd_data;
  logic                   rx_wr_valid;
  logic                   rx_wr_ready;
  logic                   rx_wr_blocked;
  logic [SD_RX_W-1:0]     rx_wr_data;
  logic                   rx_rd_valid;
  logic                   rx_rd_ready;
  logic [SD_RX_W-1:0]     rx_rd_data;
  logic                   rx_rd_flush;
  logic                   rx_rd_blocked;
  logic                   tx_wr_valid;
  logic                   tx_wr_ready;
  logic [SD_TX_W-1:0]     tx_wr_data;
  logic                   tx_wr_flush;
  logic                   tx_wr_blocked;
  logic                   tx_rd_valid;
  logic                   tx_rd_ready;
  logic [SD_TX_W-1:0]     tx_rd_data;

  // PHY CORE SIDE
  logic       phy_rx_cmd;
  logic [3:0] phy_rx_dat;
  logic       sd_tx_cmd;
  logic       sd_tx_cmd_oe;
  logic [3:0] sd_tx_dat;
  logic       sd_tx_dat_oe;
  logic       phy_tx_cmd_oe;
  logic       phy_tx_dat_oe;

  // CLOCKS, RESETS AND CORE GATE
  // Only the synchronizers, the register handshake, the port valid registers, beats 0
  // and 1 of the submission port and the flash completion inputs stay on the free clock.
  // Every term below comes from a flop, so no port input reaches the gate enable in one
  // cycle.
  assign core_wake = order_busy | backend_busy | complete_busy | nvme_busy | context_busy
                   | pointer_busy | sdlink_busy | mode_busy
                   | regs_wake | cmd_fifo_wake | status_fifo_wake | rx_fifo_wake | tx_fifo_wake
                   | entry_open | pointer_wake | sdlink_wake | backend_wake;

  cqe_clocks u_clocks (
    .core_clk       (core_clk),
    .phy_sd_clk     (phy_sd_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .sd_rst_n       (sd_rst_n),
    .reg_rst_n      (reg_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .core_wake      (core_wake),
    .clk_core       (clk_core),
    .clk_core_gated (clk_core_gated),
    .core_idle      (core_idle),
    .clk_sd         (clk_sd),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_sd_n       (rst_sd_n),
    .rst_reg_n      (rst_reg_n)
  );

  // REGISTER PORT
  cqe_regs u_regs (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .core_wake  (regs_wake),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata),
    .csr_ack    (csr_ack),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_done   (reg_done),
    .reg_rdata  (reg_rdata)
  );

  // MODE AND ABORT
  cqe_mode u_mode (
    .clk               (clk_core_gated),
    .rst_n             (rst_core_n),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_done          (reg_done),
    .reg_rdata         (reg_rdata),
    .ctx_rd_req        (fw_rd_req),
    .ctx_rd_ack        (fw_rd_ack),
    .ctx_rd_tag        (fw_rd_tag),
    .ctx_rsp_valid     (fw_rsp_valid),
    .ctx_rsp_data      (fw_rsp_data),
    .sd_abort_valid    (sd_abort_valid),
    .sd_abort_tag      (sd_abort_tag),
    .sd_abort_all      (sd_abort_all),
    .sd_side_reset     (sd_side_reset),
    .sd_quiet          (sd_quiet),
    .active_count      (active_count),
    .credit_count      (credit_count),
    .admit_pending     (admit_pending),
    .sd_active         (sd_active),
    .order_abort_busy  (order_abort_busy),
    .task_count        (task_count),
    .flash_error_count (flash_error_count),
    .drop_count        (drop_count),
    .abort_valid       (abort_valid),
    .abort_tag         (abort_tag),
    .abort_all         (abort_all),
    .abort_sd_only     (abort_sd_only),
    .switching         (switching),
    .mode_pcie         (mode_pcie),
    .sd_stop           (sd_stop),
    .enable            (enable),
    .cpl_enable        (cpl_enable),
    .busy              (mode_busy)
  );

  // NVME FRONT END
  cqe_nvme u_nvme (
    .clk             (clk_core_gated),
    .clk_free        (clk_core),
    .rst_n           (rst_core_n),
    .core_idle       (core_idle),
    .sq_valid        (sq_valid),
    .sq_ready        (sq_ready),
    .sq_data         (sq_data),
    .mode_pcie       (mode_pcie),
    .enable          (enable),
    .abort_q_valid   (abort_q_valid),
    .abort_q_all     (abort_q_all),
    .abort_q_sd_only (abort_q_sd_only),
    .admit_aborted   (admit_aborted),
    .credit_avail    (credit_avail),
    .credit_take     (nvme_credit_take),
    .tag_avail       (tag_avail),
    .tag_reserve     (tag_reserve),
    .free_tag        (free_tag),
    .tag_take        (tag_take),
    .tag_take_tag    (tag_take_tag),
    .ctx_wr_valid    (nv_ctx_wr_valid),
    .ctx_wr_tag      (nv_ctx_wr_tag),
    .ctx_wr_data     (nv_ctx_wr_data),
    .ptr_fe_valid    (ptr_fe_valid),
    .ptr_fe_tag      (ptr_fe_tag),
    .ptr_fe_prp1     (ptr_fe_prp1),
    .ptr_fe_prp2     (ptr_fe_prp2),
    .exe_pending     (exe_pending),
    .sd_desc_valid   (sd_desc_valid),
    .sd_desc_tag     (sd_desc_tag),
    .sd_desc_lba     (sd_desc_lba),
    .sd_desc_blocks  (sd_desc_blocks),
    .sd_desc_write   (sd_desc_write),
    .desc_valid      (desc_valid),
    .desc_tag        (desc_tag),
    .desc_lba        (desc_lba),
    .desc_blocks     (desc_blocks),
    .desc_write      (desc_write),
    .desc_sd         (desc_sd),
    .entry_open      (entry_open),
    .busy            (nvme_busy)
  );

  // CONTEXT STORE
  cqe_context u_context (
    .clk            (clk_core_gated),
    .rst_n          (rst_core_n),
    .free_tag       (free_tag),
    .tag_avail      (tag_avail),
    .tag_reserve    (tag_reserve),
    .tag_take       (tag_take),
    .tag_take_tag   (tag_take_tag),
    .tag_free_valid (tag_free_valid),
    .tag_free_tag   (tag_free_tag),
    .nv_wr_valid    (nv_ctx_wr_valid),
    .nv_wr_tag      (nv_ctx_wr_tag),
    .nv_wr_data     (nv_ctx_wr_data),
    .sd_wr_req      (sd_ctx_wr_req),
    .sd_wr_ack      (sd_ctx_wr_ack),
    .sd_wr_task     (sd_ctx_wr_task),
    .sd_wr_write    (sd_ctx_wr_write),
    .sd_wr_blocks   (sd_ctx_wr_blocks),
    .sd_wr_lba      (sd_ctx_wr_lba),
    .cpl_rd_req     (cpl_rd_req),
    .cpl_rd_ack     (cpl_rd_ack),
    .cpl_rd_tag     (cpl_rd_tag),
    .cpl_rsp_valid  (cpl_rsp_valid),
    .cpl_rsp_data   (cpl_rsp_data),
    .exe_rd_req     (exe_rd_req),
    .exe_rd_ack     (exe_rd_ack),
    .exe_rd_task    (exe_rd_task),
    .sd_desc_valid  (sd_desc_valid),
    .sd_desc_tag    (sd_desc_tag),
    .sd_desc_lba    (sd_desc_lba),
    .sd_desc_blocks (sd_desc_blocks),
    .sd_desc_write  (sd_desc_write),
    .fw_rd_req      (fw_rd_req),
    .fw_rd_ack      (fw_rd_ack),
    .fw_rd_tag      (fw_rd_tag),
    .fw_rsp_valid   (fw_rsp_valid),
    .fw_rsp_data    (fw_rsp_data),
    .busy           (context_busy)
  );

  // POINTER TABLE
  cqe_pointer u_pointer (
    .clk           (clk_core_gated),
    .clk_free      (clk_core),
    .rst_n         (rst_core_n),
    .core_idle     (core_idle),
    .ptr_rd_valid  (ptr_rd_valid),
    .ptr_rd_ready  (ptr_rd_ready),
    .ptr_rd_tag    (ptr_rd_tag),
    .ptr_rd_index  (ptr_rd_index),
    .ptr_rsp_valid (ptr_rsp_valid),
    .ptr_rsp_data  (ptr_rsp_data),
    .ptr_wr_valid  (ptr_wr_valid),
    .ptr_wr_ready  (ptr_wr_ready),
    .ptr_wr_tag    (ptr_wr_tag),
    .ptr_wr_index  (ptr_wr_index),
    .ptr_wr_data   (ptr_wr_data),
    .ptr_fe_valid  (ptr_fe_valid),
    .ptr_fe_tag    (ptr_fe_tag),
    .ptr_fe_prp1   (ptr_fe_prp1),
    .ptr_fe_prp2   (ptr_fe_prp2),
    .port_wake     (pointer_wake),
    .busy          (pointer_busy)
  );

  // ORDERING TABLE
  cqe_order u_order (
    .clk             (clk_core_gated),
    .rst_n           (rst_core_n),
    .core_idle       (core_idle),
    .desc_valid      (desc_valid),
    .desc_tag        (desc_tag),
    .desc_lba        (desc_lba),
    .desc_blocks     (desc_blocks),
    .desc_write      (desc_write),
    .desc_sd         (desc_sd),
    .credit_avail    (credit_avail),
    .credit_take     (nvme_credit_take | sdlink_credit_take),
    .rel_valid       (rel_valid),
    .rel_ready       (rel_ready),
    .rel_tag         (rel_tag),
    .rel_sd          (rel_sd),
    .rel_status      (rel_status),
    .abort_valid     (abort_valid),
    .abort_tag       (abort_tag),
    .abort_all       (abort_all),
    .abort_sd_only   (abort_sd_only),
    .admit_aborted   (admit_aborted),
    .sd_stop         (sd_stop),
    .abort_q_valid   (abort_q_valid),
    .abort_q_all     (abort_q_all),
    .abort_q_sd_only (abort_q_sd_only),
    .desc_aborted    (desc_aborted),
    .split_free      (split_free),
    .disp_valid      (disp_valid),
    .disp_slot       (disp_slot),
    .disp_tag        (disp_tag),
    .disp_lba        (disp_lba),
    .disp_blocks     (disp_blocks),
    .disp_write      (disp_write),
    .disp_sd         (disp_sd),
    .inc_valid       (inc_valid),
    .inc_slot        (inc_slot),
    .inc_count       (inc_count),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .dec_valid       (dec_valid),
    .dec_slot        (dec_slot),
    .dec_error       (dec_error),
    .entry_valid     (entry_valid),
    .entry_tag       (entry_tag),
    .entry_aborted   (entry_aborted),
    .entry_pending   (entry_pending),
    .active_count    (active_count),
    .credit_count    (credit_count),
    .admit_pending   (admit_pending),
    .sd_active       (sd_active),
    .abort_busy      (order_abort_busy),
    .task_count      (task_count),
    .busy            (order_busy)
  );

  // BACK END AND FLASH PORTS
  cqe_backend u_backend (
    .clk               (clk_core_gated),
    .clk_free          (clk_core),
    .rst_n             (rst_core_n),
    .core_idle         (core_idle),
    .split_free        (split_free),
    .disp_valid        (disp_valid),
    .disp_slot         (disp_slot),
    .disp_tag          (disp_tag),
    .disp_lba          (disp_lba),
    .disp_blocks       (disp_blocks),
    .disp_write        (disp_write),
    .disp_sd           (disp_sd),
    .entry_valid       (entry_valid),
    .entry_tag         (entry_tag),
    .entry_aborted     (entry_aborted),
    .entry_pending     (entry_pending),
    .inc_valid         (inc_valid),
    .inc_slot          (inc_slot),
    .inc_count         (inc_count),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .dec_valid         (dec_valid),
    .dec_slot          (dec_slot),
    .dec_error         (dec_error),
    .cpl_enable        (cpl_enable),
    .fl_req_valid      (fl_req_valid),
    .fl_req_ready      (fl_req_ready),
    .fl_req_data       (fl_req_data),
    .fl_cpl_valid      (fl_cpl_valid),
    .fl_cpl_ready      (fl_cpl_ready),
    .fl_cpl_data       (fl_cpl_data),
    .flash_error_count (flash_error_count),
    .drop_count        (drop_count),
    .port_wake         (backend_wake),
    .busy              (backend_busy)
  );

  // COMPLETIONS
  cqe_complete u_complete (
    .clk            (clk_core_gated),
    .rst_n          (rst_core_n),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .rel_tag        (rel_tag),
    .rel_sd         (rel_sd),
    .rel_status     (rel_status),
    .ctx_rd_req     (cpl_rd_req),
    .ctx_rd_ack     (cpl_rd_ack),
    .ctx_rd_tag     (cpl_rd_tag),
    .ctx_rsp_valid  (cpl_rsp_valid),
    .ctx_rsp_data   (cpl_rsp_data[23:0]),
    .tag_free_valid (tag_free_valid),
    .tag_free_tag   (tag_free_tag),
    .cq_valid       (cq_valid),
    .cq_ready       (cq_ready),
    .cq_data        (cq_data),
    .switching      (switching),
    .mode_pcie      (mode_pcie),
    .sds_valid      (sds_valid),
    .sds_ready      (sds_ready),
    .sds_data       (sds_data),
    .busy           (complete_busy)
  );

  // SD LINK, CORE SIDE
  cqe_sdlink u_sdlink (
    .clk            (clk_core_gated),
    .clk_free       (clk_core),
    .rst_n          (rst_core_n),
    .core_idle      (core_idle),
    .switching      (switching),
    .mode_pcie      (mode_pcie),
    .enable         (enable),
    .cpl_enable     (cpl_enable),
    .sd_quiet       (sd_quiet),
    .cmd_rd_valid   (cmd_rd_valid),
    .cmd_rd_ready   (cmd_rd_ready),
    .cmd_rd_data    (cmd_rd_data),
    .cmd_rd_flush   (cmd_rd_flush),
    .cmd_rd_blocked (cmd_rd_blocked),
    .st_wr_valid    (st_wr_valid),
    .st_wr_ready    (st_wr_ready),
    .st_wr_data     (st_wr_data),
    .st_wr_flush    (st_wr_flush),
    .st_wr_blocked  (st_wr_blocked),
    .rx_rd_valid    (rx_rd_valid),
    .rx_rd_ready    (rx_rd_ready),
    .rx_rd_data     (rx_rd_data),
    .rx_rd_flush    (rx_rd_flush),
    .rx_rd_blocked  (rx_rd_blocked),
    .tx_wr_valid    (tx_wr_valid),
    .tx_wr_ready    (tx_wr_ready),
    .tx_wr_data     (tx_wr_data),
    .tx_wr_flush    (tx_wr_flush),
    .tx_wr_blocked  (tx_wr_blocked),
    .sdd_tx_valid   (sdd_tx_valid),
    .sdd_tx_ready   (sdd_tx_ready),
    .sdd_tx_data    (sdd_tx_data),
    .sdd_rx_valid   (sdd_rx_valid),
    .sdd_rx_ready   (sdd_rx_ready),
    .sdd_rx_data    (sdd_rx_data),
    .sdd_rx_error   (sdd_rx_error),
    .sdd_rx_abort   (sdd_rx_abort),
    .credit_avail   (credit_avail),
    .credit_take    (sdlink_credit_take),
    .ctx_wr_req     (sd_ctx_wr_req),
    .ctx_wr_ack     (sd_ctx_wr_ack),
    .ctx_wr_task    (sd_ctx_wr_task),
    .ctx_wr_write   (sd_ctx_wr_write),
    .ctx_wr_blocks  (sd_ctx_wr_blocks),
    .ctx_wr_lba     (sd_ctx_wr_lba),
    .exe_rd_req     (exe_rd_req),
    .exe_rd_ack     (exe_rd_ack),
    .exe_rd_task    (exe_rd_task),
    .exe_pending    (exe_pending),
    .sd_desc_valid  (sd_desc_valid),
    .sd_desc_tag    (sd_desc_tag),
    .sd_desc_blocks (sd_desc_blocks),
    .sd_desc_write  (sd_desc_write),
    .abort_valid    (abort_valid),
    .abort_tag      (abort_tag),
    .abort_all      (abort_all),
    .desc_aborted   (desc_aborted),
    .sd_abort_valid (sd_abort_valid),
    .sd_abort_tag   (sd_abort_tag),
    .sd_abort_all   (sd_abort_all),
    .sd_side_reset  (sd_side_reset),
    .sds_valid      (sds_valid),
    .sds_ready      (sds_ready),
    .sds_data       (sds_data),
    .port_wake      (sdlink_wake),
    .busy           (sdlink_busy)
  );

  // SD CROSSINGS
  cqe_async_fifo #(.WIDTH(SD_CMD_W), .DEPTH_LOG2(2)) u_cmd_fifo (
    .wr_clk      (clk_sd),
    .wr_sync_clk (clk_sd),
    .wr_rst_n    (rst_sd_n),
    .wr_flush    (1'b0),
    .wr_valid    (cmd_wr_valid),
    .wr_ready    (cmd_wr_ready),
    .wr_data     (cmd_wr_data),
    .wr_blocked  (),
    .wr_wake     (),
    .wr_flushed  (core_side_reset),
    .rd_clk      (clk_core_gated),
    .rd_sync_clk (clk_core),
    .rd_rst_n    (rst_core_n),
    .rd_flush    (cmd_rd_flush),
    .rd_valid    (cmd_rd_valid),
    .rd_ready    (cmd_rd_ready),
    .rd_data     (cmd_rd_data),
    .rd_blocked  (cmd_rd_blocked),
    .rd_wake     (cmd_fifo_wake),
    .rd_flushed  ()
  );

  cqe_async_fifo #(.WIDTH(SD_STATUS_W), .DEPTH_LOG2(2)) u_status_fifo (
    .wr_clk      (clk_core_gated),
    .wr_sync_clk (clk_core),
    .wr_rst_n    (rst_core_n),
    .wr_flush    (st_wr_flush),
    .wr_valid    (st_wr_valid),
    .wr_ready    (st_wr_ready),
    .wr_data     (st_wr_data),
    .wr_blocked  (st_wr_blocked),
    .wr_wake     (status_fifo_wake),
    .wr_flushed  (),
    .rd_clk      (clk_sd),
    .rd_sync_clk (clk_sd),
    .rd_rst_n    (rst_sd_n),
    .rd_flush    (1'b0),
    .rd_valid    (st_rd_valid),
    .rd_ready    (st_rd_ready),
    .rd_data     (st_rd_data),
    .rd_blocked  (),
    .rd_wake     (),
    .rd_flushed  ()
  );

  cqe_async_fifo #(.WIDTH(SD_RX_W), .DEPTH_LOG2(3)) u_rx_fifo (
    .wr_clk      (clk_sd),
    .wr_sync_clk (clk_sd),
    .wr_rst_n    (rst_sd_n),
    .wr_flush    (1'b0),
    .wr_valid    (rx_wr_valid),
    .wr_ready    (rx_wr_ready),
    .wr_data     (rx_wr_data),
    .wr_blocked  (rx_wr_blocked),
    .wr_wake     (),
    .wr_flushed  (),
    .rd_clk      (clk_core_gated),
    .rd_sync_clk (clk_core),
    .rd_rst_n    (rst_core_n),
    .rd_flush    (rx_rd_flush),
    .rd_valid    (rx_rd_valid),
    .rd_ready    (rx_rd_ready),
    .rd_data     (rx_rd_data),
    .rd_blocked  (rx_rd_blocked),
    .rd_wake     (rx_fifo_wake),
    .rd_flushed  ()
  );

  cqe_async_fifo #(.WIDTH(SD_TX_W), .DEPTH_LOG2(3)) u_tx_fifo (
    .wr_clk      (clk_core_gated),
    .wr_sync_clk (clk_core),
    .wr_rst_n    (rst_core_n),
    .wr_flush    (tx_wr_flush),
    .wr_valid    (tx_wr_valid),
    .wr_ready    (tx_wr_ready),
    .wr_data     (tx_wr_data),
    .wr_blocked  (tx_wr_blocked),
    .wr_wake     (tx_fifo_wake),
    .wr_flushed  (),
    .rd_clk      (clk_sd),
    .rd_sync_clk (clk_sd),
    .rd_rst_n    (rst_sd_n),
    .rd_flush    (1'b0),
    .rd_valid    (tx_rd_valid),
    .rd_ready    (tx_rd_ready),
    .rd_data     (tx_rd_data),
    .rd_blocked  (),
    .rd_wake     (),
    .rd_flushed  ()
  );

  // SD FRONT END
  cqe_sd u_sd (
    .clk_sd       (clk_sd),
    .rst_sd_n     (rst_sd_n),
    .core_reset   (core_side_reset),
    .rx_cmd       (phy_rx_cmd),
    .rx_dat       (phy_rx_dat),
    .tx_cmd       (sd_tx_cmd),
    .tx_cmd_oe    (sd_tx_cmd_oe),
    .tx_dat       (sd_tx_dat),
    .tx_dat_oe    (sd_tx_dat_oe),
    .cmd_valid    (cmd_wr_valid),
    .cmd_ready    (cmd_wr_ready),
    .cmd_data     (cmd_wr_data),
    .status_valid (st_rd_valid),
    .status_ready (st_rd_ready),
    .status_data  (st_rd_data),
    .rxd_valid    (rx_wr_valid),
    .rxd_ready    (rx_wr_ready),
    .rxd_blocked  (rx_wr_blocked),
    .rxd_data     (rx_wr_data),
    .txd_valid    (tx_rd_valid),
    .txd_ready    (tx_rd_ready),
    .txd_data     (tx_rd_data)
  );

  // PHY TRANSMIT ENABLES
  // The synchronized SD reset asserts without sd_clk, so it forces the enables
  // off at power-up and while the host holds the clock stopped. sd_off is the single
  // flop sd_stop, which equals switching | mode_pcie. That OR could pulse low when the
  // two flops swap on one edge, and the gate acts without sd_clk.
  cqe_tx_gate u_tx_gate (
    .cmd_oe_in    (sd_tx_cmd_oe),
    .dat_oe_in    (sd_tx_dat_oe),
    .sd_rst_n     (rst_sd_n),
    .sd_off       (sd_stop),
    .scan_mode    (scan_mode),
    .cmd_oe_out   (phy_tx_cmd_oe),
    .dat_oe_out   (phy_tx_dat_oe)
  );

  // SD BUS PHY
  sdphy u_phy (
    .pad_clk   (sd_pad_clk),
    .pad_cmd   (sd_pad_cmd),
    .pad_dat   (sd_pad_dat),
    .sd_clk    (phy_sd_clk),
    .rx_cmd    (phy_rx_cmd),
    .rx_dat    (phy_rx_dat),
    .tx_cmd    (sd_tx_cmd),
    .tx_cmd_oe (phy_tx_cmd_oe),
    .tx_dat    (sd_tx_dat),
    .tx_dat_oe (phy_tx_dat_oe)
  );

  // SCAN
  // Chains are stitched in the layout; the outputs stand tied until then.
  assign scan_out = '0;

endmodule

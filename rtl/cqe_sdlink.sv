// Core side of the SD crossings: task commands, status updates and SD data.
module cqe_sdlink
  import cqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // MODE
  input  logic                  switching,
  input  logic                  mode_pcie,
  input  logic                  enable,
  output logic                  sd_quiet,

  // COMMAND CROSSING
  input  logic                  cmd_rd_valid,
  output logic                  cmd_rd_ready,
  input  logic [SD_CMD_W-1:0]   cmd_rd_data,
  output logic                  cmd_rd_flush,
  input  logic                  cmd_rd_blocked,

  // STATUS CROSSING
  output logic                  st_wr_valid,
  input  logic                  st_wr_ready,
  output logic [SD_STATUS_W-1:0] st_wr_data,
  output logic                  st_wr_flush,
  input  logic                  st_wr_blocked,

  // RECEIVE DATA CROSSING
  input  logic                  rx_rd_valid,
  output logic                  rx_rd_ready,
  input  logic [SD_RX_W-1:0]    rx_rd_data,
  output logic                  rx_rd_flush,
  input  logic                  rx_rd_blocked,

  // TRANSMIT DATA CROSSING
  output logic                  tx_wr_valid,
  input  logic                  tx_wr_ready,
  output logic [SD_TX_W-1:0]    tx_wr_data,
  output logic                  tx_wr_flush,
  input  logic                  tx_wr_blocked,

  // SD DATA PORT
  input  logic                  sdd_tx_valid,
  output logic                  sdd_tx_ready,
  input  logic [63:0]           sdd_tx_data,
  output logic                  sdd_rx_valid,
  input  logic                  sdd_rx_ready,
  output logic [63:0]           sdd_rx_data,
  output logic                  sdd_rx_error,
  output logic                  sdd_rx_abort,

  // CREDITS
  input  logic                  credit_avail,
  output logic                  credit_take,

  // CONTEXT
  output logic                  ctx_wr_req,
  input  logic                  ctx_wr_ack,
  output logic [4:0]            ctx_wr_task,
  output logic                  ctx_wr_write,
  output logic [BLOCKS_W-1:0]   ctx_wr_blocks,
  output logic [LBA_W-1:0]      ctx_wr_lba,
  output logic                  exe_rd_req,
  input  logic                  exe_rd_ack,
  output logic [4:0]            exe_rd_task,
  input  logic                  sd_desc_valid,
  input  logic [BLOCKS_W-1:0]   sd_desc_blocks,
  input  logic                  sd_desc_write,

  // ABORTS
  output logic                  sd_abort_valid,
  output logic [TAG_W-1:0]      sd_abort_tag,
  output logic                  sd_abort_all,
  output logic                  sd_side_reset,

  // SD STATUS QUEUE
  input  logic                  sds_valid,
  output logic                  sds_ready,
  input  logic [SD_STATUS_W-1:0] sds_data,

  output logic                  busy
);

  // From the start of a switch on, the crossings are flushed from this side
  // until the next core reset.
  logic flush;
  logic flush_next;

  assign flush_next = switching | mode_pcie;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= flush_next;
    end
  end

  assign cmd_rd_flush = flush;
  assign st_wr_flush  = flush;
  assign rx_rd_flush  = flush;
  assign tx_wr_flush  = flush;

  // COMMAND REGISTER
  logic                cmd_valid;
  logic [13+LBA_W-1:0] cmd;
  logic                cmd_take;
  logic [1:0]          cmd_op;
  logic                cmd_done;
  logic                cmd_valid_next;

  assign cmd_take = cmd_rd_valid & cmd_rd_ready;
  assign cmd_op   = cmd[1:0];

  always_ff @(posedge clk) begin
    if (cmd_take) begin
      cmd <= cmd_rd_data[13+LBA_W-1:0];
    end
  end

  assign ctx_wr_task   = cmd[6:2];
  assign ctx_wr_write  = cmd[7];
  assign ctx_wr_blocks = cmd[12:8];
  assign ctx_wr_lba    = cmd[13 +: LBA_W];
  assign exe_rd_task   = cmd[6:2];

  // EXECUTE
  // An execute starts once a credit is free, then reads its context. Starts
  // are at least five cycles apart, so descriptors keep their four-cycle
  // spacing whatever the context port arbitration does.
  logic       exe_start;
  logic       exe_started;
  logic       exe_pending;
  logic       exe_drop;
  logic [1:0] exe_gap;

  assign exe_start = cmd_valid & (cmd_op == SD_OP_EXECUTE) & ~exe_started & ~flush
                   & enable & credit_avail & (exe_gap == 2'd0) & ~exe_pending;
  assign exe_drop  = cmd_valid & (cmd_op == SD_OP_EXECUTE) & ~exe_started & flush;

  always_comb begin
    cmd_done = 1'b0;
    case (cmd_op)
      SD_OP_QUEUE:   cmd_done = ctx_wr_ack;
      SD_OP_EXECUTE: cmd_done = exe_rd_ack | exe_drop;
      default:       cmd_done = 1'b1;
    endcase
  end

  assign cmd_valid_next = cmd_take | (cmd_valid & ~cmd_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid      <= 1'b0;
      cmd_rd_ready   <= 1'b0;
      ctx_wr_req     <= 1'b0;
      exe_rd_req     <= 1'b0;
      exe_started    <= 1'b0;
      exe_pending    <= 1'b0;
      exe_gap        <= '0;
      credit_take    <= 1'b0;
      sd_abort_valid <= 1'b0;
    end else begin
      cmd_valid    <= cmd_valid_next;
      cmd_rd_ready <= ~cmd_valid_next & ~flush_next;

      if (cmd_take) begin
        ctx_wr_req <= cmd_rd_data[1:0] == SD_OP_QUEUE;
      end else if (ctx_wr_ack) begin
        ctx_wr_req <= 1'b0;
      end

      credit_take <= exe_start;
      if (exe_start) begin
        exe_rd_req  <= 1'b1;
        exe_started <= 1'b1;
        exe_pending <= 1'b1;
      end else begin
        if (exe_rd_ack) begin
          exe_rd_req  <= 1'b0;
          exe_started <= 1'b0;
        end
        if (sd_desc_valid) begin
          exe_pending <= 1'b0;
        end
      end
      if (exe_rd_ack) begin
        exe_gap <= 2'd3;
      end else if (exe_gap != 2'd0) begin
        exe_gap <= exe_gap - 2'd1;
      end

      sd_abort_valid <= cmd_valid & cmd_op[1];
    end
  end

  // ABORTS
  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_op[1]) begin
      sd_abort_tag <= TAG_W'(cmd[6:2]);
      sd_abort_all <= cmd_op == SD_OP_ABORT_ALL;
    end
  end

  // SD SIDE RESET
  // The command crossing blocks its core side while the SD side is in
  // reset or flushing. Seen without a flush of our own, it means the SD
  // domain went through reset.
  logic cmd_blocked_q;
  logic reset_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_blocked_q <= 1'b1;
      sd_side_reset <= 1'b0;
    end else begin
      cmd_blocked_q <= cmd_rd_blocked;
      sd_side_reset <= cmd_rd_blocked & ~cmd_blocked_q & ~flush;
    end
  end

  // RECEIVE DATA
  // rx_remaining counts the beats that SD write transfers still owe the DMA
  // neighbor. When a transfer is cut off by a switch or an SD reset, the
  // rest is sent as zero beats with sdd_rx_abort.
  logic [18:0] rx_remaining;
  logic        rx_count;
  logic        rx_take;
  logic        rx_out_free;
  logic        fill_load;
  logic        fill_mode;
  logic        rx_valid_next;

  assign fill_mode     = flush | reset_fill;
  assign rx_take       = rx_rd_valid & rx_rd_ready;
  assign rx_out_free   = ~sdd_rx_valid | sdd_rx_ready;
  assign fill_load     = fill_mode & (rx_remaining != '0) & rx_out_free & ~rx_take;
  assign rx_valid_next = rx_take | fill_load | (sdd_rx_valid & ~sdd_rx_ready);
  assign rx_count      = (rx_take | fill_load) & (rx_remaining != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_remaining <= '0;
      reset_fill   <= 1'b0;
      sdd_rx_valid <= 1'b0;
      rx_rd_ready  <= 1'b0;
    end else begin
      if (sd_desc_valid && sd_desc_write) begin
        rx_remaining <= rx_remaining + {5'd0, sd_desc_blocks, 9'd0} - 19'(rx_count);
      end else if (rx_count) begin
        rx_remaining <= rx_remaining - 19'd1;
      end
      if (sd_side_reset) begin
        reset_fill <= 1'b1;
      end else if (rx_remaining == '0) begin
        reset_fill <= 1'b0;
      end
      sdd_rx_valid <= rx_valid_next;
      rx_rd_ready  <= ~rx_valid_next & ~flush_next & ~sd_side_reset & ~reset_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_take) begin
      sdd_rx_data  <= rx_rd_data[63:0];
      sdd_rx_error <= rx_rd_data[64];
      sdd_rx_abort <= 1'b0;
    end else if (fill_load) begin
      sdd_rx_data  <= '0;
      sdd_rx_error <= 1'b0;
      sdd_rx_abort <= 1'b1;
    end
  end

  // TRANSMIT DATA
  // During and after a switch every sdd_tx beat is taken and dropped.
  logic tx_take;
  logic tx_valid_next;

  assign tx_take       = sdd_tx_valid & sdd_tx_ready;
  assign tx_valid_next = ~flush & ((tx_take) | (tx_wr_valid & ~tx_wr_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_wr_valid  <= 1'b0;
      sdd_tx_ready <= 1'b0;
    end else begin
      tx_wr_valid  <= tx_valid_next;
      sdd_tx_ready <= flush_next | ~tx_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_take && !flush) begin
      tx_wr_data <= sdd_tx_data;
    end
  end

  // STATUS UPDATES
  logic st_take;
  logic st_valid_next;

  assign st_take       = sds_valid & sds_ready;
  assign st_valid_next = ~flush & (st_take | (st_wr_valid & ~st_wr_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_wr_valid <= 1'b0;
      sds_ready   <= 1'b0;
    end else begin
      st_wr_valid <= st_valid_next;
      sds_ready   <= ~st_valid_next & ~flush_next;
    end
  end

  always_ff @(posedge clk) begin
    if (st_take) begin
      st_wr_data <= sds_data;
    end
  end

  // QUIET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_quiet <= 1'b0;
    end else begin
      sd_quiet <= flush & ~cmd_valid & ~exe_pending & (rx_remaining == '0) & ~sdd_rx_valid
                & cmd_rd_blocked & st_wr_blocked & rx_rd_blocked & tx_wr_blocked;
    end
  end

  assign busy = cmd_valid | exe_pending | credit_take;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && cmd_take) begin
      assert (cmd_rd_data[SD_CMD_W-1:13+LBA_W] == '0);
    end
  end

endmodule

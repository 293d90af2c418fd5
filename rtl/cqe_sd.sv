// SD front end: command-queue commands, queue status and data transfers on sd_clk.
module cqe_sd
  import cqe_pkg::*;
(
  input  logic                   clk_sd,
  input  logic                   rst_sd_n,
  input  logic                   core_reset,     // core reset or switch flush seen at the command crossing

  // PHY
  input  logic                   rx_cmd,
  input  logic [3:0]             rx_dat,
  output logic                   tx_cmd,
  output logic                   tx_cmd_oe,
  output logic [3:0]             tx_dat,
  output logic                   tx_dat_oe,

  // COMMAND CROSSING
  output logic                   cmd_valid,
  input  logic                   cmd_ready,
  output logic [SD_CMD_W-1:0]    cmd_data,

  // STATUS CROSSING
  input  logic                   status_valid,
  output logic                   status_ready,
  input  logic [SD_STATUS_W-1:0] status_data,

  // RECEIVE DATA CROSSING
  output logic                   rxd_valid,
  input  logic                   rxd_ready,
  input  logic                   rxd_blocked,    // crossing in its flush handshake
  output logic [SD_RX_W-1:0]     rxd_data,

  // TRANSMIT DATA CROSSING
  input  logic                   txd_valid,
  output logic                   txd_ready,
  input  logic [SD_TX_W-1:0]     txd_data
);

  localparam logic [5:0] CMD_STATUS        = 6'd13;
  localparam logic [5:0] CMD_ABORT         = 6'd43;
  localparam logic [5:0] CMD_QUEUE_PARAM   = 6'd44;
  localparam logic [5:0] CMD_QUEUE_ADDR    = 6'd45;
  localparam logic [5:0] CMD_EXECUTE_READ  = 6'd46;
  localparam logic [5:0] CMD_EXECUTE_WRITE = 6'd47;
  localparam logic [3:0] CARD_STATE_TRAN   = 4'd4;

  // COMMAND LINE
  logic        command_end, command_ok;
  logic [5:0]  command_index;
  logic [31:0] command_arg;
  logic        response_send, response_busy;
  logic [31:0] response_arg;

  cqe_sd_cmd u_cmd (
    .clk            (clk_sd),
    .rst_n          (rst_sd_n),
    .rx_cmd         (rx_cmd),
    .tx_cmd         (tx_cmd),
    .tx_cmd_oe      (tx_cmd_oe),
    .command_end    (command_end),
    .command_ok     (command_ok),
    .command_index  (command_index),
    .command_arg    (command_arg),
    .response_send  (response_send),
    .response_index (command_index),
    .response_arg   (response_arg),
    .response_busy  (response_busy)
  );

  // QUEUE STATE
  logic [31:0] queued_q;               // task number in use until its status update
  logic [31:0] ready_q;                // queued and not yet executed
  logic [31:0] task_read_q;
  logic [4:0]  task_blocks_q [SD_TASKS];
  logic        param_valid_q;          // CMD44 seen, waiting for CMD45
  logic [4:0]  param_task_q;
  logic        param_read_q;
  logic [4:0]  param_blocks_q;
  logic        crc_error_q;
  logic        illegal_q;
  logic        error_q;

  // TRANSFER STATE
  logic        transfer_q;
  logic        transfer_read_q;
  logic [4:0]  transfer_task_q;
  logic [7:0]  transfer_left_q;        // SD blocks of 512 bytes still to move
  logic        block_done, transfer_stop;

  // COMMAND WORD
  logic                cmd_valid_q;
  logic [SD_CMD_W-1:0] cmd_data_q;

  // DECODE
  logic [4:0]  arg_task;
  logic        slot_free, blocks_ok;
  logic        is_status, is_abort, is_param, is_addr, is_read, is_write;
  logic        legal, legal_abort, legal_param, legal_addr, legal_read, legal_write;
  logic        accept, send_status;
  logic        tasks_lost;
  logic        abort_all, abort_one, abort_hits_transfer;
  logic [31:0] card_status;

  assign arg_task  = command_arg[20:16];
  assign slot_free = !cmd_valid_q || cmd_ready;
  assign blocks_ok = command_arg[15:0] != 16'd0 && command_arg[15:0] <= 16'd16;

  assign is_status = command_index == CMD_STATUS;
  assign is_abort  = command_index == CMD_ABORT;
  assign is_param  = command_index == CMD_QUEUE_PARAM;
  assign is_addr   = command_index == CMD_QUEUE_ADDR;
  assign is_read   = command_index == CMD_EXECUTE_READ;
  assign is_write  = command_index == CMD_EXECUTE_WRITE;

  assign legal_abort = (command_arg[3:0] == 4'd1 || command_arg[3:0] == 4'd2) && slot_free;
  assign legal_param = !queued_q[arg_task] && blocks_ok;
  assign legal_addr  = param_valid_q && !queued_q[param_task_q] && slot_free;
  assign legal_read  = ready_q[arg_task] && task_read_q[arg_task] && !transfer_q && slot_free;
  assign legal_write = ready_q[arg_task] && !task_read_q[arg_task] && !transfer_q && slot_free;

  assign legal = is_status || (is_abort && legal_abort) || (is_param && legal_param) ||
                 (is_addr && legal_addr) || (is_read && legal_read) || (is_write && legal_write);

  assign accept        = command_end && command_ok && legal;
  assign response_send = command_ok && legal;
  assign send_status   = accept && !(is_status && command_arg[15]);

  assign card_status  = {8'd0, crc_error_q, illegal_q, 2'd0, error_q, 6'd0, CARD_STATE_TRAN, !transfer_q, 8'd0};
  assign response_arg = (is_status && command_arg[15]) ? ready_q : card_status;

  assign abort_all = accept && is_abort && command_arg[3:0] == 4'd1;
  assign abort_one = accept && is_abort && command_arg[3:0] == 4'd2;

  // STATUS UPDATES
  logic        status_take, status_bad;
  logic [4:0]  status_task;
  logic        unused_status_bit;

  assign status_ready = 1'b1;
  assign status_take  = status_valid;
  assign status_task  = status_data[4:0];
  assign status_bad   = status_data[6:5] != REL_OK;
  assign unused_status_bit = status_data[7];

  // Only a task that the core has not yet taken is retired here on an abort.
  // An executed task retires through its status update, marked aborted.
  logic [31:0] retire_mask, queue_mask, local_abort_mask;

  always_comb begin
    retire_mask      = '0;
    queue_mask       = '0;
    local_abort_mask = '0;
    if (status_take)       retire_mask[status_task]   = 1'b1;
    if (accept && is_addr) queue_mask[param_task_q]   = 1'b1;
    if (abort_all)         local_abort_mask           = ready_q;
    if (abort_one)         local_abort_mask[arg_task] = ready_q[arg_task];
  end

  assign abort_hits_transfer = transfer_q && (abort_all || (abort_one && arg_task == transfer_task_q) ||
                               (status_take && status_data[6:5] == REL_ABORTED && status_task == transfer_task_q));
  assign transfer_stop       = abort_hits_transfer || core_reset;

  // CORE RESET
  // The core keeps no SD task through its reset, so every task held here is
  // dropped at once, with no word to the core and no padding. It wins over a
  // command taken in the same cycle, whose word the crossing drops as well.
  assign tasks_lost = core_reset && (queued_q | queue_mask) != '0;

  always_ff @(posedge clk_sd) begin
    if (!rst_sd_n) begin
      queued_q      <= '0;
      ready_q       <= '0;
      param_valid_q <= 1'b0;
      crc_error_q   <= 1'b0;
      illegal_q     <= 1'b0;
      error_q       <= 1'b0;
    end else begin
      if (core_reset) begin
        queued_q <= '0;
        ready_q  <= '0;
      end else begin
        queued_q <= (queued_q & ~retire_mask & ~local_abort_mask) | queue_mask;
        ready_q  <= (ready_q & ~retire_mask & ~local_abort_mask) | queue_mask;
        if (accept && (is_read || is_write)) ready_q[arg_task] <= 1'b0;
      end

      if (accept && is_param)     param_valid_q <= 1'b1;
      else if (accept && is_addr) param_valid_q <= 1'b0;

      crc_error_q <= (crc_error_q && !send_status) || (command_end && !command_ok);
      illegal_q   <= (illegal_q && !send_status) || (command_end && command_ok && !legal);
      error_q     <= (error_q && !send_status) || (status_take && status_bad) || local_abort_mask != '0 || tasks_lost;
    end
  end

  // TASK PARAMETERS
  always_ff @(posedge clk_sd) begin
    if (accept && is_param) begin
      param_task_q   <= arg_task;
      param_read_q   <= command_arg[30];
      param_blocks_q <= command_arg[4:0];
    end
  end

  always_ff @(posedge clk_sd) begin
    if (accept && is_addr) begin
      task_read_q[param_task_q]   <= param_read_q;
      task_blocks_q[param_task_q] <= param_blocks_q;
    end
  end

  // COMMAND WORDS
  logic [SD_CMD_W-1:0] word_abort, word_queue, word_execute;

  assign word_abort   = {3'd0, 40'd0, 5'd0, 1'b0, arg_task,
                         command_arg[3:0] == 4'd1 ? SD_OP_ABORT_ALL : SD_OP_ABORT};
  assign word_queue   = {3'd0, 8'd0, command_arg, param_blocks_q, !param_read_q, param_task_q, SD_OP_QUEUE};
  assign word_execute = {3'd0, 40'd0, task_blocks_q[arg_task], is_write, arg_task, SD_OP_EXECUTE};

  always_ff @(posedge clk_sd) begin
    if (!rst_sd_n || core_reset) begin
      cmd_valid_q <= 1'b0;
    end else if (accept && (is_abort || is_addr || is_read || is_write)) begin
      cmd_valid_q <= 1'b1;
    end else if (cmd_ready) begin
      cmd_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_sd) begin
    if (accept && is_abort)                   cmd_data_q <= word_abort;
    else if (accept && is_addr)               cmd_data_q <= word_queue;
    else if (accept && (is_read || is_write)) cmd_data_q <= word_execute;
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_data  = cmd_data_q;

  // TRANSFER
  always_ff @(posedge clk_sd) begin
    if (!rst_sd_n) begin
      transfer_q      <= 1'b0;
      transfer_left_q <= 8'd0;
    end else if (transfer_stop) begin
      transfer_q      <= 1'b0;
      transfer_left_q <= 8'd0;
    end else if (accept && (is_read || is_write)) begin
      transfer_q      <= 1'b1;
      transfer_left_q <= {task_blocks_q[arg_task], 3'd0};
    end else if (block_done) begin
      transfer_left_q <= transfer_left_q - 8'd1;
      if (transfer_left_q == 8'd1) transfer_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_sd) begin
    if (accept && (is_read || is_write)) begin
      transfer_read_q <= is_read;
      transfer_task_q <= arg_task;
    end
  end

  // WRITE PADDING
  // A write transfer that is cut short is padded to its full length with
  // zero beats flagged in bit 65, so the core side sees exactly blocks x 512
  // beats of every write transfer. A write started during padding holds
  // DAT0 busy until the padding has entered the crossing, and one started
  // while the core keeps the crossing blocked holds it until the crossing
  // is released, because no block could be taken meanwhile.
  logic [13:0] receive_left_q;         // beats of the write transfer not yet in the crossing
  logic [14:0] pad_left_q;
  logic        padding, write_stop, receive_push, pad_push;
  logic        dat_rxd_valid, dat_rxd_ready;
  logic [64:0] dat_rxd_data;

  assign padding      = pad_left_q != 15'd0;
  assign write_stop   = abort_hits_transfer && !transfer_read_q;
  assign receive_push = dat_rxd_valid && dat_rxd_ready;
  assign pad_push     = padding && rxd_ready;

  always_ff @(posedge clk_sd) begin
    if (!rst_sd_n || core_reset) begin
      receive_left_q <= 14'd0;
      pad_left_q     <= 15'd0;
    end else begin
      if (write_stop) begin
        receive_left_q <= 14'd0;
      end else if (accept && is_write) begin
        receive_left_q <= {task_blocks_q[arg_task], 9'd0};
      end else if (receive_push) begin
        receive_left_q <= receive_left_q - 14'd1;
      end
      if (write_stop || pad_push) begin
        pad_left_q <= pad_left_q - 15'(pad_push) + (write_stop ? 15'(receive_left_q - 14'(receive_push)) : 15'd0);
      end
    end
  end

  assign rxd_valid     = padding || dat_rxd_valid;
  assign rxd_data      = padding ? {1'b1, 65'd0} : {1'b0, dat_rxd_data};
  assign dat_rxd_ready = rxd_ready && !padding;

  cqe_sd_dat u_dat (
    .clk            (clk_sd),
    .rst_n          (rst_sd_n),
    .rx_dat         (rx_dat),
    .tx_dat         (tx_dat),
    .tx_dat_oe      (tx_dat_oe),
    .send_enable    (transfer_q && transfer_read_q && !response_busy),
    .receive_enable (transfer_q && !transfer_read_q && !padding && !rxd_blocked),
    .receive_hold   (transfer_q && !transfer_read_q && (padding || rxd_blocked)),
    .stop           (transfer_stop),
    .block_done     (block_done),
    .txd_valid      (txd_valid),
    .txd_ready      (txd_ready),
    .txd_data       (txd_data),
    .rxd_valid      (dat_rxd_valid),
    .rxd_ready      (dat_rxd_ready),
    .rxd_data       (dat_rxd_data)
  );

endmodule

// Core side of the SD crossings: task commands, status updates and SD data.
module cqe_sdlink
  import cqe_pkg::*;
(
  input  logic                  clk,            // gated core clock
  input  logic                  clk_free,       // free core clock, valid register
  input  logic                  rst_n,
  input  logic                  core_idle,      // clock may stop, hold sdd_tx_ready low

  // MODE
  input  logic                  switching,
  input  logic                  mode_pcie,
  input  logic                  enable,
  input  logic                  cpl_enable,     // CTRL.ENABLE set since the core reset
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
  output logic                  exe_pending,    // execute started, descriptor not yet out
  input  logic                  sd_desc_valid,
  input  logic [TAG_W-1:0]      sd_desc_tag,
  input  logic [BLOCKS_W-1:0]   sd_desc_blocks,
  input  logic                  sd_desc_write,

  // ABORTS
  input  logic                  abort_valid,
  input  logic [TAG_W-1:0]      abort_tag,
  input  logic                  abort_all,
  input  logic                  desc_aborted,   // ordering table, descriptor cycle
  output logic                  sd_abort_valid,
  output logic [TAG_W-1:0]      sd_abort_tag,
  output logic                  sd_abort_all,
  output logic                  sd_side_reset,

  // SD STATUS QUEUE
  input  logic                  sds_valid,
  output logic                  sds_ready,
  input  logic [SD_STATUS_W-1:0] sds_data,

  output logic                  port_wake,      // sdd_tx_valid was high in the cycle before
  output logic                  busy
);

  // From the start of a switch on, the crossings are flushed from this side
  // until the next core reset.
  logic flush;
  logic flush_next;
  logic reset_fill;                    // transfers cut by an SD reset are filled
  logic rx_valid_q;                    // sdd_rx_valid before the reset mask
  logic tx_ready_q;                    // sdd_tx_ready before the reset mask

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
  // The receive crossing stays in its flush while the fill of an SD reset runs, so the SD
  // front end holds the next write busy rather than take blocks that would have to wait.
  assign rx_rd_flush  = flush | reset_fill;

  // COMMAND REGISTER
  logic                cmd_valid;
  logic [13+LBA_W-1:0] cmd;
  logic                cmd_take;
  logic [1:0]          cmd_op;
  logic                cmd_done;
  logic                cmd_valid_next;
  logic                cmd_ready_next;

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

  // EXECUTE
  // Executes leave the command register for a queue of their own, so the commands behind
  // them keep leaving the crossing while they wait. The queue has a place for every task
  // number, since a number can be executed again only after its status update. The head
  // starts once a credit is free, then reads its context. Starts are at least five cycles
  // apart, so descriptors keep their four-cycle spacing whatever the context port
  // arbitration does. A read waits while the beats of an aborted read are dropped, so its
  // own beats never meet the drop. A write waits while the transfers that an SD reset cut
  // are filled, so it is never taken for one of them.
  logic                exe_start;
  logic                tx_drop;       // beats of an aborted read are dropped
  logic                exe_started;
  logic                exe_drop;
  logic [1:0]          exe_gap;
  logic                abort_go;

  logic [4:0]          held_task  [SD_TASKS];
  logic                held_write [SD_TASKS];
  logic [4:0]          held_blocks[SD_TASKS];
  logic [SD_TASKS-1:0] held_cut;      // named by CMD43 while held, never starts
  logic [SD_TASKS-1:0] held_reset;    // cut by an SD reset, which emptied the crossings
  logic [4:0]          held_head;
  logic [4:0]          held_tail;
  logic [5:0]          held_count;
  logic                held_valid;
  logic                held_push;
  logic                held_pop;
  logic                held_cancel;   // head dropped as cut
  logic [4:0]          head_task;
  logic                head_write;
  logic [4:0]          head_blocks;
  logic                head_cut;
  logic                st_own_valid;

  assign held_valid  = held_count != '0;
  assign head_task   = held_task[held_head];
  assign head_write  = held_write[held_head];
  assign head_blocks = held_blocks[held_head];
  assign head_cut    = held_cut[held_head];

  assign held_push = cmd_valid & (cmd_op == SD_OP_EXECUTE) & (held_count != 6'(SD_TASKS)) & ~flush;
  assign exe_start = held_valid & ~head_cut & ~exe_started & ~flush
                   & enable & credit_avail & (exe_gap == 2'd0) & ~exe_pending
                   & (head_write ? ~reset_fill : ~tx_drop);
  assign exe_drop  = held_valid & ~exe_started & flush;

  // A cut head leaves once no descriptor is on its way, so the cut write that it hands to
  // the transfer slots keeps its place among the write descriptors.
  assign held_cancel = held_valid & head_cut & ~exe_pending & ~st_own_valid & ~flush;
  assign held_pop    = exe_rd_ack | held_cancel;

  // An abort waits until the descriptor of an earlier execute has left, so the ordering
  // table holds that task when the abort reaches it. The held executes that it names are
  // cut here instead.
  assign abort_go = cmd_valid & cmd_op[1] & ~exe_pending & ~exe_start;

  always_comb begin
    cmd_done = 1'b0;
    case (cmd_op)
      SD_OP_QUEUE:   cmd_done = ctx_wr_ack;
      SD_OP_EXECUTE: cmd_done = held_push | flush;
      default:       cmd_done = abort_go;
    endcase
  end

  assign cmd_valid_next = cmd_take | (cmd_valid & ~cmd_done);
  assign cmd_ready_next = ~cmd_valid_next & ~flush_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid      <= 1'b0;
      cmd_rd_ready   <= 1'b0;
      ctx_wr_req     <= 1'b0;
      held_head      <= '0;
      held_tail      <= '0;
      held_count     <= '0;
      exe_rd_req     <= 1'b0;
      exe_started    <= 1'b0;
      exe_pending    <= 1'b0;
      exe_gap        <= '0;
      credit_take    <= 1'b0;
      sd_abort_valid <= 1'b0;
    end else begin
      cmd_valid    <= cmd_valid_next;
      cmd_rd_ready <= cmd_ready_next;

      if (cmd_take) begin
        ctx_wr_req <= cmd_rd_data[1:0] == SD_OP_QUEUE;
      end else if (ctx_wr_ack) begin
        ctx_wr_req <= 1'b0;
      end

      if (exe_drop) begin
        held_head  <= held_tail;
        held_count <= '0;
      end else begin
        if (held_pop) begin
          held_head <= held_head + 5'd1;
        end
        if (held_push) begin
          held_tail <= held_tail + 5'd1;
        end
        if (held_push != held_pop) begin
          held_count <= held_push ? held_count + 6'd1 : held_count - 6'd1;
        end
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

      sd_abort_valid <= abort_go;
    end
  end

  always_ff @(posedge clk) begin
    if (held_push) begin
      held_task[held_tail]   <= cmd[6:2];
      held_write[held_tail]  <= cmd[7];
      held_blocks[held_tail] <= cmd[12:8];
    end
  end

  // The started head is past any abort, since abort_go waits for its descriptor. An SD
  // reset cuts every held execute, as abort-all does; every command in the queue then
  // came before the reset, since the crossing is blocked from the cycle that reports it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SD_TASKS; i++) begin
      if (sd_side_reset) begin
        held_cut[i]   <= 1'b1;
        held_reset[i] <= 1'b1;
      end else if (held_push && held_tail == 5'(i)) begin
        held_cut[i]   <= 1'b0;
        held_reset[i] <= 1'b0;
      end else if (abort_go && (cmd_op == SD_OP_ABORT_ALL || cmd[6:2] == held_task[i])) begin
        held_cut[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exe_start) begin
      exe_rd_task <= head_task;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_blocked_q <= 1'b1;
      sd_side_reset <= 1'b0;
    end else begin
      cmd_blocked_q <= cmd_rd_blocked;
      sd_side_reset <= cmd_rd_blocked & ~cmd_blocked_q & ~flush;
    end
  end

  // DESCRIPTOR DELAY
  // A descriptor reaches the ordering table a cycle after it leaves here and
  // is allocated two cycles later. It is held one cycle before the transfer
  // slots take it, so an abort matches a transfer here exactly when it
  // matches the task in the ordering table. A task that an abort named
  // before that point is loaded already cut, as the table allocates it aborted.
  logic                desc_q_valid;
  logic [TAG_W-1:0]    desc_q_tag;
  logic [BLOCKS_W-1:0] desc_q_blocks;
  logic                desc_q_write;
  logic                desc_q_cut;     // cut write out of the held executes
  logic                held_cut_write;

  assign held_cut_write = held_cancel & head_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_q_valid <= 1'b0;
    end else begin
      desc_q_valid <= sd_desc_valid | held_cut_write;
    end
  end

  always_ff @(posedge clk) begin
    if (sd_desc_valid) begin
      desc_q_tag    <= sd_desc_tag;
      desc_q_blocks <= sd_desc_blocks;
      desc_q_write  <= sd_desc_write;
    end else if (held_cut_write) begin
      desc_q_tag    <= TAG_W'(head_task);
      desc_q_blocks <= head_blocks;
      desc_q_write  <= 1'b1;
    end
    desc_q_cut <= held_cut_write;
  end

  // WRITE TRANSFER SLOTS
  // The current slot holds the oldest write transfer that still owes beats
  // on sdd_rx, the next slot the one after it. Beats that arrive before
  // their descriptor drive the current count below zero. A cut transfer
  // moves its remaining beats to the fill count, and to the drop count when
  // the crossing will still bring them. A switch or an SD reset cuts every
  // transfer without a drop count, because those crossings are reset. After an
  // SD reset this lasts until the executes that it cut have left the queue and
  // every descriptor started before it has arrived.
  logic                current_valid;
  logic [TAG_W-1:0]    current_tag;
  logic [15:0]         current_left;   // two's complement
  logic                current_cut;
  logic                next_valid;
  logic [TAG_W-1:0]    next_tag;
  logic [13:0]         next_left;
  logic                next_cut;
  logic [14:0]         fill_left;      // filler beats still to send
  logic [14:0]         drop_left;      // crossing beats still to discard

  logic                rx_take;
  logic                rx_forward;
  logic                rx_drop;
  logic                rx_out_free;
  logic                fill_load;
  logic                rx_valid_next;
  logic                cut_all;
  logic                current_hit;
  logic                next_hit;
  logic                cut;
  logic                advance;
  logic [15:0]         current_loaded;
  logic                current_rest;   // beats of the current transfer left after this cycle
  logic                fill_more;
  logic                drop_more;
  logic [13:0]         desc_beats;
  logic                desc_q_hit;
  logic                reset_fill_end;
  logic                rx_ready_next;

  logic                current_valid_d;
  logic [TAG_W-1:0]    current_tag_d;
  logic [15:0]         current_left_d;
  logic                current_cut_d;
  logic                next_valid_d;
  logic [TAG_W-1:0]    next_tag_d;
  logic [13:0]         next_left_d;
  logic                next_cut_d;
  logic [14:0]         fill_left_d;
  logic [14:0]         drop_left_d;

  assign cut_all        = flush | reset_fill;
  assign rx_take        = rx_rd_valid & rx_rd_ready;
  assign rx_drop        = rx_take & (drop_left != '0);
  assign rx_forward     = rx_take & (drop_left == '0);
  // A beat is loaded only into an empty output register, so sdd_rx_ready reaches
  // no counter. One beat every two cycles is far above the SD bus rate.
  assign rx_out_free    = ~rx_valid_q;
  assign fill_load      = (fill_left != '0) & rx_out_free;
  assign rx_valid_next  = rx_forward | fill_load | (rx_valid_q & ~sdd_rx_ready);
  assign current_hit    = abort_valid & (abort_all | (abort_tag == current_tag));
  assign next_hit       = abort_valid & (abort_all | (abort_tag == next_tag));
  assign current_loaded = current_left - 16'(rx_forward);
  assign current_rest   = ~((current_left == 16'd1) & rx_forward);
  assign cut            = current_valid & (current_cut | current_hit | cut_all);
  assign advance        = current_valid & (cut | ~current_rest);
  assign desc_beats     = {desc_q_blocks, 9'd0};
  assign desc_q_hit     = desc_aborted | desc_q_cut | (abort_valid & (abort_all | (abort_tag == desc_q_tag)));
  assign reset_fill_end = reset_fill & (fill_left == '0) & ~current_valid & ~next_valid & ~desc_q_valid
                        & ~exe_started & ~exe_pending & ~(held_valid & held_reset[held_head]);

  always_comb begin
    logic [15:0] desc_sum;
    current_valid_d = current_valid;
    current_tag_d   = current_tag;
    current_left_d  = current_loaded;
    current_cut_d   = current_cut;
    next_valid_d    = next_valid;
    next_tag_d      = next_tag;
    next_left_d     = next_left;
    next_cut_d      = next_cut | (next_valid & next_hit);
    fill_left_d     = fill_left - 15'(fill_load);
    drop_left_d     = drop_left - 15'(rx_drop);

    // Advance
    if (advance) begin
      current_valid_d = next_valid;
      current_tag_d   = next_tag;
      current_left_d  = next_valid ? 16'(next_left) : 16'd0;
      current_cut_d   = next_cut_d;
      next_valid_d    = 1'b0;
      next_cut_d      = 1'b0;
    end

    // Cut
    if (cut) begin
      fill_left_d = fill_left_d + 15'(current_loaded);
      if (!cut_all) begin
        drop_left_d = drop_left_d + 15'(current_loaded);
      end
    end
    if (sd_side_reset || flush) begin
      drop_left_d = '0;
    end

    // New write transfer
    desc_sum = current_left_d + 16'(desc_beats);
    if (desc_q_valid && desc_q_write) begin
      if (!current_valid_d) begin
        current_valid_d = ~desc_sum[15] & (desc_sum != '0);
        current_tag_d   = desc_q_tag;
        current_left_d  = desc_sum;
        current_cut_d   = desc_q_hit;
      end else begin
        next_valid_d = 1'b1;
        next_tag_d   = desc_q_tag;
        next_left_d  = desc_beats;
        next_cut_d   = desc_q_hit;
      end
    end
  end

  // Ready looks at whether the counts stay above zero, not at their sums,
  // to keep the adders off the path to rx_rd_ready.
  assign fill_more = ((fill_left != '0) & ~((fill_left == 15'd1) & fill_load)) | (cut & current_rest);
  assign drop_more = ~sd_side_reset & ~flush
                   & (((drop_left != '0) & ~((drop_left == 15'd1) & rx_drop)) | (cut & ~cut_all & current_rest));
  assign rx_ready_next = ~flush_next & ~sd_side_reset & ~reset_fill & (drop_more | (~rx_valid_next & ~fill_more));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_left  <= '0;
      current_cut   <= 1'b0;
      next_valid    <= 1'b0;
      next_cut      <= 1'b0;
      fill_left     <= '0;
      drop_left     <= '0;
      reset_fill    <= 1'b0;
      rx_rd_ready   <= 1'b0;
    end else begin
      current_valid <= current_valid_d;
      current_left  <= current_left_d;
      current_cut   <= current_cut_d;
      next_valid    <= next_valid_d;
      next_cut      <= next_cut_d;
      fill_left     <= fill_left_d;
      drop_left     <= drop_left_d;
      if (sd_side_reset) begin
        reset_fill <= 1'b1;
      end else if (reset_fill_end) begin
        reset_fill <= 1'b0;
      end
      rx_rd_ready  <= rx_ready_next;
    end
  end

  // The port outputs are masked with the synchronized reset, which asserts with
  // the pin, so no beat is offered or taken from the fall of core_rst_n. The flop
  // keeps its synchronous reset and its scan twin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid_next;
    end
  end

  assign sdd_rx_valid = rx_valid_q & rst_n;

  always_ff @(posedge clk) begin
    if (advance || (desc_q_valid && desc_q_write)) begin
      current_tag <= current_tag_d;
      next_tag    <= next_tag_d;
      next_left   <= next_left_d;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_forward) begin
      sdd_rx_data  <= rx_rd_data[63:0];
      sdd_rx_error <= rx_rd_data[64];
      sdd_rx_abort <= rx_rd_data[65];
    end else if (fill_load) begin
      sdd_rx_data  <= '0;
      sdd_rx_error <= 1'b0;
      sdd_rx_abort <= 1'b1;
    end
  end

  // STATUS UPDATES
  // The update of a cut held execute goes ahead of the status queue.
  logic       st_take;
  logic       st_valid_next;
  logic       st_ready_next;
  logic [4:0] st_own_task;
  logic       st_own_take;
  logic       st_own_next;

  assign st_take       = sds_valid & sds_ready;
  assign st_own_take   = st_own_valid & ~st_take & (~st_wr_valid | st_wr_ready) & ~flush;
  assign st_own_next   = ~flush & (held_cancel | (st_own_valid & ~st_own_take));
  assign st_valid_next = ~flush & (st_take | st_own_take | (st_wr_valid & ~st_wr_ready));
  assign st_ready_next = ~st_valid_next & ~flush_next & ~st_own_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_wr_valid  <= 1'b0;
      sds_ready    <= 1'b0;
      st_own_valid <= 1'b0;
    end else begin
      st_wr_valid  <= st_valid_next;
      sds_ready    <= st_ready_next;
      st_own_valid <= st_own_next;
    end
  end

  always_ff @(posedge clk) begin
    if (st_take) begin
      st_wr_data <= sds_data;
    end else if (st_own_take) begin
      st_wr_data <= {1'b0, REL_ABORTED, st_own_task};
    end
    if (held_cancel) begin
      st_own_task <= head_task;
    end
  end

  // READ TRANSFER
  // The newest read descriptor names the read whose data may be on sdd_tx,
  // and read_left counts the beats still to come for it. The DMA neighbor
  // delivers SD read data in block order, 512 beats per request, and the
  // back end issues either every block of an aborted read or none. So when
  // that task is aborted, the transmit crossing is flushed and exactly its
  // remaining beats are taken and dropped. A read that issued none retires
  // without them, and its status update ends the drop.
  logic             read_valid;
  logic [TAG_W-1:0] read_tag;
  logic [13:0]      read_left;      // beats of the read not yet taken
  logic             read_hit;
  logic             read_retired;
  logic             read_take;
  logic [13:0]      read_rest;
  logic             tx_take;
  logic [4:0]       tx_drop_task;
  logic [13:0]      tx_drop_left;   // beats of the aborted read still to drop
  logic             tx_drop_take;
  logic [13:0]      tx_drop_rest;
  logic             tx_drop_end;
  logic             tx_drop_next;
  logic             tx_drop_hold;   // tx_drop_next with no beat taken, for the busy flag

  assign read_hit     = read_valid & abort_valid & (abort_all | (abort_tag == read_tag));
  assign read_retired = st_take & (sds_data[4:0] == read_tag[4:0]);
  assign read_take    = tx_take & ~tx_drop & (read_left != '0);
  assign read_rest    = read_left - 14'(read_take);
  assign tx_drop_take = tx_take & tx_drop & (tx_drop_left != '0);
  assign tx_drop_rest = tx_drop_left - 14'(tx_drop_take);
  assign tx_drop_end  = tx_drop & ((tx_drop_rest == '0) | (st_take & (sds_data[4:0] == tx_drop_task)));
  assign tx_drop_next = read_hit | (tx_drop & ~tx_drop_end);
  assign tx_drop_hold = read_hit
                      | (tx_drop & (tx_drop_left != '0) & ~(st_take & (sds_data[4:0] == tx_drop_task)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      tx_drop    <= 1'b0;
    end else begin
      if (desc_q_valid && !desc_q_write) begin
        read_valid <= 1'b1;
      end else if (read_hit || read_retired) begin
        read_valid <= 1'b0;
      end
      tx_drop <= tx_drop_next;
    end
  end

  // A read allocated aborted issues nothing. A read that retires as the abort
  // arrives has had all its beats taken, and only the crossing is flushed.
  always_ff @(posedge clk) begin
    if (desc_q_valid && !desc_q_write) begin
      read_tag  <= desc_q_tag;
      read_left <= desc_q_hit ? 14'd0 : desc_beats;
    end else if (read_take) begin
      read_left <= read_rest;
    end
    if (read_hit) begin
      tx_drop_task <= read_tag[4:0];
      tx_drop_left <= read_retired ? 14'd0 : read_rest;
    end else if (tx_drop_take) begin
      tx_drop_left <= tx_drop_rest;
    end
  end

  // TRANSMIT DATA
  // During a switch every sdd_tx beat is taken and dropped, and after a read abort the
  // rest of that read's beats. The valid is registered on the free clock, without reset,
  // before it wakes the engine.
  // Beats are also dropped from a core reset until CTRL.ENABLE. No read of a new task can
  // have data before then, so such a beat belongs to a read that the reset cut off.
  logic sdd_tx_valid_q;

  always_ff @(posedge clk_free) begin
    sdd_tx_valid_q <= sdd_tx_valid;
  end

  assign port_wake = sdd_tx_valid_q;

  logic tx_discard;
  logic tx_valid_next;

  assign tx_wr_flush   = flush | tx_drop;
  assign tx_discard    = flush | tx_drop | ~cpl_enable;
  assign tx_take       = sdd_tx_valid & tx_ready_q;
  assign tx_valid_next = ~tx_discard & (tx_take | (tx_wr_valid & ~tx_wr_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_wr_valid <= 1'b0;
    end else begin
      tx_wr_valid <= tx_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_ready_q <= 1'b0;
    end else begin
      tx_ready_q <= ~core_idle & (flush_next | tx_drop_next | ~tx_valid_next);
    end
  end

  assign sdd_tx_ready = tx_ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (tx_take && !tx_discard) begin
      tx_wr_data <= sdd_tx_data;
    end
  end

  // QUIET
  logic quiet_next;

  assign quiet_next = flush & ~cmd_valid & ~held_valid & ~exe_pending & ~desc_q_valid & ~current_valid & ~next_valid
                    & (fill_left == '0) & ~rx_valid_q
                    & cmd_rd_blocked & st_wr_blocked & rx_rd_blocked & tx_wr_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_quiet <= 1'b0;
    end else begin
      sd_quiet <= quiet_next;
    end
  end

  // BUSY
  // High in every cycle in which a flop of this unit would change, apart from the
  // sdd_tx_ready changes that core_idle itself causes. A transfer slot that waits for
  // host data, or a drop count that waits for the crossing, lets the clock stop,
  // since the receive crossing wakes the core when the data arrive.
  // The flag is formed without the port inputs, taking sdd_tx_valid and sdd_rx_ready as
  // low. A beat on sdd_tx is taken only while sdd_tx_ready promises the open edges, and
  // sdd_rx_ready matters only while sdd_rx_valid is high, which keeps the flag high.
  logic slot_busy;
  logic handshake_busy;
  logic rx_valid_hold;
  logic rx_ready_hold;
  logic tx_valid_hold;

  assign rx_valid_hold = rx_forward | fill_load | rx_valid_q;
  assign rx_ready_hold = ~flush_next & ~sd_side_reset & ~reset_fill & (drop_more | (~rx_valid_hold & ~fill_more));
  assign tx_valid_hold = ~tx_discard & tx_wr_valid & ~tx_wr_ready;

  assign slot_busy = rx_take | cut | fill_load | desc_q_valid | sd_side_reset | reset_fill_end
                   | (flush & (drop_left != '0)) | rx_valid_q;

  assign handshake_busy = (flush ^ flush_next)
                        | (cmd_rd_ready ^ cmd_ready_next)
                        | (cmd_blocked_q ^ cmd_rd_blocked)
                        | (rx_rd_ready ^ rx_ready_hold)
                        | (st_wr_valid ^ st_valid_next)
                        | (sds_ready ^ st_ready_next)
                        | (tx_wr_valid ^ tx_valid_hold)
                        | (tx_drop ^ tx_drop_hold)
                        | (sd_quiet ^ quiet_next);

  assign busy = cmd_take | cmd_valid | held_valid | exe_pending | credit_take | (exe_gap != 2'd0) | sd_abort_valid
              | slot_busy | handshake_busy | st_take | st_own_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && cmd_take) begin
      assert (cmd_rd_data[SD_CMD_W-1:13+LBA_W] == '0);
    end
    if (rst_n) begin
      assert (!(rx_forward && fill_load));
      assert (!(desc_q_valid && desc_q_write && current_valid_d && next_valid && !advance));
      assert (fill_more == (fill_left_d != '0));
      assert (drop_more == (drop_left_d != '0));
    end
  end

endmodule

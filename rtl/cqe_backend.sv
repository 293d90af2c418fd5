// Back end: task splitter, flash port queues and flash completion intake.
module cqe_backend
  import cqe_pkg::*;
#(
  parameter int DEPTH = ORDER_DEPTH
) (
  input  logic                             clk,            // gated core clock
  input  logic                             clk_free,       // free core clock, completion inputs
  input  logic                             rst_n,
  input  logic                             core_idle,      // the gate may hold back the next edge

  // DISPATCH
  output logic                             split_free,
  input  logic                             disp_valid,
  input  logic [SLOT_W-1:0]                disp_slot,
  input  logic [TAG_W-1:0]                 disp_tag,
  input  logic [LBA_W-1:0]                 disp_lba,
  input  logic [BLOCKS_W-1:0]              disp_blocks,
  input  logic                             disp_write,
  input  logic                             disp_sd,

  // ENTRY STATE
  input  logic [DEPTH-1:0]                 entry_valid,
  input  logic [DEPTH-1:0][TAG_W-1:0]      entry_tag,
  input  logic [DEPTH-1:0]                 entry_aborted,
  input  logic [DEPTH-1:0]                 entry_pending,

  // REQUEST COUNT EVENTS
  output logic                             inc_valid,
  output logic [SLOT_W-1:0]                inc_slot,
  output logic [2:0]                       inc_count,
  output logic                             done_valid,
  output logic [SLOT_W-1:0]                done_slot,
  output logic [7:0]                       dec_valid,      // 3:0 completions, 7:4 queue-head skips
  output logic [7:0][SLOT_W-1:0]           dec_slot,
  output logic [3:0]                       dec_error,

  // MODE
  input  logic                             cpl_enable,

  // FLASH PORTS
  output logic [PORTS-1:0]                 fl_req_valid,
  input  logic [PORTS-1:0]                 fl_req_ready,
  output logic [64*PORTS-1:0]              fl_req_data,
  input  logic [PORTS-1:0]                 fl_cpl_valid,
  output logic [PORTS-1:0]                 fl_cpl_ready,
  input  logic [CPL_W*PORTS-1:0]           fl_cpl_data,

  // COUNTERS
  output logic [15:0]                      flash_error_count,
  output logic [15:0]                      drop_count,
  output logic                             port_wake,      // a completion waits in the input registers
  output logic                             busy
);

  localparam int QUEUE_DEPTH = 128;
  localparam int HEAD_DEPTH  = 4;

  // ENTRY LOOKUP
  function automatic logic aborted_at(input logic [SLOT_W-1:0] slot, input logic [DEPTH-1:0] aborted);
    aborted_at = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      aborted_at = aborted_at | (aborted[i] & (slot == SLOT_W'(i)));
    end
  endfunction

  // Constant fields are forced at the port, so that no flop is loaded with a constant.
  function automatic logic [63:0] tidy(input logic [63:0] word, input logic [1:0] port);
    tidy = word;
    tidy[1:0]   = port;
    tidy[47:46] = 2'b00;
    tidy[63:62] = 2'b00;
  endfunction

  // SPLITTER
  logic                   sp_valid;
  logic [SLOT_W-1:0]      sp_slot;
  logic [TAG_W-1:0]       sp_tag;
  logic [LBA_W-1:0]       sp_lba;         // next block to split
  logic [BLOCKS_W-1:0]    sp_left;
  logic [3:0]             sp_index;
  logic                   sp_write;
  logic                   sp_sd;

  logic                   sp_aborted;
  logic                   sp_stop;
  logic [2:0]             take;
  logic [PORTS-1:0]       need;
  logic [PORTS-1:0]       port_space;
  logic                   go;
  logic                   finish;
  logic [LBA_W-3:0]       upper_next;
  logic [PORTS-1:0][63:0] request;

  assign sp_aborted = aborted_at(sp_slot, entry_aborted);

  // An aborted SD read that has issued a group is split to its end, so that
  // it issues either none or all of its blocks and the SD data port can count
  // the beats still owed for it.
  assign sp_stop = sp_aborted & ~(sp_sd & ~sp_write & (sp_index != 4'd0));
  assign take = (sp_left >= BLOCKS_W'(4)) ? 3'd4 : sp_left[2:0];
  assign upper_next = sp_lba[LBA_W-1:2] + 1'b1;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [1:0] offset;
      offset = 2'(p) - sp_lba[1:0];
      need[p] = {1'b0, offset} < take;
      request[p] = '0;
      request[p][REQ_LBA_LSB +: LBA_W] = {(2'(p) < sp_lba[1:0]) ? upper_next : sp_lba[LBA_W-1:2], 2'b00};
      request[p][REQ_WRITE] = sp_write;
      request[p][REQ_SD] = sp_sd;
      request[p][REQ_INDEX_LSB +: 4] = sp_index + 4'(offset);
      request[p][REQ_TAG_LSB +: TAG_W] = sp_tag;
      request[p][REQ_SLOT_LSB +: SLOT_W] = sp_slot;
    end
  end

  // All ports of a group must have room, so a group is written in one cycle.
  assign go = sp_valid & ~sp_stop & &(~need | port_space);
  assign finish = sp_valid & (sp_stop | (go & (sp_left <= BLOCKS_W'(4))));
  assign split_free = ~sp_valid | finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_valid <= 1'b0;
    end else if (disp_valid) begin
      sp_valid <= 1'b1;
    end else if (finish) begin
      sp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (disp_valid) begin
      sp_slot  <= disp_slot;
      sp_tag   <= disp_tag;
      sp_lba   <= disp_lba;
      sp_left  <= disp_blocks;
      sp_index <= '0;
      sp_write <= disp_write;
      sp_sd    <= disp_sd;
    end else if (go) begin
      sp_lba   <= {upper_next, sp_lba[1:0]};
      sp_left  <= sp_left - BLOCKS_W'(4);
      sp_index <= sp_index + 4'd4;
    end
  end

  // SPLITTER EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_valid  <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      inc_valid  <= go;
      done_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      inc_slot  <= sp_slot;
      inc_count <= take;
    end
    if (finish) begin
      done_slot <= sp_slot;
    end
  end

  // PORT QUEUES
  logic [PORTS-1:0]       skip;
  logic [PORTS-1:0][63:0] skip_word;
  logic [PORTS-1:0]       port_busy;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                           w_valid;
    logic [63:0]                    w_data;
    logic [7:0]                     ram_count;
    logic [6:0]                     wr_ptr;
    logic [6:0]                     rd_ptr;
    logic [2:0]                     pipe;           // reads in flight, oldest in bit 2
    logic [HEAD_DEPTH-1:0][63:0]    h_data;
    logic [1:0]                     h_wr;
    logic [1:0]                     h_rd;
    logic [2:0]                     h_count;
    logic                           o_valid;
    logic [63:0]                    o_data;
    logic [63:0]                    rdata;

    logic                           bypass;
    logic                           w_to_ram;
    logic                           read;
    logic [2:0]                     occupancy;
    logic                           incoming_valid;
    logic [63:0]                    incoming_data;
    logic                           h_nonempty;
    logic                           cand_valid;
    logic [63:0]                    cand_data;
    logic                           cand_aborted;
    logic                           o_free;
    logic                           o_load;
    logic                           take_head;
    logic                           push;
    logic                           pop;

    // Write stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        w_valid <= 1'b0;
      end else begin
        w_valid <= go & need[p];
      end
    end

    always_ff @(posedge clk) begin
      if (go && need[p]) begin
        w_data <= request[p];
      end
    end

    // An empty queue passes the write stage straight to the head.
    assign occupancy = h_count + {2'b00, pipe[0]} + {2'b00, pipe[1]} + {2'b00, pipe[2]};
    assign bypass = (ram_count == 8'd0) & (pipe == 3'd0) & (h_count != 3'(HEAD_DEPTH));
    assign w_to_ram = w_valid & ~bypass;
    assign read = (ram_count != 8'd0) & (occupancy < 3'(HEAD_DEPTH));
    assign port_space[p] = ram_count < 8'(QUEUE_DEPTH - 1);

    cqe_ram_rf128x64 u_queue (
      .clk   (clk),
      .we    (w_to_ram),
      .waddr (wr_ptr),
      .wdata (w_data),
      .re    (read),
      .raddr (rd_ptr),
      .rdata (rdata)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_count <= '0;
        wr_ptr    <= '0;
        rd_ptr    <= '0;
        pipe      <= '0;
      end else begin
        if (w_to_ram || read) begin
          ram_count <= ram_count + 8'(w_to_ram) - 8'(read);
        end
        if (w_to_ram) begin
          wr_ptr <= wr_ptr + 7'd1;
        end
        if (read) begin
          rd_ptr <= rd_ptr + 7'd1;
        end
        if (read || pipe != 3'd0) begin
          pipe <= {pipe[1:0], read};
        end
      end
    end

    // Head selection and aborted-tag skip
    // Requests of an aborted SD read are issued all the same. The DMA neighbor
    // delivers SD read data in block order, so a block dropped here would hold
    // back the data and the completions of its later blocks already issued.
    assign incoming_valid = pipe[2] | (w_valid & bypass);
    assign incoming_data = pipe[2] ? rdata : w_data;
    assign h_nonempty = h_count != 3'd0;
    assign cand_valid = h_nonempty | incoming_valid;
    assign cand_data = h_nonempty ? h_data[h_rd] : incoming_data;
    assign cand_aborted = aborted_at(cand_data[REQ_SLOT_LSB +: SLOT_W], entry_aborted) &
                          ~(cand_data[REQ_SD] & ~cand_data[REQ_WRITE]);
    assign skip[p] = cand_valid & cand_aborted;
    assign skip_word[p] = cand_data;
    assign o_free = ~o_valid | fl_req_ready[p];
    assign o_load = cand_valid & ~cand_aborted & o_free;
    assign take_head = skip[p] | o_load;
    assign pop = h_nonempty & take_head;
    assign push = incoming_valid & ~(~h_nonempty & take_head);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        h_wr    <= '0;
        h_rd    <= '0;
        h_count <= '0;
      end else begin
        if (push) begin
          h_wr <= h_wr + 2'd1;
        end
        if (pop) begin
          h_rd <= h_rd + 2'd1;
        end
        if (push != pop) begin
          h_count <= push ? h_count + 3'd1 : h_count - 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int j = 0; j < HEAD_DEPTH; j++) begin
        if (push && h_wr == 2'(j)) begin
          h_data[j] <= incoming_data;
        end
      end
    end

    // Output register, a request here counts as issued
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        o_valid <= 1'b0;
      end else begin
        o_valid <= o_load | (o_valid & ~fl_req_ready[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (o_load) begin
        o_data <= cand_data;
      end
    end

    assign fl_req_valid[p] = o_valid & rst_n;
    assign fl_req_data[64*p +: 64] = tidy(o_data, 2'(p));
    assign port_busy[p] = w_valid | (ram_count != 8'd0) | (pipe != 3'd0) | h_nonempty | o_valid;
  end

  // COMPLETION INPUT REGISTERS
  // These sit on the free clock because a completion can be taken while the gated clock is
  // still off. A completion taken while the engine is idle may not be checked on the next
  // edge, which the gate can still hold back, so it moves to the hold register and is
  // checked one cycle later. A held completion goes first, and the one behind it waits in
  // the hold register in turn, so the port keeps taking one completion per cycle.
  logic [PORTS-1:0]             cpl_ready;
  logic [PORTS-1:0]             cpl_in_valid;
  logic                         cpl_in_late;
  logic [PORTS-1:0][CPL_W-1:0]  cpl_in_data;
  logic [PORTS-1:0]             cpl_hold_valid;
  logic [PORTS-1:0][CPL_W-1:0]  cpl_hold_data;
  logic [PORTS-1:0]             cpl_hold_load;
  logic [PORTS-1:0]             cpl_check_valid;
  logic [PORTS-1:0][CPL_W-1:0]  cpl_check_data;

  assign cpl_hold_load = cpl_in_valid & ({PORTS{cpl_in_late}} | cpl_hold_valid);

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      cpl_ready      <= '0;
      cpl_in_valid   <= '0;
      cpl_in_late    <= 1'b0;
      cpl_hold_valid <= '0;
    end else begin
      cpl_ready      <= '1;
      cpl_in_valid   <= fl_cpl_valid & cpl_ready;
      cpl_in_late    <= core_idle;
      cpl_hold_valid <= cpl_hold_load;
    end
  end

  always_ff @(posedge clk_free) begin
    for (int p = 0; p < PORTS; p++) begin
      if (fl_cpl_valid[p] && cpl_ready[p]) begin
        cpl_in_data[p] <= fl_cpl_data[CPL_W*p +: CPL_W];
      end
      if (cpl_hold_load[p]) begin
        cpl_hold_data[p] <= cpl_in_data[p];
      end
    end
  end

  assign cpl_check_valid = cpl_hold_valid | (cpl_in_valid & ~{PORTS{cpl_in_late}});
  assign fl_cpl_ready    = cpl_ready & {PORTS{rst_n}};
  assign port_wake       = |cpl_in_valid;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      cpl_check_data[p] = cpl_hold_valid[p] ? cpl_hold_data[p] : cpl_in_data[p];
    end
  end

  // COMPLETION CHECK
  logic [PORTS-1:0] accept;
  logic [PORTS-1:0] drop;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [SLOT_W-1:0] slot;
      logic [TAG_W-1:0]  slot_tag;
      logic              slot_live;
      slot = cpl_check_data[p][CPL_SLOT_LSB +: SLOT_W];
      slot_tag = '0;
      slot_live = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        slot_tag = slot_tag | ({TAG_W{slot == SLOT_W'(i)}} & entry_tag[i]);
        slot_live = slot_live | ((slot == SLOT_W'(i)) & entry_valid[i] & entry_pending[i]);
      end
      accept[p] = cpl_check_valid[p] & cpl_enable & slot_live & (slot_tag == cpl_check_data[p][CPL_TAG_LSB +: TAG_W]);
      drop[p] = cpl_check_valid[p] & ~accept[p];
    end
  end

  // COUNT EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= '0;
    end else begin
      dec_valid <= {skip, accept};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (accept[p]) begin
        dec_slot[p]  <= cpl_check_data[p][CPL_SLOT_LSB +: SLOT_W];
        dec_error[p] <= cpl_check_data[p][CPL_ERROR];
      end
      if (skip[p]) begin
        dec_slot[PORTS+p] <= skip_word[p][REQ_SLOT_LSB +: SLOT_W];
      end
    end
  end

  // ERROR COUNTERS
  // Counted a cycle after the check, from the registered events, to keep the adders off the lookup path.
  logic [PORTS-1:0] dropped;
  logic [2:0]       error_add;
  logic [2:0]       drop_add;

  always_comb begin
    error_add = '0;
    drop_add  = '0;
    for (int p = 0; p < PORTS; p++) begin
      error_add = error_add + 3'(dec_valid[p] & dec_error[p]);
      drop_add  = drop_add + 3'(dropped[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped           <= '0;
      flash_error_count <= '0;
      drop_count        <= '0;
    end else begin
      dropped <= drop;
      if (error_add != 3'd0) begin
        flash_error_count <= flash_error_count + 16'(error_add);
      end
      if (drop_add != 3'd0) begin
        drop_count <= drop_count + 16'(drop_add);
      end
    end
  end

  assign busy = sp_valid | |port_busy | |cpl_check_valid | inc_valid | done_valid | |dec_valid | |dropped;

endmodule

// Pointer table with the DMA read port and the pointer write channel.
module cqe_pointer
  import cqe_pkg::*;
(
  input  logic             clk,            // gated core clock
  input  logic             clk_free,       // free core clock, valid registers
  input  logic             rst_n,
  input  logic             core_idle,      // clock may stop, hold both readies low

  // READ PORT
  input  logic             ptr_rd_valid,
  output logic             ptr_rd_ready,
  input  logic [TAG_W-1:0] ptr_rd_tag,
  input  logic [2:0]       ptr_rd_index,
  output logic             ptr_rsp_valid,
  output logic [63:0]      ptr_rsp_data,

  // WRITE CHANNEL
  input  logic             ptr_wr_valid,
  output logic             ptr_wr_ready,
  input  logic [TAG_W-1:0] ptr_wr_tag,
  input  logic [2:0]       ptr_wr_index,
  input  logic [63:0]      ptr_wr_data,

  // FRONT-END WRITE
  input  logic             ptr_fe_valid,
  input  logic [TAG_W-1:0] ptr_fe_tag,
  input  logic [63:0]      ptr_fe_prp1,
  input  logic [63:0]      ptr_fe_prp2,

  output logic             port_wake,      // a valid was high in the cycle before
  output logic             busy
);

  // Cycles from an accepted read to its response beat.
  localparam int PTR_LATENCY = 5;
  localparam int RSP_STAGES  = PTR_LATENCY - 2;  // bank read latency

  // Reads own the banks in the cycle after they are accepted, so that their
  // latency is fixed. Writes wait in the buffers below, a read that meets a
  // waiting write to its pointer takes the write's data, and ptr_rd_ready
  // drops after any cycle in which a write had to wait.

  // VALID REGISTERS
  // Both valids are registered on the free clock before they wake the engine, because
  // the path to the gate enable at the clock root is too long for a port input. They
  // have no reset, so that only buffers stand between pin and flop.
  logic ptr_rd_valid_q;
  logic ptr_wr_valid_q;

  always_ff @(posedge clk_free) begin
    ptr_rd_valid_q <= ptr_rd_valid;
    ptr_wr_valid_q <= ptr_wr_valid;
  end

  assign port_wake = ptr_rd_valid_q | ptr_wr_valid_q;

  // READ STAGE
  logic             read_valid;
  logic             ptr_rd_ready_q;
  logic             ptr_wr_ready_q;
  logic             ptr_rsp_valid_q;
  logic [TAG_W-1:0] read_tag;
  logic [2:0]       read_index;
  logic             read_take;

  assign read_take = ptr_rd_valid & ptr_rd_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_take;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_tag   <= ptr_rd_tag;
      read_index <= ptr_rd_index;
    end
  end

  // WRITE BUFFER
  // Two entries in order, entry 0 at the head. An entry overwritten by a
  // later front-end write to its pointer is killed and leaves without writing.
  logic [1:0]       buf_valid;
  logic [1:0]       buf_live;
  logic [TAG_W-1:0] buf_tag   [2];
  logic [2:0]       buf_index [2];
  logic [63:0]      buf_data  [2];
  logic             write_take;
  logic             buf_pop;
  logic             buf_issue;

  assign write_take = ptr_wr_valid & ptr_wr_ready_q;

  // FRONT-END BUFFER
  // PRP1 and PRP2 of one tag, each half on its own bank. It goes ahead of the
  // buffered channel writes, so a channel write accepted in the same or a
  // later cycle lands after it and wins.
  logic [1:0]       fe_valid;
  logic [TAG_W-1:0] fe_tag;
  logic [63:0]      fe_data [2];
  logic [1:0]       fe_issue;

  // KILL COMPARES
  logic [1:0] buf_kill;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      buf_kill[e] = ptr_fe_valid && buf_index[e][2:1] == 2'd0 && buf_tag[e] == ptr_fe_tag;
    end
  end

  // BANK ARBITRATION
  logic [7:0] bank_read;
  logic [7:0] bank_fe;
  logic [7:0] bank_buf;

  always_comb begin
    bank_read = '0;
    bank_fe   = '0;
    bank_buf  = '0;
    if (read_valid) begin
      bank_read[read_index] = 1'b1;
    end
    for (int b = 0; b < 2; b++) begin
      fe_issue[b] = fe_valid[b] & ~bank_read[b];
      bank_fe[b]  = fe_issue[b];
    end
    buf_issue = buf_valid[0] & buf_live[0] & ~bank_read[buf_index[0]] & ~bank_fe[buf_index[0]];
    if (buf_issue) begin
      bank_buf[buf_index[0]] = 1'b1;
    end
  end

  assign buf_pop = buf_valid[0] & (~buf_live[0] | buf_issue);

  // BUFFER UPDATE
  logic [1:0] buf_valid_next;
  logic       write_wait;

  always_comb begin
    buf_valid_next = buf_valid;
    if (buf_pop) begin
      buf_valid_next = {1'b0, buf_valid[1]};
    end
    if (write_take) begin
      if (buf_valid_next[0]) begin
        buf_valid_next[1] = 1'b1;
      end else begin
        buf_valid_next[0] = 1'b1;
      end
    end
  end

  assign write_wait = (buf_valid[0] & buf_live[0] & ~buf_issue) | (|(fe_valid & ~fe_issue));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_valid      <= '0;
      buf_live       <= '0;
      fe_valid       <= '0;
      ptr_wr_ready_q <= 1'b0;
      ptr_rd_ready_q <= 1'b0;
    end else begin
      buf_valid <= buf_valid_next;
      if (buf_pop) begin
        buf_live <= {1'b0, buf_live[1] & ~buf_kill[1]};
      end else begin
        buf_live <= buf_live & ~buf_kill;
      end
      if (write_take) begin
        if (buf_pop ? !buf_valid[1] : !buf_valid[0]) begin
          buf_live[0] <= 1'b1;
        end else begin
          buf_live[1] <= 1'b1;
        end
      end
      if (ptr_fe_valid) begin
        fe_valid <= 2'b11;
      end else begin
        fe_valid <= fe_valid & ~fe_issue;
      end
      ptr_wr_ready_q <= ~buf_valid_next[1] & ~core_idle;
      ptr_rd_ready_q <= ~write_wait & ~core_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (buf_pop && buf_valid[1]) begin
      buf_tag[0]   <= buf_tag[1];
      buf_index[0] <= buf_index[1];
      buf_data[0]  <= buf_data[1];
    end
    if (write_take) begin
      if (buf_pop ? !buf_valid[1] : !buf_valid[0]) begin
        buf_tag[0]   <= ptr_wr_tag;
        buf_index[0] <= ptr_wr_index;
        buf_data[0]  <= ptr_wr_data;
      end else begin
        buf_tag[1]   <= ptr_wr_tag;
        buf_index[1] <= ptr_wr_index;
        buf_data[1]  <= ptr_wr_data;
      end
    end
    if (ptr_fe_valid) begin
      fe_tag     <= ptr_fe_tag;
      fe_data[0] <= ptr_fe_prp1;
      fe_data[1] <= ptr_fe_prp2;
    end
  end

  // BANKS
  logic [63:0] bank_rdata [8];

  for (genvar i = 0; i < 8; i++) begin : g_bank
    logic             ce;
    logic             we;
    logic [TAG_W-1:0] addr;
    logic [63:0]      wdata;

    assign ce = bank_read[i] | bank_fe[i] | bank_buf[i];
    assign we = bank_fe[i] | bank_buf[i];

    if (i < 2) begin : g_front
      assign addr  = bank_read[i] ? read_tag : (bank_fe[i] ? fe_tag : buf_tag[0]);
      assign wdata = bank_fe[i] ? fe_data[i] : buf_data[0];
    end else begin : g_channel
      assign addr  = bank_read[i] ? read_tag : buf_tag[0];
      assign wdata = buf_data[0];
    end

    cqe_ram_256x64 u_ram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[i])
    );
  end

  // FORWARDING
  logic        forward;
  logic [63:0] forward_data;
  logic [1:0]  buf_match;
  logic        fe_match;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      buf_match[e] = buf_valid[e] & buf_live[e] & buf_tag[e] == read_tag & buf_index[e] == read_index;
    end
    fe_match = read_index[2:1] == 2'd0 & fe_valid[read_index[0]] & fe_tag == read_tag;
    forward  = read_valid & (|buf_match | fe_match);
    if (buf_match[1]) begin
      forward_data = buf_data[1];
    end else if (buf_match[0]) begin
      forward_data = buf_data[0];
    end else begin
      forward_data = fe_data[read_index[0]];
    end
  end

  // RESPONSE PIPELINE
  logic [RSP_STAGES-1:0] rsp_valid;
  logic [RSP_STAGES-1:0] rsp_forward;
  logic [2:0]            rsp_index [RSP_STAGES];
  logic [63:0]           rsp_forward_data [RSP_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid       <= '0;
      ptr_rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid       <= {rsp_valid[RSP_STAGES-2:0], read_valid};
      ptr_rsp_valid_q <= rsp_valid[RSP_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      rsp_forward[0] <= forward;
      rsp_index[0]   <= read_index;
    end
    if (forward) begin
      rsp_forward_data[0] <= forward_data;
    end
    for (int s = 1; s < RSP_STAGES; s++) begin
      if (rsp_valid[s-1]) begin
        rsp_forward[s] <= rsp_forward[s-1];
        rsp_index[s]   <= rsp_index[s-1];
      end
      if (rsp_valid[s-1] && rsp_forward[s-1]) begin
        rsp_forward_data[s] <= rsp_forward_data[s-1];
      end
    end
    if (rsp_valid[RSP_STAGES-1]) begin
      ptr_rsp_data <= rsp_forward[RSP_STAGES-1] ? rsp_forward_data[RSP_STAGES-1]
                                                : bank_rdata[rsp_index[RSP_STAGES-1]];
    end
  end

  // PORT OUTPUTS
  // The synchronized reset asserts with core_rst_n and masks the ports at once, before the
  // gated clock delivers the edge that clears the flops. The flops keep their synchronous reset
  // and their scan twins.
  assign ptr_rd_ready  = ptr_rd_ready_q & rst_n;
  assign ptr_wr_ready  = ptr_wr_ready_q & rst_n;
  assign ptr_rsp_valid = ptr_rsp_valid_q & rst_n;

  assign busy = read_valid | (|rsp_valid) | ptr_rsp_valid_q | (|buf_valid) | (|fe_valid);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ptr_fe_valid && |fe_valid));
    end
  end

endmodule

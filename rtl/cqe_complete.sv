// Completion builder with the staging FIFO, the cq_ stream and the SD status queue.
module cqe_complete
  import cqe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // RELEASE
  input  logic             rel_valid,
  output logic             rel_ready,
  input  logic [TAG_W-1:0] rel_tag,
  input  logic             rel_sd,
  input  logic [1:0]       rel_status,

  // CONTEXT READ
  output logic             ctx_rd_req,
  input  logic             ctx_rd_ack,
  output logic [TAG_W-1:0] ctx_rd_tag,
  input  logic             ctx_rsp_valid,
  input  logic [23:0]      ctx_rsp_data,    // context bank 0: stored status code, CID

  // TAG FREE
  output logic             tag_free_valid,
  output logic [TAG_W-1:0] tag_free_tag,

  // COMPLETION
  output logic             cq_valid,
  input  logic             cq_ready,
  output logic [127:0]     cq_data,

  // SD STATUS QUEUE
  input  logic             switching,
  input  logic             mode_pcie,
  output logic             sds_valid,
  input  logic             sds_ready,
  output logic [7:0]       sds_data,

  output logic             busy
);

  localparam int STAGE_DEPTH = 64;
  localparam int SDQ_DEPTH   = 4;

  logic sd_flush;

  assign sd_flush = switching | mode_pcie;

  // RELEASE SLOT
  logic             slot_valid;
  logic [TAG_W-1:0] slot_tag;
  logic             slot_sd;
  logic [1:0]       slot_status;
  logic             slot_take;
  logic             slot_done;
  logic             slot_sd_done;
  logic [2:0]       sdq_count;
  logic             sdq_push;

  assign slot_take    = rel_valid & rel_ready;
  assign slot_sd_done = slot_valid & slot_sd & (sd_flush | (sdq_count != 3'(SDQ_DEPTH)));
  assign sdq_push     = slot_sd_done & ~sd_flush;
  assign slot_done    = slot_sd_done | (slot_valid & ~slot_sd & ctx_rd_ack);

  always_ff @(posedge clk) begin
    if (slot_take) begin
      slot_tag    <= rel_tag;
      slot_sd     <= rel_sd;
      slot_status <= rel_status;
    end
  end

  // CONTEXT READ
  // The slot passes to the in-flight register at the acknowledge. The read
  // answers two cycles later, before the next acknowledge can come.
  logic             flight_valid;
  logic [TAG_W-1:0] flight_tag;
  logic [1:0]       flight_status;

  assign ctx_rd_tag = slot_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid   <= 1'b0;
      ctx_rd_req   <= 1'b0;
      flight_valid <= 1'b0;
    end else begin
      if (slot_take) begin
        slot_valid <= 1'b1;
        ctx_rd_req <= ~rel_sd;
      end else if (slot_done) begin
        slot_valid <= 1'b0;
        ctx_rd_req <= 1'b0;
      end
      if (slot_valid && !slot_sd && ctx_rd_ack) begin
        flight_valid <= 1'b1;
      end else if (ctx_rsp_valid) begin
        flight_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid && !slot_sd && ctx_rd_ack) begin
      flight_tag    <= slot_tag;
      flight_status <= slot_status;
    end
  end

  // COMPLETION WORD
  logic [7:0]   stored_code;
  logic [7:0]   status_code;
  logic [127:0] entry;

  assign stored_code = ctx_rsp_data[23:16];

  always_comb begin
    if (stored_code != SC_SUCCESS) begin
      status_code = stored_code;
    end else if (flight_status == REL_ABORTED) begin
      status_code = SC_ABORTED;
    end else if (flight_status == REL_FLASH) begin
      status_code = SC_TRANSFER;
    end else begin
      status_code = SC_SUCCESS;
    end
  end

  assign entry = {stored_code != SC_SUCCESS, 3'd0, 3'd0, status_code, 1'b0,
                  ctx_rsp_data[15:0], 96'd0};

  // STAGING FIFO
  logic [5:0] write_ptr;
  logic [5:0] read_ptr;
  logic [6:0] stage_count;
  logic [6:0] stage_used;     // entries stored, plus releases accepted and not yet stored
  logic [6:0] stage_used_next;
  logic       stage_write;
  logic       stage_read;
  logic [2:0] read_pipe;
  logic [2:0] out_load;
  logic       skid_valid;
  logic       cq_valid_q;

  assign stage_write = ctx_rsp_valid;

  always_comb begin
    out_load = 3'(cq_valid_q) + 3'(skid_valid) + 3'(read_pipe[0]) + 3'(read_pipe[1]) + 3'(read_pipe[2]);
  end

  assign stage_read      = (stage_count != '0) & (out_load < 3'd2);
  assign stage_used_next = stage_used + 7'(slot_take) - 7'(slot_sd_done) - 7'(stage_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      stage_count <= '0;
      stage_used  <= '0;
      read_pipe   <= '0;
      rel_ready   <= 1'b0;
    end else begin
      if (stage_write) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (stage_read) begin
        read_ptr <= read_ptr + 6'd1;
      end
      stage_count <= stage_count + 7'(stage_write) - 7'(stage_read);
      stage_used  <= stage_used_next;
      read_pipe   <= {read_pipe[1:0], stage_read};
      rel_ready   <= ~(slot_take | (slot_valid & ~slot_done)) & (stage_used_next < 7'(STAGE_DEPTH));
    end
  end

  logic [127:0] stage_rdata;

  for (genvar i = 0; i < 2; i++) begin : g_stage
    cqe_ram_rf64x64 u_ram (
      .clk   (clk),
      .we    (stage_write),
      .waddr (write_ptr),
      .wdata (entry[64*i +: 64]),
      .re    (stage_read),
      .raddr (read_ptr),
      .rdata (stage_rdata[64*i +: 64])
    );
  end

  // TAG FREE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_free_valid <= 1'b0;
    end else begin
      tag_free_valid <= ctx_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_rsp_valid) begin
      tag_free_tag <= flight_tag;
    end
  end

  // COMPLETION OUTPUT
  logic         cq_free;
  logic [127:0] skid_data;

  assign cq_free = ~cq_valid_q | cq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_valid_q <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      cq_valid_q <= ~cq_free | skid_valid | read_pipe[2];
      skid_valid <= cq_free ? skid_valid & read_pipe[2] : skid_valid | read_pipe[2];
    end
  end

  // The synchronized reset asserts with core_rst_n and masks the port at once, before the
  // gated clock delivers the edge that clears the flop.
  assign cq_valid = cq_valid_q & rst_n;

  always_ff @(posedge clk) begin
    if (cq_free && skid_valid) begin
      cq_data <= skid_data;
    end else if (cq_free && read_pipe[2]) begin
      cq_data <= stage_rdata;
    end
    if (read_pipe[2] && (skid_valid || !cq_free)) begin
      skid_data <= stage_rdata;
    end
  end

  // SD STATUS QUEUE
  logic [6:0] sdq_data [SDQ_DEPTH];
  logic [1:0] sdq_write_ptr;
  logic [1:0] sdq_read_ptr;
  logic       sdq_pop;

  assign sdq_pop = sds_valid & sds_ready;

  // The flush loads only a queue that holds entries. An empty one keeps its pointers, so
  // that no load is pending while the gated clock is stopped in PCIe mode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sdq_count     <= '0;
      sdq_write_ptr <= '0;
      sdq_read_ptr  <= '0;
    end else if (sd_flush && sdq_count != '0) begin
      sdq_count     <= '0;
      sdq_write_ptr <= '0;
      sdq_read_ptr  <= '0;
    end else begin
      if (sdq_push) begin
        sdq_write_ptr <= sdq_write_ptr + 2'd1;
      end
      if (sdq_pop) begin
        sdq_read_ptr <= sdq_read_ptr + 2'd1;
      end
      sdq_count <= sdq_count + 3'(sdq_push) - 3'(sdq_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (sdq_push) begin
      sdq_data[sdq_write_ptr] <= {slot_status, slot_tag[4:0]};
    end
  end

  assign sds_valid = sdq_count != '0;
  assign sds_data  = {1'b0, sdq_data[sdq_read_ptr]};

  assign busy = slot_valid | flight_valid | (stage_used != '0) | (stage_count != '0) | (|read_pipe)
              | cq_valid_q | skid_valid | (sdq_count != '0) | tag_free_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(flight_valid && !ctx_rsp_valid && slot_valid && !slot_sd && ctx_rd_ack));
      assert (!(read_pipe[2] && skid_valid && !cq_free));
    end
  end

endmodule

// NVMe submission front end: entry assembly, field checks, tag and admission.
module cqe_nvme
  import cqe_pkg::*;
(
  input  logic                clk,            // gated core clock
  input  logic                clk_free,       // free core clock, beats 0 and 1
  input  logic                rst_n,
  input  logic                core_idle,      // the gate may hold back the next edge

  // SUBMISSION
  input  logic                sq_valid,
  output logic                sq_ready,
  input  logic [127:0]        sq_data,

  // MODE AND ABORT
  input  logic                mode_pcie,
  input  logic                enable,
  input  logic                abort_q_valid,  // abort pulse as registered in the ordering table
  input  logic                abort_q_all,
  input  logic                abort_q_sd_only,
  output logic                admit_aborted,  // abort of all tasks since beat 0 or the SD execute

  // CREDITS AND TAGS
  input  logic                credit_avail,
  output logic                credit_take,
  input  logic                tag_avail,
  output logic                tag_reserve,
  input  logic [TAG_W-1:0]    free_tag,
  output logic                tag_take,
  output logic [TAG_W-1:0]    tag_take_tag,

  // CONTEXT WRITE
  output logic                ctx_wr_valid,
  output logic [TAG_W-1:0]    ctx_wr_tag,
  output logic [255:0]        ctx_wr_data,

  // POINTER WRITE
  output logic                ptr_fe_valid,
  output logic [TAG_W-1:0]    ptr_fe_tag,
  output logic [63:0]         ptr_fe_prp1,
  output logic [63:0]         ptr_fe_prp2,

  // SD EXECUTE DESCRIPTOR
  input  logic                exe_pending,
  input  logic                sd_desc_valid,
  input  logic [TAG_W-1:0]    sd_desc_tag,
  input  logic [LBA_W-1:0]    sd_desc_lba,
  input  logic [BLOCKS_W-1:0] sd_desc_blocks,
  input  logic                sd_desc_write,

  // DESCRIPTOR
  output logic                desc_valid,
  output logic [TAG_W-1:0]    desc_tag,
  output logic [LBA_W-1:0]    desc_lba,
  output logic [BLOCKS_W-1:0] desc_blocks,
  output logic                desc_write,
  output logic                desc_sd,

  output logic                entry_open,     // beats 1 to 3 still to come
  output logic                busy
);

  // BEAT COUNT
  // The beat count, sq_ready, the tag reservation and the fields of beats 0 and 1 sit on
  // the free clock, so an entry is taken at full rate while the gated clock is still off.
  // From beat 0 until beat 3 is taken, entry_open keeps the gate open for the gated fields
  // of beats 2 and 3.
  logic [1:0] beat;
  logic       sq_ready_q;
  logic       take;
  logic       take_first;
  logic       take_last;
  logic       open_next;

  assign take       = sq_valid & sq_ready_q;
  assign take_first = take & (beat == 2'd0);
  assign take_last  = take & (beat == 2'd3);
  assign open_next  = mode_pcie & enable & credit_avail & tag_avail;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      beat       <= 2'd0;
      sq_ready_q <= 1'b0;
    end else begin
      if (take) begin
        beat <= beat + 2'd1;
      end
      if (take) begin
        sq_ready_q <= take_last ? open_next : 1'b1;
      end else if (beat == 2'd0) begin
        sq_ready_q <= open_next;
      end
    end
  end

  // The synchronized reset asserts with core_rst_n and masks the port at once, before any
  // edge clears the flop, which keeps its synchronous reset and its scan twin.
  assign sq_ready = sq_ready_q & rst_n;

  // CREDIT AND TAG RESERVATION
  // The reservation takes the tag and the credit in the gated units, so it may only be
  // high in a cycle whose ending edge the gate lets through. A beat 0 taken while the
  // engine is idle is reserved one cycle later, when entry_open has opened the gate,
  // which is still in time for the next beat 0 four cycles after it.
  logic reserve_late;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      tag_reserve  <= 1'b0;
      reserve_late <= 1'b0;
    end else begin
      tag_reserve  <= (take_first & ~core_idle) | reserve_late;
      reserve_late <= take_first & core_idle;
    end
  end

  assign credit_take = tag_reserve;

  // ABORT BEFORE DECODE
  // A task has no tag number before decode, so only an abort of all tasks can name it. The flag is
  // reloaded in every cycle without an open task, which keeps sq_valid out of it, and is read in
  // the descriptor cycle.
  logic admit_open;
  logic admit_abort;

  assign admit_open  = (beat != 2'd0) | exe_pending;
  assign admit_abort = abort_q_valid & abort_q_all & (~abort_q_sd_only | ~mode_pcie);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_aborted <= 1'b0;
    end else begin
      admit_aborted <= admit_abort | (admit_aborted & admit_open);
    end
  end

  // ENTRY FIELDS
  logic [7:0]  opcode;
  logic [15:0] cid;
  logic [31:0] nsid;
  logic [63:0] prp1;
  logic [63:0] prp2;
  logic [63:0] slba;
  logic [63:0] dword12;
  logic        opcode_bad;
  logic        slba_bad;
  logic [7:0]  status;

  always_ff @(posedge clk_free) begin
    if (take_first) begin
      opcode     <= sq_data[7:0];
      cid        <= sq_data[31:16];
      nsid       <= sq_data[63:32];
      opcode_bad <= (sq_data[7:0] != 8'h01) && (sq_data[7:0] != 8'h02);
    end
    if (take && beat == 2'd1) begin
      prp1 <= sq_data[127:64];
    end
  end

  always_ff @(posedge clk) begin
    if (take && beat == 2'd2) begin
      prp2     <= sq_data[63:0];
      slba     <= sq_data[127:64];
      slba_bad <= |sq_data[127:64+LBA_W];
    end
  end

  // CYCLE 0: DESCRIPTOR REGISTER
  // The block count is registered as sent and masked by a registered bad flag after the register,
  // so that the range check of the last beat ends at a flop and not in the count's own mux.
  logic nlb_bad;
  logic entry_bad;
  logic [BLOCKS_W-1:0] desc_count;
  logic desc_bad;

  assign nlb_bad     = |sq_data[15:4];
  assign entry_bad   = opcode_bad | slba_bad | nlb_bad;
  assign desc_blocks = desc_bad ? '0 : desc_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= take_last | sd_desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_last) begin
      dword12     <= sq_data[63:0];
      desc_tag    <= free_tag;
      desc_lba    <= slba[LBA_W-1:0];
      desc_count  <= BLOCKS_W'(sq_data[3:0]) + BLOCKS_W'(1);
      desc_bad    <= entry_bad;
      desc_write  <= opcode == 8'h01;
      desc_sd     <= 1'b0;
      status      <= opcode_bad ? SC_INVALID_OP : (entry_bad ? SC_INVALID_FIELD : SC_SUCCESS);
    end else if (sd_desc_valid) begin
      desc_tag    <= sd_desc_tag;
      desc_lba    <= sd_desc_lba;
      desc_count  <= sd_desc_blocks;
      desc_bad    <= 1'b0;
      desc_write  <= sd_desc_write;
      desc_sd     <= 1'b1;
    end
  end

  // CYCLE 1: CONTEXT AND POINTER WRITES
  logic entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= take_last;
    end
  end

  assign tag_take     = entry_valid;
  assign tag_take_tag = desc_tag;

  assign ctx_wr_valid = entry_valid;
  assign ctx_wr_tag   = desc_tag;
  assign ctx_wr_data  = {dword12,
                         slba,
                         12'd0, 5'd0, 1'b0, desc_write, desc_blocks, desc_lba,
                         nsid, opcode, status, cid};

  assign ptr_fe_valid = entry_valid;
  assign ptr_fe_tag   = desc_tag;
  assign ptr_fe_prp1  = prp1;
  assign ptr_fe_prp2  = prp2;

  assign entry_open = beat != 2'd0;
  assign busy       = tag_reserve | desc_valid | entry_valid | admit_aborted;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take_last && sd_desc_valid));
    end
  end

endmodule

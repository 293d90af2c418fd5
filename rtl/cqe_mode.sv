// Core-side registers, abort sequencing and the switch from SD bus to PCIe.
module cqe_mode
  import cqe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // REGISTER ACCESS
  input  logic                 reg_valid,
  input  logic                 reg_write,
  input  logic [5:0]           reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          reg_wdata,      // bits 31:11 are not used by any register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 reg_done,
  output logic [31:0]          reg_rdata,

  // CONTEXT READ
  output logic                 ctx_rd_req,
  input  logic                 ctx_rd_ack,
  output logic [TAG_W-1:0]     ctx_rd_tag,
  input  logic                 ctx_rsp_valid,
  input  logic [255:0]         ctx_rsp_data,

  // SD SIDE
  input  logic                 sd_abort_valid,
  input  logic [TAG_W-1:0]     sd_abort_tag,
  input  logic                 sd_abort_all,
  input  logic                 sd_side_reset,
  input  logic                 sd_quiet,

  // STATUS
  input  logic [7:0]           active_count,
  input  logic [7:0]           credit_count,
  input  logic                 admit_pending,
  input  logic                 sd_active,
  input  logic                 order_abort_busy,
  input  logic [31:0]          task_count,
  input  logic [15:0]          flash_error_count,
  input  logic [15:0]          drop_count,

  // ABORT
  output logic                 abort_valid,
  output logic [TAG_W-1:0]     abort_tag,
  output logic                 abort_all,
  output logic                 abort_sd_only,

  // MODE
  output logic                 switching,
  output logic                 mode_pcie,
  output logic                 sd_stop,        // CTRL.PCIE
  output logic                 enable,         // CTRL.ENABLE
  output logic                 cpl_enable,     // CTRL.ENABLE set since the core reset
  output logic                 busy
);

  // PENDING ABORTS
  logic                 reg_pending;
  logic [TAG_W-1:0]     reg_pending_tag;
  logic                 reg_pending_all;
  logic                 sd_pending;
  logic [TAG_W-1:0]     sd_pending_tag;
  logic                 sd_pending_all;
  logic                 sd_reset_pending;    // every SD task, after an SD reset or at the switch

  logic                 reg_access_write;
  logic                 ctrl_write;
  logic                 abort_write;
  logic                 switch_start;
  logic                 issue_reg;
  logic                 issue_sd;
  logic                 issue_sd_reset;

  assign reg_access_write = reg_valid & reg_write;
  assign ctrl_write = reg_access_write & (reg_addr == REG_CTRL);
  assign abort_write = reg_access_write & (reg_addr == REG_ABORT);
  assign switch_start = ctrl_write & reg_wdata[1] & ~sd_stop;

  // One abort is sent a cycle, always from a request registered at least a cycle earlier.
  assign issue_reg = reg_pending;
  assign issue_sd = sd_pending & ~reg_pending;
  assign issue_sd_reset = sd_reset_pending & ~reg_pending & ~sd_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_pending      <= 1'b0;
      sd_pending       <= 1'b0;
      sd_reset_pending <= 1'b0;
    end else begin
      if (abort_write) begin
        reg_pending <= 1'b1;
      end else if (issue_reg) begin
        reg_pending <= 1'b0;
      end
      if (sd_abort_valid) begin
        sd_pending <= 1'b1;
      end else if (issue_sd) begin
        sd_pending <= 1'b0;
      end
      if (sd_side_reset || switch_start) begin
        sd_reset_pending <= 1'b1;
      end else if (issue_sd_reset) begin
        sd_reset_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (abort_write) begin
      reg_pending_tag <= reg_wdata[TAG_W-1:0];
      reg_pending_all <= reg_wdata[8];
    end
    if (sd_abort_valid) begin
      sd_pending_tag <= sd_abort_tag;
      sd_pending_all <= sd_abort_all;
    end
  end

  // ABORT OUTPUT
  logic issue;

  assign issue = issue_reg | issue_sd | issue_sd_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_valid <= 1'b0;
    end else begin
      abort_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      abort_tag     <= issue_reg ? reg_pending_tag : sd_pending_tag;
      abort_all     <= issue_reg ? reg_pending_all : (issue_sd_reset | sd_pending_all);
      abort_sd_only <= ~issue_reg;
    end
  end

  // CONTROL AND SWITCH
  logic switch_done;

  assign switch_done = switching
                     & ~sd_active
                     & ~admit_pending
                     & sd_quiet
                     & ~sd_reset_pending
                     & ~sd_pending
                     & ~abort_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable     <= 1'b0;
      cpl_enable <= 1'b0;
      sd_stop    <= 1'b0;
      switching  <= 1'b0;
      mode_pcie  <= 1'b0;
    end else begin
      if (ctrl_write) begin
        enable <= reg_wdata[0];
      end
      if (ctrl_write && reg_wdata[0]) begin
        cpl_enable <= 1'b1;
      end
      if (switch_start) begin
        sd_stop   <= 1'b1;
        switching <= 1'b1;
      end else if (switch_done) begin
        switching <= 1'b0;
        mode_pcie <= 1'b1;
      end
    end
  end

  // REGISTER READ
  logic        ctx_select_write;
  logic [2:0]  ctx_dword;
  logic [31:0] ctx_data;
  logic        abort_busy;
  logic [31:0] read_value;

  assign abort_busy = reg_pending | sd_pending | sd_reset_pending | abort_valid | order_abort_busy;

  always_comb begin
    case (reg_addr)
      REG_ID:          read_value = ID_VALUE;
      REG_CTRL:        read_value = {30'd0, sd_stop, enable};
      REG_STATUS:      read_value = {8'd0, credit_count, active_count, 5'd0, abort_busy, switching, mode_pcie};
      REG_TASK_COUNT:  read_value = task_count;
      REG_ERROR_COUNT: read_value = {drop_count, flash_error_count};
      REG_CTX_SELECT:  read_value = {21'd0, ctx_dword, ctx_rd_tag};
      REG_CTX_DATA:    read_value = ctx_data;
      default:         read_value = '0;
    endcase
  end

  // CONTEXT WINDOW
  // A write of CTX_SELECT is acknowledged only once the context dword is held,
  // so the next read of CTX_DATA returns it.

  assign ctx_select_write = reg_access_write & (reg_addr == REG_CTX_SELECT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_rd_req <= 1'b0;
      ctx_rd_tag <= '0;
      ctx_dword  <= '0;
    end else begin
      if (ctx_select_write) begin
        ctx_rd_req <= 1'b1;
        ctx_rd_tag <= reg_wdata[TAG_W-1:0];
        ctx_dword  <= reg_wdata[10:8];
      end else if (ctx_rd_ack) begin
        ctx_rd_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_data <= '0;
    end else if (ctx_rsp_valid) begin
      ctx_data <= ctx_rsp_data[32*ctx_dword +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= (reg_valid & ~ctx_select_write) | ctx_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      reg_rdata <= reg_write ? 32'd0 : read_value;
    end
  end

  // A switch in progress polls the SD side and the ordering table, and a context
  // read holds its request until the acknowledge, so both keep the clock running.
  assign busy = reg_pending | sd_pending | sd_reset_pending | abort_valid | switching | ctx_rd_req | reg_done;

  // CHECKS
  // The PHY transmit gate takes sd_stop as the whole of switching and PCIe mode.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (sd_stop == (switching | mode_pcie));
    end
  end

endmodule

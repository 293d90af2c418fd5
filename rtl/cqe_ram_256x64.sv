// Single-port 256 x 64 SRAM with registered inputs and output.
module cqe_ram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        in_ce_q;
  logic        in_we_q;
  logic [7:0]  in_addr_q;
  logic [63:0] in_wdata_q;
  logic        read_done_q;            // macro output holds read data
  logic [63:0] macro_rdata;
  logic [63:0] out_q;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    in_ce_q <= ce;
    if (ce) begin
      in_we_q   <= we;
      in_addr_q <= addr;
    end
    if (ce && we) in_wdata_q <= wdata;
  end

  // MACRO
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (in_ce_q),
    .we_in   (in_we_q),
    .addr_in (in_addr_q),
    .wd_in   (in_wdata_q),
    .rd_out  (macro_rdata)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    read_done_q <= in_ce_q && !in_we_q;
    if (read_done_q) out_q <= macro_rdata;
  end

  assign rdata = out_q;

endmodule

// Two-port 128 x 64 register file with registered inputs and output.
module cqe_ram_rf128x64 (
  input  logic        clk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic        in_we_q;
  logic [6:0]  in_waddr_q;
  logic [63:0] in_wdata_q;
  logic        in_re_q;
  logic [6:0]  in_raddr_q;
  logic        read_done_q;            // macro output holds read data
  logic [63:0] macro_rdata;
  logic [63:0] out_q;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    in_we_q <= we;
    in_re_q <= re;
    if (we) begin
      in_waddr_q <= waddr;
      in_wdata_q <= wdata;
    end
    if (re) in_raddr_q <= raddr;
  end

  // MACRO
  // A read and a write of one address at the same edge return the old data.
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (in_we_q),
    .waddr_in  (in_waddr_q),
    .wdata_in  (in_wdata_q),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (in_re_q),
    .raddr_in  (in_raddr_q),
    .rdata_out (macro_rdata)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    read_done_q <= in_re_q;
    if (read_done_q) out_q <= macro_rdata;
  end

  assign rdata = out_q;

endmodule

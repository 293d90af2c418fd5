// Simulation model of the 64 x 64 two-port register file macro.
module fakeregfile_64x64 (
  input             wclk,
  input             rclk,
  input             wen_in,
  input             ren_in,
  input  [5:0]      waddr_in,
  input  [5:0]      raddr_in,
  input  [63:0]     wdata_in,
  input  [63:0]     wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:64-1];
  integer    i;

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (i = 0; i < 64; i = i + 1) mem[i] <= {64{1'bx}};
    end else if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // READ PORT
  // Synchronous read as in the Liberty view (rdata_out follows the rclk edge).
  // The output is unknown after an edge without a read, and a read of an
  // address written at the same edge returns the old data.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) rdata_out <= mem[raddr_in];
    else                                       rdata_out <= {64{1'bx}};
  end

endmodule

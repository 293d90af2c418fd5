// Clock multiplexer for the test clock of the SD domain.
module cqe_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The library has no multiplexer cell. Select is the static test mode,
  // so a plain gate mapping is safe and timing resolves it by case analysis.
  assign clk_out = select ? clk1 : clk0;

endmodule

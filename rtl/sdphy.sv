// Port list of the SD bus PHY, a black box placed as u_phy.
(* blackbox *)
module sdphy (
  // PADS
  input  logic       pad_clk,
  inout  wire        pad_cmd,
  inout  wire  [3:0] pad_dat,

  // CORE SIDE
  output logic       sd_clk,
  output logic       rx_cmd,
  output logic [3:0] rx_dat,
  input  logic       tx_cmd,
  input  logic       tx_cmd_oe,
  input  logic [3:0] tx_dat,
  input  logic       tx_dat_oe
);
endmodule

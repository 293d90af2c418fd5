// Forces the PHY transmit enables off outside normal SD operation.
module cqe_tx_gate (
  input  logic cmd_oe_in,
  input  logic dat_oe_in,
  input  logic sd_rst_n,               // synchronized SD reset, asserts without sd_clk
  input  logic sd_off,                 // switching to PCIe or in PCIe mode
  input  logic scan_mode,
  output logic cmd_oe_out,
  output logic dat_oe_out
);

  // The enable flops cannot be trusted here: sd_clk may not run during the
  // reset or after the host has moved to PCIe, and scan shift toggles them.
  logic allow;

  assign allow      = sd_rst_n && !sd_off && !scan_mode;
  assign cmd_oe_out = cmd_oe_in && allow;
  assign dat_oe_out = dat_oe_in && allow;

endmodule

`timescale 1ns/1ps
// Behavioural model of the SD bus PHY for simulation of the engine.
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

  import sd_host_pkg::*;

  assign sd_clk = pad_clk;

  initial begin
    rx_cmd = 1'b1;
    rx_dat = 4'hf;
  end

  // TRANSMIT SAMPLE AND RECEIVE LAUNCH
  always @(posedge pad_clk) begin
    card_cmd    = tx_cmd;
    card_cmd_oe = tx_cmd_oe;
    card_dat    = tx_dat;
    card_dat_oe = tx_dat_oe;
    edge_count  = edge_count + 1;
    #(rx_delay_ns);
    rx_cmd = host_cmd;
    rx_dat = host_dat;
  end

  // TRANSMIT ENABLES WITHOUT A CLOCK
  always @* begin
    live_cmd_oe = tx_cmd_oe;
    live_dat_oe = tx_dat_oe;
  end

endmodule

`timescale 1ns/1ps
package sd_host_pkg;

  // HOST SIDE OF THE BUS
  logic       host_cmd = 1'b1;         // bit the host puts on CMD
  logic [3:0] host_dat = 4'hf;         // nibble the host puts on DAT
  real        rx_delay_ns = 0.45;      // PHY receive delay after the rising sd_clk edge

  // CARD SIDE, SAMPLED AT EACH RISING SD_CLK EDGE
  logic       card_cmd;
  logic       card_cmd_oe;
  logic [3:0] card_dat;
  logic       card_dat_oe;
  longint     edge_count = 0;

  // TRANSMIT ENABLES AS THEY ARE NOW
  logic       live_cmd_oe;
  logic       live_dat_oe;

  // CRC7 OVER A BIT STRING, MOST SIGNIFICANT BIT FIRST
  function automatic logic [6:0] crc7_bits(input logic [39:0] data, input int count);
    logic [6:0] crc = 7'd0;
    logic       feedback;
    for (int i = count - 1; i >= 0; i--) begin
      feedback = data[i] ^ crc[6];
      crc = {crc[5:0], 1'b0};
      if (feedback)
        crc = crc ^ 7'h09;
    end
    return crc;
  endfunction

  // CRC16 STEP OF ONE DAT LANE
  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic bit_in);
    logic feedback = bit_in ^ crc[15];
    crc = {crc[14:0], 1'b0};
    if (feedback)
      crc = crc ^ 16'h1021;
    return crc;
  endfunction

endpackage

// SD CMD line framing: command receive with CRC7 check and R1 response transmit.
module cqe_sd_cmd (
  input  logic        clk,
  input  logic        rst_n,

  // PHY
  input  logic        rx_cmd,
  output logic        tx_cmd,
  output logic        tx_cmd_oe,

  // RECEIVED COMMAND
  output logic        command_end,     // end bit of a token is in the input flop
  output logic        command_ok,      // CRC7, direction and end bit correct
  output logic [5:0]  command_index,
  output logic [31:0] command_arg,

  // RESPONSE
  input  logic        response_send,   // with command_end: answer this command
  input  logic [5:0]  response_index,
  input  logic [31:0] response_arg,
  output logic        response_busy
);

  function automatic logic [6:0] crc7_step(input logic [6:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[6] ^ bit_in;
    return {crc[5:0], 1'b0} ^ (feedback ? 7'h09 : 7'h00);
  endfunction

  // RECEIVE
  logic        rx_cmd_q;
  logic        receiving_q;
  logic [5:0]  receive_count_q;        // bits taken after the start bit
  logic [45:0] receive_shift_q;        // direction, index, argument, CRC7
  logic [6:0]  receive_crc_q;
  logic [2:0]  guard_q;                // own response still echoing on the line

  // TRANSMIT
  logic        tx_cmd_q;
  logic        tx_cmd_oe_q;
  logic        sending_q;
  logic [5:0]  send_count_q;
  logic [38:0] send_shift_q;
  logic [6:0]  send_crc_q;

  always_ff @(posedge clk) begin
    rx_cmd_q <= rx_cmd;
  end

  // TOKEN RECEIVE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving_q     <= 1'b0;
      receive_count_q <= 6'd0;
      receive_crc_q   <= 7'd0;
    end else if (!receiving_q) begin
      if (!rx_cmd_q && !sending_q && guard_q == 3'd0) begin
        receiving_q     <= 1'b1;
        receive_count_q <= 6'd1;
        receive_crc_q   <= 7'd0;
      end
    end else begin
      receive_count_q <= receive_count_q + 6'd1;
      if (receive_count_q <= 6'd39) receive_crc_q <= crc7_step(receive_crc_q, rx_cmd_q);
      if (receive_count_q == 6'd47) receiving_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (receiving_q && receive_count_q <= 6'd46) receive_shift_q <= {receive_shift_q[44:0], rx_cmd_q};
  end

  assign command_end   = receiving_q && receive_count_q == 6'd47;
  assign command_ok    = receive_shift_q[45] && rx_cmd_q && receive_shift_q[6:0] == receive_crc_q;
  assign command_index = receive_shift_q[44:39];
  assign command_arg   = receive_shift_q[38:7];

  // RESPONSE TRANSMIT
  // The start bit leaves at the edge after the end bit was taken. With the
  // PHY flops in both directions the host sees three clocks between the
  // command's end bit and it (NCR 3), which SD allows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_cmd_q     <= 1'b1;
      tx_cmd_oe_q  <= 1'b0;
      sending_q    <= 1'b0;
      send_count_q <= 6'd0;
      guard_q      <= 3'd0;
    end else if (!sending_q) begin
      if (guard_q != 3'd0) guard_q <= guard_q - 3'd1;
      if (command_end && response_send) begin
        tx_cmd_q     <= 1'b0;
        tx_cmd_oe_q  <= 1'b1;
        sending_q    <= 1'b1;
        send_count_q <= 6'd0;
      end
    end else begin
      send_count_q <= send_count_q + 6'd1;
      if (send_count_q <= 6'd38) begin
        tx_cmd_q <= send_shift_q[38];
      end else if (send_count_q <= 6'd45) begin
        tx_cmd_q <= send_crc_q[6];
      end else if (send_count_q == 6'd46) begin
        tx_cmd_q <= 1'b1;
      end else begin
        tx_cmd_oe_q <= 1'b0;
        sending_q   <= 1'b0;
        guard_q     <= 3'd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!sending_q && command_end && response_send) begin
      send_shift_q <= {1'b0, response_index, response_arg};
      send_crc_q   <= 7'd0;
    end else if (sending_q && send_count_q <= 6'd38) begin
      send_shift_q <= {send_shift_q[37:0], 1'b0};
      send_crc_q   <= crc7_step(send_crc_q, send_shift_q[38]);
    end else if (sending_q && send_count_q <= 6'd45) begin
      send_crc_q   <= {send_crc_q[5:0], 1'b0};
    end
  end

  assign tx_cmd        = tx_cmd_q;
  assign tx_cmd_oe     = tx_cmd_oe_q;
  assign response_busy = sending_q;

endmodule

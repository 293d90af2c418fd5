// SD DAT line framing: 512-byte blocks with CRC16 per lane, CRC status token and busy.
module cqe_sd_dat (
  input  logic        clk,
  input  logic        rst_n,

  // PHY
  input  logic [3:0]  rx_dat,
  output logic [3:0]  tx_dat,
  output logic        tx_dat_oe,

  // TRANSFER CONTROL
  input  logic        send_enable,     // read transfer: a block may start
  input  logic        receive_enable,  // write transfer: a block may arrive
  input  logic        receive_hold,    // write transfer waiting: hold DAT0 busy
  input  logic        stop,            // transfer cut off
  output logic        block_done,

  // TRANSMIT DATA CROSSING
  input  logic        txd_valid,
  output logic        txd_ready,
  input  logic [63:0] txd_data,

  // RECEIVE DATA CROSSING
  output logic        rxd_valid,
  input  logic        rxd_ready,
  output logic [64:0] rxd_data
);

  localparam logic [10:0] LAST_NIBBLE = 11'd1023;
  localparam logic [10:0] LAST_CRC    = 11'd1039;
  localparam logic [10:0] END_BIT     = 11'd1040;

  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[15] ^ bit_in;
    return {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
  endfunction

  // Byte 0 leaves first, so the word is turned to put byte 0 at the top.
  function automatic logic [63:0] byte_swap(input logic [63:0] word);
    logic [63:0] swapped;
    for (int i = 0; i < 8; i++) swapped[8*i +: 8] = word[56-8*i +: 8];
    return swapped;
  endfunction

  logic [3:0]  rx_dat_q;
  logic [3:0]  tx_dat_q;
  logic        tx_dat_oe_q;
  logic [15:0] crc_q [4];              // one CRC16 per lane, shared by both directions
  logic [15:0] crc_d [4];

  // TRANSMIT STATE
  logic        sending_q;
  logic [10:0] send_count_q;
  logic [63:0] send_shift_q;
  logic [1:0]  send_gap_q;
  logic        underrun_q;             // a word was missing, the block goes out with a bad CRC
  logic [6:0]  send_owed_q;            // words still to be dropped for an underrun
  logic        send_start, send_word_load, send_drop;

  // RECEIVE STATE
  logic        receiving_q;
  logic [10:0] receive_count_q;
  logic [59:0] receive_shift_q;
  logic        receive_bad_q;          // CRC, start or end bit wrong
  logic        checked_q;              // CRC of the block known
  logic [1:0]  token_count_q;
  logic        token_q;                // token on DAT0
  logic [3:2]  token_shift_q;          // ones follow the status bits
  logic        busy_q;
  logic [1:0]  quiet_q;                // own drive may still echo on the receive pins
  logic        hold_valid_q;
  logic [63:0] hold_data_q;
  logic [5:0]  beat_q;                 // beats of the block handed to the crossing
  logic [6:0]  receive_owed_q;         // beats lost to a full crossing, sent as filler
  logic        overflow_q;
  logic        receive_start, crc_load;
  logic        word_done, hold_free, hold_load, filler_load, push, block_pushed;
  logic [2:0]  token_status;

  always_ff @(posedge clk) begin
    rx_dat_q <= rx_dat;
  end

  // LANE CRCS
  assign receive_start = !receiving_q && !rx_dat_q[0] && receive_enable && !busy_q && !token_q && !checked_q &&
                         quiet_q == 2'd0;
  assign crc_load      = send_start || receive_start ||
                         (sending_q && send_count_q <= LAST_CRC) || (receiving_q && receive_count_q <= LAST_CRC);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (send_start || receive_start) begin
        crc_d[lane] = 16'h0000;
      end else if (sending_q && send_count_q <= LAST_NIBBLE) begin
        crc_d[lane] = crc16_step(crc_q[lane], send_shift_q[60 + lane]);
      end else if (receiving_q && receive_count_q <= LAST_NIBBLE) begin
        crc_d[lane] = crc16_step(crc_q[lane], rx_dat_q[lane]);
      end else begin
        crc_d[lane] = {crc_q[lane][14:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (crc_load) begin
      for (int lane = 0; lane < 4; lane++) crc_q[lane] <= crc_d[lane];
    end
  end

  // BLOCK TRANSMIT
  assign send_start     = !sending_q && send_enable && send_gap_q == 2'd0 && send_owed_q == 7'd0 &&
                          txd_valid && !stop;
  assign send_word_load = sending_q && send_count_q < LAST_NIBBLE && send_count_q[3:0] == 4'hF;
  assign send_drop      = !sending_q && send_owed_q != 7'd0 && txd_valid;
  assign txd_ready      = send_start || send_drop || send_word_load;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      sending_q    <= 1'b0;
      send_count_q <= 11'd0;
      send_gap_q   <= 2'd0;
      underrun_q   <= 1'b0;
      send_owed_q  <= 7'd0;
    end else if (send_start) begin
      sending_q    <= 1'b1;
      send_count_q <= 11'd0;
      underrun_q   <= 1'b0;
    end else if (sending_q) begin
      send_count_q <= send_count_q + 11'd1;
      if (send_word_load && !txd_valid) begin
        underrun_q  <= 1'b1;
        send_owed_q <= send_owed_q + 7'd1;
      end
      if (send_count_q == END_BIT) begin
        sending_q  <= 1'b0;
        send_gap_q <= 2'd3;
      end
    end else begin
      if (send_gap_q != 2'd0) send_gap_q <= send_gap_q - 2'd1;
      if (send_drop)          send_owed_q <= send_owed_q - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (send_start || send_word_load) begin
      send_shift_q <= txd_valid ? byte_swap(txd_data) : 64'd0;
    end else if (sending_q && send_count_q <= LAST_NIBBLE) begin
      send_shift_q <= {send_shift_q[59:0], 4'h0};
    end
  end

  // BLOCK RECEIVE
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      receiving_q     <= 1'b0;
      receive_count_q <= 11'd0;
      receive_bad_q   <= 1'b0;
      checked_q       <= 1'b0;
    end else if (!receiving_q) begin
      if (receive_start) begin
        receiving_q     <= 1'b1;
        receive_count_q <= 11'd0;
        receive_bad_q   <= rx_dat_q != 4'h0;
      end
      if (block_pushed) checked_q <= 1'b0;
    end else begin
      receive_count_q <= receive_count_q + 11'd1;
      if (receive_count_q > LAST_NIBBLE && receive_count_q <= LAST_CRC) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (rx_dat_q[lane] != crc_q[lane][15]) receive_bad_q <= 1'b1;
        end
      end
      if (receive_count_q == END_BIT) begin
        receiving_q <= 1'b0;
        checked_q   <= 1'b1;
        if (rx_dat_q != 4'hF) receive_bad_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (receiving_q && receive_count_q <= LAST_NIBBLE) receive_shift_q <= {receive_shift_q[55:0], rx_dat_q};
  end

  // RECEIVE WORD STAGE
  // A word that finds the stage full is counted and replaced by a zero
  // filler after the block, so every block still gives 64 beats, the last
  // one flagged. The crossing is eight deep, so this needs a stall of
  // about 600 ns.
  assign word_done    = receiving_q && receive_count_q <= LAST_NIBBLE && receive_count_q[3:0] == 4'hF;
  assign push         = rxd_valid && rxd_ready;
  assign hold_free    = !hold_valid_q || push;
  assign hold_load    = word_done && hold_free;
  assign filler_load  = !word_done && hold_free && receive_owed_q != 7'd0 && checked_q;
  assign block_pushed = push && beat_q == 6'd63;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      hold_valid_q   <= 1'b0;
      beat_q         <= 6'd0;
      receive_owed_q <= 7'd0;
      overflow_q     <= 1'b0;
    end else begin
      if (hold_load || filler_load) hold_valid_q <= 1'b1;
      else if (push)                hold_valid_q <= 1'b0;
      if (push) beat_q <= beat_q + 6'd1;
      if (word_done && !hold_free) begin
        receive_owed_q <= receive_owed_q + 7'd1;
        overflow_q     <= 1'b1;
      end else if (filler_load) begin
        receive_owed_q <= receive_owed_q - 7'd1;
      end
      if (block_pushed) overflow_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load)        hold_data_q <= byte_swap({receive_shift_q, rx_dat_q});
    else if (filler_load) hold_data_q <= 64'd0;
  end

  assign rxd_valid = hold_valid_q && (beat_q != 6'd63 || checked_q);
  assign rxd_data  = {beat_q == 6'd63 && (receive_bad_q || overflow_q), hold_data_q};

  // CRC STATUS TOKEN AND BUSY
  // The PHY registers both directions, so the pads see the token two clocks
  // later than these flops. Its start bit is therefore driven while the end
  // bit is still in the PHY, before the block is checked, and the status
  // follows once the end bit is in rx_dat_q. Busy holds DAT0 low until the
  // last beat of the block has entered the crossing.
  assign token_status = (receive_bad_q || overflow_q || rx_dat_q != 4'hF) ? 3'b101 : 3'b010;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      token_q       <= 1'b0;
      busy_q        <= 1'b0;
      token_count_q <= 2'd0;
    end else if (receiving_q && receive_count_q == END_BIT) begin
      token_q       <= 1'b1;
      token_count_q <= 2'd0;
    end else if (token_q) begin
      token_count_q <= token_count_q + 2'd1;
      if (token_count_q == 2'd2) begin
        token_q <= 1'b0;
        busy_q  <= 1'b1;
      end
    end else if (busy_q && !checked_q) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (receiving_q && receive_count_q == END_BIT) token_shift_q <= token_status[1:0];
    else if (token_q)                              token_shift_q <= {token_shift_q[2], 1'b1};
  end

  // RECEIVE GUARD
  // Start bits are ignored for two clocks after DAT is released, so the echo
  // of busy is not taken for the next block. A host that keeps the two-clock
  // gap after busy is still seen.
  always_ff @(posedge clk) begin
    if (!rst_n)           quiet_q <= 2'd0;
    else if (tx_dat_oe_q) quiet_q <= 2'd2;
    else if (quiet_q != 2'd0) quiet_q <= quiet_q - 2'd1;
  end

  // PIN DRIVERS
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      tx_dat_q    <= 4'hF;
      tx_dat_oe_q <= 1'b0;
    end else if (send_start) begin
      tx_dat_q    <= 4'h0;
      tx_dat_oe_q <= 1'b1;
    end else if (sending_q && send_count_q <= LAST_NIBBLE) begin
      tx_dat_q    <= send_shift_q[63:60];
    end else if (sending_q && send_count_q <= LAST_CRC) begin
      for (int lane = 0; lane < 4; lane++) tx_dat_q[lane] <= crc_q[lane][15] ^ underrun_q;
    end else if (sending_q) begin
      tx_dat_q    <= 4'hF;
    end else if (receiving_q && receive_count_q == LAST_CRC) begin
      tx_dat_q    <= 4'hE;
      tx_dat_oe_q <= 1'b1;
    end else if (receiving_q && receive_count_q == END_BIT) begin
      tx_dat_q    <= {3'b111, token_status[2]};
    end else if (token_q) begin
      tx_dat_q    <= {3'b111, token_shift_q[3]};
    end else if (busy_q && checked_q) begin
      tx_dat_q    <= 4'hE;
    end else if (busy_q) begin
      tx_dat_q    <= 4'hF;
    end else if (receive_hold) begin
      tx_dat_q    <= 4'hE;
      tx_dat_oe_q <= 1'b1;
    end else begin
      tx_dat_q    <= 4'hF;
      tx_dat_oe_q <= 1'b0;
    end
  end

  assign tx_dat     = tx_dat_q;
  assign tx_dat_oe  = tx_dat_oe_q;
  assign block_done = (sending_q && send_count_q == END_BIT) || (busy_q && !checked_q && !token_q);

endmodule

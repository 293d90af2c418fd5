`timescale 1ns/1ps
// Scan shift through every chain of the cqe netlist.
module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;      // scan shift at 100 MHz
  localparam int MARGIN_CYCLES = 64;

  // PINS
  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               sd_pad_cmd;
  wire  [3:0]        sd_pad_dat;

  // EXPECTED CHAINS
  bit traced [CHAINS];
  int flops [CHAINS];
  int latency [CHAINS];
  int inverting [CHAINS];

  // The SD chain shifts on core_clk through the test clock mux, so one clock serves every chain.
  cqe dut (
    .core_clk      (clock),
    .reg_clk       (clock),
    .core_rst_n    (1'b1),
    .sd_rst_n      (1'b1),
    .reg_rst_n     (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sq_valid      (1'b0),
    .sq_ready      (),
    .sq_data       ('0),
    .cq_valid      (),
    .cq_ready      (1'b0),
    .cq_data       (),
    .ptr_rd_valid  (1'b0),
    .ptr_rd_ready  (),
    .ptr_rd_tag    ('0),
    .ptr_rd_index  ('0),
    .ptr_rsp_valid (),
    .ptr_rsp_data  (),
    .ptr_wr_valid  (1'b0),
    .ptr_wr_ready  (),
    .ptr_wr_tag    ('0),
    .ptr_wr_index  ('0),
    .ptr_wr_data   ('0),
    .sdd_tx_valid  (1'b0),
    .sdd_tx_ready  (),
    .sdd_tx_data   ('0),
    .sdd_rx_valid  (),
    .sdd_rx_ready  (1'b0),
    .sdd_rx_data   (),
    .sdd_rx_error  (),
    .sdd_rx_abort  (),
    .fl_req_valid  (),
    .fl_req_ready  ('0),
    .fl_req_data   (),
    .fl_cpl_valid  ('0),
    .fl_cpl_ready  (),
    .fl_cpl_data   ('0),
    .csr_req       (1'b0),
    .csr_write     (1'b0),
    .csr_addr      ('0),
    .csr_wdata     ('0),
    .csr_rdata     (),
    .csr_ack       (),
    .sd_pad_clk    (1'b0),
    .sd_pad_cmd    (sd_pad_cmd),
    .sd_pad_dat    (sd_pad_dat)
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  // SHIFT AND CHECK
  // Bits are driven and sampled at falling edges, so a chain of rising-edge flops gives back
  // bit n at sample n + flops, inverted once for each QN output and inverter on the way.
  initial begin
    logic [CHAINS-1:0] sent [$];
    logic [CHAINS-1:0] seen [$];
    int cycles = 0;
    int failures = 0;
    int errors;
    int first;
    int found;
    int found_polarity;
    bit same;
    logic [CHAINS-1:0] sample;
    logic [CHAINS-1:0] driven;
    string polarity;

    for (int chain = 0; chain < CHAINS; chain++) begin
      string shape;
      if ($value$plusargs($sformatf("chain%0d=%%s", chain), shape)) begin
        void'($sscanf(shape, "%d,%d,%d", flops[chain], inverting[chain], latency[chain]));
        traced[chain] = 1'b1;
        if (latency[chain] > cycles)
          cycles = latency[chain];
      end
    end
    // Twice the longest chain, so that a pattern that comes out late can still be found.
    cycles = 2 * cycles + MARGIN_CYCLES;

    repeat (cycles) begin
      logic [CHAINS-1:0] pattern;
      @(negedge clock);
      seen.push_back(scan_out);
      pattern = CHAINS'($urandom);
      scan_in <= pattern;
      sent.push_back(pattern);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      first = -1;
      found = -1;
      found_polarity = 0;
      if (!traced[chain]) begin
        failures++;
        $display("chain %0d: not traced, not shifted", chain);
        continue;
      end
      for (int n = latency[chain]; n < cycles; n++) begin
        sample = seen[n];
        driven = sent[n - latency[chain]];
        if (sample[chain] !== (driven[chain] ^ inverting[chain][0])) begin
          errors++;
          if (first < 0)
            first = n;
        end
      end
      if (errors == 0) begin
        polarity = inverting[chain] ? "inverted" : "true";
        $display("chain %0d: %0d flops, %0d bits out after %0d cycles, %s", chain, flops[chain],
                 cycles - latency[chain], latency[chain], polarity);
        continue;
      end
      failures++;
      $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d", chain, flops[chain],
               errors, cycles - latency[chain], first);

      // Where the pattern does come out, if anywhere, helps to find a lost or an extra stage.
      for (int lag = 0; lag + MARGIN_CYCLES <= cycles && found < 0; lag++) begin
        for (int flip = 0; flip < 2 && found < 0; flip++) begin
          same = 1'b1;
          for (int n = lag; n < cycles && same; n++) begin
            sample = seen[n];
            driven = sent[n - lag];
            same = sample[chain] === (driven[chain] ^ flip[0]);
          end
          if (same) begin
            found = lag;
            found_polarity = flip;
          end
        end
      end
      if (found >= 0) begin
        polarity = found_polarity ? "inverted" : "true";
        $display("chain %0d: the pattern comes out after %0d cycles, %s", chain, found, polarity);
      end else
        $display("chain %0d: the pattern does not come out", chain);
    end

    if (failures == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL");
    $finish;
  end

endmodule

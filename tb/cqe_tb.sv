`timescale 1ns/1ps
module cqe_tb;
  import cqe_ref_model::*;

  localparam int DEPTH = cqe_pkg::ORDER_DEPTH;

  // PINS
  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         sd_pad_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         sd_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;
  logic         sq_valid = 1'b0;
  logic         sq_ready;
  logic [127:0] sq_data = '0;
  logic         cq_valid;
  logic         cq_ready = 1'b0;
  logic [127:0] cq_data;
  logic         ptr_rd_valid = 1'b0;
  logic         ptr_rd_ready;
  logic [7:0]   ptr_rd_tag = '0;
  logic [2:0]   ptr_rd_index = '0;
  logic         ptr_rsp_valid;
  logic [63:0]  ptr_rsp_data;
  logic         ptr_wr_valid = 1'b0;
  logic         ptr_wr_ready;
  logic [7:0]   ptr_wr_tag = '0;
  logic [2:0]   ptr_wr_index = '0;
  logic [63:0]  ptr_wr_data = '0;
  logic         sdd_tx_valid = 1'b0;
  logic         sdd_tx_ready;
  logic [63:0]  sdd_tx_data = '0;
  logic         sdd_rx_valid;
  logic         sdd_rx_ready = 1'b0;
  logic [63:0]  sdd_rx_data;
  logic         sdd_rx_error;
  logic         sdd_rx_abort;
  logic [3:0]   fl_req_valid;
  logic [3:0]   fl_req_ready = 4'd0;
  logic [255:0] fl_req_data;
  logic [3:0]   fl_cpl_valid = 4'd0;
  logic [3:0]   fl_cpl_ready;
  logic [63:0]  fl_cpl_data = '0;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [5:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;
  logic         csr_ack;
  wire          sd_pad_cmd;
  wire  [3:0]   sd_pad_dat;

  cqe dut (.*);

  // RUN SETTINGS
  string  test_name = "workload";
  real    core_period = 1.111;
  int     seed = 1;
  longint cycle = 0;
  longint reg_cycle = 0;
  bit     sd_clock_on = 1'b1;
  longint watchdog_ns = 200000;
  int     errors = 0;
  bit     verbose = 1'b0;

  // FAILURE
  task automatic fail(input string message);
    $display("BENCH FAIL at %0.1f ns, core cycle %0d (%s): %s", $realtime, cycle, test_name, message);
    errors++;
    $fatal(1, "bench stopped at the first failure");
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
  end

  initial begin
    #0.01;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial forever #2.0 reg_clk = ~reg_clk;

  // sd_clk stops low when sd_clock_on falls.
  initial begin
    #0.7;
    forever begin
      #2.4035;
      if (sd_clock_on || sd_pad_clk)
        sd_pad_clk = ~sd_pad_clk;
    end
  end

  initial
    forever begin
      #1000;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog after %0d ns: %0d entries unsent, %0d completions open, flash answers waiting %0d/%0d/%0d/%0d, sdd_rx beats %0d of the SD write",
                       watchdog_ns, sq_pending.size(), cid_owner.size(), answers[0].size(), answers[1].size(),
                       answers[2].size(), answers[3].size(), sd_write_beats));
    end

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // RESET WINDOWS, COUNTED IN EDGES OF EACH DOMAIN
  // The bench follows each reset synchronizer rather than the pin. A domain is in reset from
  // the fall of its pin to the third rising edge of its clock after the pin rises, and a fall
  // inside that window extends the same reset.
  bit core_in_reset = 1'b1;
  int core_reset_edges = 0;             // edges of the current or last core reset
  int core_release = 0;                 // edges with the pin high inside the core reset
  int core_after = 0;                   // edges since the core reset ended
  bit reg_in_reset = 1'b1;
  int reg_reset_edges = 0;
  int reg_release = 0;
  int reg_after = 0;

  always @(posedge core_clk)
    if (core_in_reset) begin
      core_reset_edges <= core_reset_edges + 1;
      core_release <= core_rst_n ? core_release + 1 : 0;
      core_in_reset <= !(core_rst_n && core_release == 2);
      core_after <= 0;
    end else
      core_after <= core_after + 1;

  always @(negedge core_rst_n) begin
    if (!core_in_reset)
      core_reset_edges = 0;
    core_in_reset = 1'b1;
    core_release = 0;
  end

  always @(posedge reg_clk)
    if (reg_in_reset) begin
      reg_reset_edges <= reg_reset_edges + 1;
      reg_release <= reg_rst_n ? reg_release + 1 : 0;
      reg_in_reset <= !(reg_rst_n && reg_release == 2);
      reg_after <= 0;
    end else
      reg_after <= reg_after + 1;

  always @(negedge reg_rst_n) begin
    if (!reg_in_reset)
      reg_reset_edges = 0;
    reg_in_reset = 1'b1;
    reg_release = 0;
  end

  // Seen on a clock edge, these name the outputs launched by the edge before. Ready and valid
  // outputs must be low from the fall of the pin to the end of the first cycle after the reset,
  // whatever its length.
  wire core_quiet   = core_in_reset || core_after == 0;
  wire core_held    = core_reset_edges >= 4 && core_quiet;
  wire core_settled = !core_in_reset && core_after >= 1;
  wire core_live    = !core_in_reset && core_after >= 5;
  wire core_ending  = core_in_reset && core_rst_n && core_release == 2;
  wire reg_quiet    = reg_in_reset || reg_after == 0;
  wire reg_settled  = !reg_in_reset && reg_after >= 1;
  bit  started = 1'b0;                  // first resets have acted


  // KNOBS SET BY EACH TEST
  int     fl_ready_pct = 100;           // chance that a port is ready in a cycle
  logic [3:0] fl_ready_mask = 4'hf;     // ports allowed to be ready
  bit     fl_hold = 1'b0;               // withhold every flash completion
  longint fl_release_cycle = 0;         // withhold every flash completion before this cycle
  int     fl_latency_min = 4;
  int     fl_latency_max = 60;
  int     fl_error_pct = 0;
  bit     fl_in_order = 1'b0;           // answers in request order, each within fl_latency_max
  int     fl_after_data = 0;            // least cycles from the data of an SD read block to its answer
  int     cq_ready_pct = 100;
  int     ptr_pct = 0;                  // pointer traffic
  int     sdd_rx_ready_pct = 100;
  int     rx_stall_nibble = -1;         // nibble of the next write block that starts an sdd_rx stall
  real    rx_stall_ns = 0.0;
  bit     rx_stall_loses = 1'b0;        // the stall outlasts the receive crossing
  real    rx_hold_until = 0.0;          // sdd_rx_ready held low until then
  bit     sdd_tx_junk = 1'b0;           // offer filler beats on sdd_tx
  bit     sdd_tx_pause = 1'b0;          // DMA neighbor offers no read data
  int     sq_gap_max = 0;
  int     sq_gap_next = -1;             // gap after the next entry, once
  int     sq_pause[4] = '{0, 0, 0, 0};  // sq_valid low before beats 1 to 3 of the next entry, once
  int     abort_armed = -1;             // task that an abort write in flight may name at admission
  bit     prune_hold = 1'b0;            // keep reported tasks in the model
  bit     wake_offer[3] = '{0, 0, 0};   // raise ptr_rd, ptr_wr or sdd_tx valid once, for one beat
  logic [7:0] wake_tag = '0;
  logic [2:0] wake_index = '0;

  // STATE THE FIRMWARE KNOWS
  bit     enable_possible = 1'b0;       // CTRL.ENABLE may be set in the core
  bit     pcie_possible = 1'b0;
  bit     switch_started = 1'b0;        // CTRL.PCIE write acknowledged
  bit     sq_shut = 1'b1;               // core reset seen and CTRL.ENABLE not written since
  longint beat0_count = 0;
  longint released_gone = 0;            // reported tasks already dropped from the model
  longint expected_dropped = 0;

  // FIGURES
  longint beat0_cycles[$];
  longint port_requests[4] = '{0, 0, 0, 0};
  longint port_window_requests[4] = '{0, 0, 0, 0};
  longint window_start = -1, window_end = -1;
  int     latency_worst = 0;
  bit     latency_check = 1'b0;

  // NVME ENTRY BUILDER
  function automatic logic [511:0] make_entry(logic [7:0] opcode, logic [15:0] cid, logic [63:0] slba,
                                              logic [15:0] nlb, logic [63:0] prp1, logic [63:0] prp2);
    logic [511:0] e = '0;
    e[7:0] = opcode;
    e[15:8] = 8'($urandom);
    e[31:16] = cid;
    e[63:32] = $urandom;
    e[6*32 +: 64] = prp1;
    e[8*32 +: 64] = prp2;
    e[10*32 +: 64] = slba;
    e[12*32 +: 16] = nlb;
    e[13*32 +: 32] = $urandom;
    return e;
  endfunction

  // SUBMISSION DRIVER
  logic [511:0] sq_pending[$];
  logic [511:0] entry_of[int];          // admitted entries by task
  int     sq_beat = 0;
  int     sq_gap = 0;
  longint sq_taken = 0;
  int     sq_pause_left = 0;
  int     sq_low = 0;                   // sq_valid low since the last beat
  int     sq_low_seen[4];               // sq_valid low before each beat of the last entry
  longint sq_stalls = 0;                // sq_valid high with sq_ready low

  function automatic int release_bound();
    int n = 0;
    foreach (tasks[i]) begin
      automatic cqe_task t = tasks[i];
      if (t.finished || t.reported || !t.legal || (t.abort_state != 0 && t.outstanding == 0))
        n++;
    end
    return n + int'(released_gone);
  endfunction

  always @(posedge core_clk) begin
    if (sq_valid && sq_ready && !core_in_reset) begin
      automatic logic [511:0] e = sq_pending[0];
      if (sq_beat == 0) begin
        if (!enable_possible || !pcie_possible)
          fail("sq_ready high for beat 0 while CTRL.ENABLE or the PCIe mode is off");
        beat0_count++;
        beat0_cycles.push_back(cycle);
        if (beat0_count - release_bound() > DEPTH)
          fail($sformatf("beat 0 taken with %0d tasks holding credits (ORDER_DEPTH %0d)", beat0_count - release_bound() - 1, DEPTH));
      end
      if (sq_beat == 3) begin
        automatic logic [7:0]  opcode = e[7:0];
        automatic logic [63:0] slba = e[10*32 +: 64];
        automatic logic [15:0] nlb = e[12*32 +: 16];
        automatic bit legal = (opcode == 8'h01 || opcode == 8'h02) && nlb <= 15 && slba[63:40] == 0;
        automatic logic [7:0] status = (opcode != 8'h01 && opcode != 8'h02) ? cqe_pkg::SC_INVALID_OP :
                             legal ? cqe_pkg::SC_SUCCESS : cqe_pkg::SC_INVALID_FIELD;
        automatic int id = admit(1'b0, opcode == 8'h01, legal, status, slba[39:0], int'(nlb) + 1, int'(e[31:16]), -1,
                                 e[6*32 +: 64], e[8*32 +: 64], cycle);
        entry_of[id] = e;
        if (id == abort_armed && legal)
          tasks[id].abort_state = 1;
        void'(sq_pending.pop_front());
        sq_taken++;
        sq_gap = sq_gap_max > 0 ? $urandom_range(sq_gap_max) : 0;
        if (sq_gap_next >= 0)
          sq_gap = sq_gap_next;
        sq_gap_next = -1;
        sq_pause = '{0, 0, 0, 0};
      end
      sq_low_seen[sq_beat] = sq_low;
      sq_low = 0;
      sq_beat = (sq_beat + 1) % 4;
      sq_pause_left = sq_beat != 0 ? sq_pause[sq_beat] : 0;
    end else if (sq_valid) begin
      sq_stalls++;
    end else begin
      sq_low++;
    end

    if (core_in_reset) begin
      if (sq_beat != 0) begin
        void'(sq_pending.pop_front());
        sq_beat = 0;
      end
      sq_pause_left = 0;
    end

    if (sq_beat == 0 && sq_gap > 0 && !(sq_valid && !sq_ready)) begin
      sq_gap--;
      sq_valid <= 1'b0;
    end else if (sq_pause_left > 0) begin
      sq_pause_left--;
      sq_valid <= 1'b0;
    end else if (sq_pending.size() > 0) begin
      sq_valid <= 1'b1;
      sq_data <= sq_pending[0][128 * sq_beat +: 128];
    end else begin
      sq_valid <= 1'b0;
      sq_data <= '0;
    end
  end

  // FLASH PORT MODEL
  typedef struct packed {
    int         id;
    int         index;
    logic [15:0] word;
    longint     due;
    bit         stale;
    bit         wait_data;
    bit         bogus;
  } flash_answer_t;

  flash_answer_t answers[4][$];
  flash_answer_t answer_now[4];
  int     sd_blocks_arrived[int];       // SD write blocks whose data reached sdd_rx
  int     sd_blocks_sent[int];          // SD read blocks whose data left on sdd_tx
  bit     req_stall[4] = '{0, 0, 0, 0};
  logic [63:0] req_held[4];
  longint req_first_valid[4];
  longint stale_left = 0;
  longint last_due[4] = '{0, 0, 0, 0};

  function automatic void inject_bogus(int port, logic [7:0] tag, logic [5:0] slot);
    flash_answer_t a;
    a.id = -1;
    a.index = 0;
    a.word = {2'b00, slot, tag};
    a.due = cycle;
    a.stale = 1'b0;
    a.wait_data = 1'b0;
    a.bogus = 1'b1;
    answers[port].push_back(a);
  endfunction

  function automatic void flash_core_reset();
    for (int p = 0; p < 4; p++) begin
      foreach (answers[p][k]) begin
        answers[p][k].stale = 1'b1;
        answers[p][k].wait_data = 1'b0;
      end
      answer_now[p].stale = 1'b1;
    end
    sd_blocks_arrived.delete();
    sd_blocks_sent.delete();
    sd_sent_cycle.delete();
    sd_rx_flagged.delete();
  endfunction

  // An SD request completes only once its block has moved on sdd_rx or sdd_tx, and a read
  // request at least fl_after_data cycles after its data left.
  function automatic bit sd_data_moved(int id, int index);
    if (tasks[id].write)
      return sd_blocks_arrived.exists(id) && sd_blocks_arrived[id] > index;
    return sd_blocks_sent.exists(id) && sd_blocks_sent[id] > index &&
           cycle >= sd_sent_cycle[id * 16 + index] + fl_after_data;
  endfunction

  // The DMA neighbor runs in this process, ahead of the flash ports, because both read and
  // write the task records on the same edge. As two processes their order would be left to
  // the simulator, and a read could start one cycle earlier or later from build to build.
  always @(posedge core_clk) begin
    dma_neighbor();

    for (int p = 0; p < 4; p++) begin
      automatic logic [63:0] word = fl_req_data[64 * p +: 64];

      // Before the first resets have acted the ports hold their power-up values, which are not
      // judged.
      if (!started)
        continue;

      // request side
      // A request taken inside a core reset is still answered by the flash, and the core must
      // drop that answer as stale.
      if (core_in_reset) begin
        req_stall[p] = 1'b0;
        if (fl_req_valid[p] && fl_req_ready[p]) begin
          automatic flash_answer_t a;
          a.id = -1;
          a.index = 0;
          a.word = {2'b00, word[61:56], word[55:48]};
          a.due = cycle;
          a.stale = 1'b1;
          a.wait_data = 1'b0;
          a.bogus = 1'b0;
          answers[p].push_back(a);
          stale_left++;
        end
      end else begin
        if (req_stall[p] && (!fl_req_valid[p] || word != req_held[p]))
          fail($sformatf("port %0d request %h withdrawn or changed to %h (valid %b) before it was taken", p, req_held[p], word, fl_req_valid[p]));
        if (fl_req_valid[p] && !req_stall[p])
          req_first_valid[p] = cycle;
        if (fl_req_valid[p] && fl_req_ready[p]) begin
          automatic int id = flash_request(p, word, req_first_valid[p], cycle);
          automatic flash_answer_t a;
          if (id < 0)
            fail(last_error);
          port_requests[p]++;
          if (window_start >= 0 && cycle >= window_start && (window_end < 0 || cycle <= window_end))
            port_window_requests[p]++;
          a.id = id;
          a.index = int'(word[45:42]);
          a.word = {1'b0, ($urandom_range(99) < fl_error_pct) ? 1'b1 : 1'b0, word[61:56], word[55:48]};
          a.due = cycle + $urandom_range(fl_latency_max, fl_latency_min);
          if (fl_in_order && a.due <= last_due[p])
            a.due = last_due[p] + 1;
          last_due[p] = a.due;
          a.stale = 1'b0;
          a.wait_data = tasks[id].sd;
          a.bogus = 1'b0;
          answers[p].push_back(a);
          if (latency_check && tasks[id].first_request_cycle == req_first_valid[p]) begin
            automatic int latency = int'(req_first_valid[p] - tasks[id].last_beat_cycle);
            if (latency > latency_worst)
              latency_worst = latency;
          end
          req_stall[p] = 1'b0;
        end else if (fl_req_valid[p]) begin
          req_stall[p] = 1'b1;
          req_held[p] = word;
        end else begin
          req_stall[p] = 1'b0;
        end
      end

      // completion side
      if (fl_cpl_valid[p] && fl_cpl_ready[p]) begin
        automatic flash_answer_t a = answer_now[p];
        if (!a.stale && !a.bogus && !tasks.exists(a.id))
          fail("flash completion of a task the core reset removed was not marked stale");
        // After a core reset every slot is free, so a stale completion counts as dropped. One
        // taken on an edge inside the reset is lost with the counters.
        if (a.stale) begin
          stale_left--;
          if (!core_in_reset)
            expected_dropped++;
        end
        else if (a.bogus)
          expected_dropped++;
        else begin
          flash_completion(a.id, a.index, a.word[14], cycle);
          abort_settle(a.id);
        end
        fl_cpl_valid[p] <= 1'b0;
        fl_cpl_data[16 * p +: 16] <= '0;
      end
      if (!(fl_cpl_valid[p] && !fl_cpl_ready[p])) begin
        automatic int pick = -1;
        automatic int due_count = 0;
        foreach (answers[p][k]) begin
          automatic flash_answer_t a = answers[p][k];
          automatic bit ready_now = a.stale || a.bogus ||
                          (!fl_hold && cycle >= fl_release_cycle && a.due <= cycle &&
                           (!a.wait_data || sd_data_moved(a.id, a.index)));
          if (ready_now) begin
            due_count++;
            if (fl_in_order ? due_count == 1 : $urandom_range(due_count - 1) == 0)
              pick = k;
          end
        end
        if (pick >= 0) begin
          answer_now[p] = answers[p][pick];
          answers[p].delete(pick);
          // A 4 KiB block that holds an sdd_rx_error beat is not programmed.
          if (!answer_now[p].stale && !answer_now[p].bogus && sd_rx_flagged.exists(answer_now[p].id) &&
              sd_rx_flagged[answer_now[p].id][answer_now[p].index])
            answer_now[p].word[14] = 1'b1;
          fl_cpl_valid[p] <= 1'b1;
          fl_cpl_data[16 * p +: 16] <= answer_now[p].word;
        end
      end
    end
  end

  always @(posedge core_clk)
    for (int p = 0; p < 4; p++)
      fl_req_ready[p] <= fl_ready_mask[p] && ($urandom_range(99) < fl_ready_pct);

  // COMPLETION MONITOR
  bit     cq_stall = 1'b0;
  logic [127:0] cq_held;
  longint cq_count = 0;
  always @(posedge core_clk) begin
    if (core_in_reset)
      cq_stall = 1'b0;
    else if (cq_stall && (!cq_valid || cq_data != cq_held))
      fail($sformatf("completion %h withdrawn or changed before it was taken", cq_held));
    if (started && !core_in_reset && cq_valid && cq_ready) begin
      if (!nvme_completion(cq_data, cycle))
        fail(last_error);
      cq_count++;
      cq_stall = 1'b0;
    end else begin
      cq_stall = started && !core_in_reset && cq_valid;
      cq_held = cq_data;
    end
    cq_ready <= $urandom_range(99) < cq_ready_pct;
  end

  // POINTER TABLE MODEL
  logic [63:0] ptr_value[int];
  longint      ptr_written[int];
  int          ptr_owner[int];           // task holding the tag when index 0 or 1 was written
  typedef struct packed {
    logic [63:0] value;
    bit          known;
    longint      taken;
    int          key;
  } ptr_read_t;
  ptr_read_t ptr_reads[$];
  int     ptr_latency = -1;
  longint ptr_checked = 0;

  function automatic bit ptr_expect(int tag, int index, output logic [63:0] value);
    int key = tag * 8 + index;
    if (index >= 2) begin
      if (!ptr_value.exists(key))
        return 1'b0;
      value = ptr_value[key];
      return 1'b1;
    end
    if (tag_owner[tag] < 0 || !tasks.exists(tag_owner[tag]) || tasks[tag_owner[tag]].sd)
      return 1'b0;
    begin
      automatic cqe_task t = tasks[tag_owner[tag]];
      if (ptr_value.exists(key) && ptr_owner[key] == t.id)
        value = ptr_value[key];
      else if (ptr_value.exists(key) && ptr_written[key] + 8 >= t.last_beat_cycle)
        return 1'b0;
      else
        value = index == 0 ? t.prp1 : t.prp2;
    end
    return 1'b1;
  endfunction

  function automatic int pick_owned_tag();
    int owned[$];
    foreach (tag_owner[t])
      if (tag_owner[t] >= 0 && tasks.exists(tag_owner[t]) && !tasks[tag_owner[t]].sd)
        owned.push_back(t);
    if (owned.size() == 0)
      return -1;
    return owned[$urandom_range(owned.size() - 1)];
  endfunction

  always @(posedge core_clk) begin
    // A read or write taken inside a core reset is not judged, and the table is unknown after it.
    if (core_in_reset) begin
      ptr_reads.delete();
      ptr_value.delete();
      ptr_written.delete();
      ptr_owner.delete();
    end else begin
      // write then read, so that a write meets a read in the same cycle
      if (ptr_wr_valid && ptr_wr_ready) begin
        automatic int key = int'(ptr_wr_tag) * 8 + int'(ptr_wr_index);
        ptr_value[key] = ptr_wr_data;
        ptr_written[key] = cycle;
        ptr_owner[key] = tag_owner[ptr_wr_tag];
      end
      if (ptr_rd_valid && ptr_rd_ready) begin
        automatic ptr_read_t r;
        r.known = ptr_expect(int'(ptr_rd_tag), int'(ptr_rd_index), r.value);
        r.taken = cycle;
        r.key = int'(ptr_rd_tag) * 8 + int'(ptr_rd_index);
        ptr_reads.push_back(r);
      end
      // Outputs clear on a clock edge in reset, so the power-up value is not judged before the first resets act.
      if (ptr_rsp_valid && started) begin
        automatic ptr_read_t r;
        if (ptr_reads.size() == 0)
          fail("ptr_rsp_valid with no read outstanding");
        r = ptr_reads.pop_front();
        if (ptr_latency < 0)
          ptr_latency = int'(cycle - r.taken);
        else if (cycle - r.taken != ptr_latency)
          fail($sformatf("pointer read of tag %0d index %0d answered after %0d cycles, earlier reads after %0d",
                         r.key / 8, r.key % 8, cycle - r.taken, ptr_latency));
        if (r.known && ptr_rsp_data !== r.value)
          fail($sformatf("pointer read of tag %0d index %0d: %h, expected %h", r.key / 8, r.key % 8, ptr_rsp_data, r.value));
        ptr_checked++;
      end else if (ptr_reads.size() > 0 && cycle - ptr_reads[0].taken > (ptr_latency < 0 ? 24 : ptr_latency)) begin
        fail($sformatf("pointer read of tag %0d index %0d taken in cycle %0d never answered", ptr_reads[0].key / 8,
                       ptr_reads[0].key % 8, ptr_reads[0].taken));
      end
    end

    // next requests
    if (!(ptr_wr_valid && !ptr_wr_ready)) begin
      if (wake_offer[1]) begin
        wake_offer[1] = 1'b0;
        ptr_wr_valid <= 1'b1;
        ptr_wr_tag <= wake_tag;
        ptr_wr_index <= wake_index;
        ptr_wr_data <= {$urandom, $urandom};
      end else if (ptr_pct > 0 && $urandom_range(99) < ptr_pct) begin
        automatic int tag = $urandom_range(255);
        automatic int index = $urandom_range(7, 2);
        if ($urandom_range(3) == 0) begin
          automatic int owned = pick_owned_tag();
          if (owned >= 0) begin
            tag = owned;
            index = $urandom_range(1);
          end
        end
        ptr_wr_valid <= 1'b1;
        ptr_wr_tag <= 8'(tag);
        ptr_wr_index <= 3'(index);
        ptr_wr_data <= {$urandom, $urandom};
      end else
        ptr_wr_valid <= 1'b0;
    end
    if (!(ptr_rd_valid && !ptr_rd_ready)) begin
      if (wake_offer[0]) begin
        wake_offer[0] = 1'b0;
        ptr_rd_valid <= 1'b1;
        ptr_rd_tag <= wake_tag;
        ptr_rd_index <= wake_index;
      end else if (ptr_pct > 0 && $urandom_range(99) < ptr_pct) begin
        automatic int tag = $urandom_range(255);
        automatic int index = $urandom_range(7);
        if ($urandom_range(1) == 0) begin
          automatic int owned = pick_owned_tag();
          if (owned >= 0)
            tag = owned;
        end
        if ($urandom_range(3) == 0 && ptr_wr_valid) begin
          tag = int'(ptr_wr_tag);
          index = int'(ptr_wr_index);
        end
        ptr_rd_valid <= 1'b1;
        ptr_rd_tag <= 8'(tag);
        ptr_rd_index <= 3'(index);
      end else
        ptr_rd_valid <= 1'b0;
    end
  end

  // RESET AND X RULES OF THE CORE PORTS
  real core_fall_ns = 0.0;
  real core_rise_before_ns = 0.0;       // core_clk rise before the last fall of core_rst_n

  function automatic string core_port_levels();
    return $sformatf("sq_ready %b cq_valid %b ptr_rd_ready %b ptr_rsp_valid %b ptr_wr_ready %b sdd_tx_ready %b sdd_rx_valid %b fl_req_valid %b fl_cpl_ready %b",
                     sq_ready, cq_valid, ptr_rd_ready, ptr_rsp_valid, ptr_wr_ready, sdd_tx_ready, sdd_rx_valid,
                     fl_req_valid, fl_cpl_ready);
  endfunction

  function automatic bit core_port_open();
    return sq_ready !== 1'b0 || cq_valid !== 1'b0 || ptr_rd_ready !== 1'b0 || ptr_rsp_valid !== 1'b0 ||
           ptr_wr_ready !== 1'b0 || sdd_tx_ready !== 1'b0 || sdd_rx_valid !== 1'b0 || fl_req_valid !== 4'd0 ||
           fl_cpl_ready !== 4'd0;
  endfunction

  always @(posedge core_clk)
    core_rise_before_ns = $realtime;

  // The synchronized reset asserts with the pin, so the ports close at the fall and not on a
  // later clock edge.
  always @(negedge core_rst_n)
    if (started) begin
      core_fall_ns = $realtime;
      #0.001;
      if (core_rst_n == 1'b0 && core_port_open())
        fail($sformatf("core port ready or valid 1 ps after core_rst_n fell, %0.3f ns after a core_clk rise: %s",
                       core_fall_ns - core_rise_before_ns, core_port_levels()));
    end

  always @(posedge core_clk) begin
    if (started && core_quiet && core_port_open())
      fail($sformatf("core port ready or valid %s (core_rst_n fell %0.3f ns after a core_clk rise): %s",
                     core_in_reset ? $sformatf("at core_clk rise %0d of the core reset", core_reset_edges + 1) :
                     "in the first cycle after the core reset", core_fall_ns - core_rise_before_ns, core_port_levels()));
    if (started && sq_shut && !core_in_reset && sq_ready)
      fail("sq_ready high after a core reset, before CTRL.ENABLE was written");
    if (started && sq_shut && core_settled && fl_req_valid != 0)
      fail($sformatf("flash request valid on ports %b after a core reset, before CTRL.ENABLE was written", fl_req_valid));
    if (started && core_settled && fl_cpl_ready !== 4'hf)
      fail($sformatf("fl_cpl_ready %b while the core is out of reset", fl_cpl_ready));
    if (started && core_settled) begin
      if ($isunknown({sq_ready, cq_valid, ptr_rd_ready, ptr_rsp_valid, ptr_wr_ready, sdd_tx_ready, sdd_rx_valid,
                      fl_req_valid, fl_cpl_ready, scan_out}))
        fail("control output unknown after reset");
      if ($isunknown(cq_data) && cq_valid)
        fail("cq_data unknown while cq_valid");
      if ($isunknown(fl_req_data) && fl_req_valid != 0)
        fail("fl_req_data unknown while valid");
    end
  end

  // WAKE FROM A STOPPED ENGINE
  // While wake_check is set, a ptr_rd, ptr_wr or sdd_tx valid that rises in cycle n must meet
  // its ready by cycle n + 3. Only one port is offered beats then, because a port's own rules
  // may hold its ready low for longer.
  localparam int WAKE_LIMIT = 3;
  bit     wake_check = 1'b0;
  bit     sq_ready_watch = 1'b0;        // PCIe mode, ENABLE set, no entry and no task
  bit     wake_valid_before[3] = '{0, 0, 0};
  int     wake_waited[3] = '{-1, -1, -1}; // cycles since the rise without ready, -1 when not timed
  longint wake_rise[3];
  int     wake_taken[3] = '{0, 0, 0};
  int     wake_timed = 0;
  int     wake_delays[WAKE_LIMIT + 1];  // timed valids by cycles from the rise to the take

  always @(posedge core_clk) begin
    automatic logic [2:0] valid = {sdd_tx_valid, ptr_wr_valid, ptr_rd_valid};
    automatic logic [2:0] ready = {sdd_tx_ready, ptr_wr_ready, ptr_rd_ready};
    automatic string name[3] = '{"ptr_rd", "ptr_wr", "sdd_tx"};
    for (int p = 0; p < 3; p++) begin
      if (valid[p] && !wake_valid_before[p]) begin
        wake_waited[p] = wake_check ? 0 : -1;
        wake_rise[p] = cycle;
      end
      if (valid[p] && ready[p]) begin
        wake_taken[p]++;
        if (wake_waited[p] >= 0) begin
          wake_timed++;
          wake_delays[wake_waited[p]]++;
        end
        wake_waited[p] = -1;
      end else if (valid[p] && wake_waited[p] >= 0) begin
        wake_waited[p]++;
        if (wake_waited[p] > WAKE_LIMIT)
          fail($sformatf("%s_valid rose in cycle %0d on an idle engine, and %s_ready was still low in cycle %0d",
                         name[p], wake_rise[p], name[p], wake_rise[p] + WAKE_LIMIT));
      end
      wake_valid_before[p] = valid[p];
    end
    if (sq_ready_watch && sq_ready !== 1'b1)
      fail("sq_ready low on an idle engine in PCIe mode with ENABLE set");
  end

  // REQUESTS AND POINTERS OF ONE ENTRY
  bit          entry_watch = 1'b0;
  logic [63:0] entry_requests[$];
  logic [63:0] entry_pointers[$];

  always @(posedge core_clk)
    if (entry_watch) begin
      for (int p = 0; p < 4; p++)
        if (fl_req_valid[p] && fl_req_ready[p])
          entry_requests.push_back(fl_req_data[64 * p +: 64]);
      if (ptr_rsp_valid)
        entry_pointers.push_back(ptr_rsp_data);
    end

  // SD DATA PORT TO THE DMA NEIGHBOR
  logic [63:0] sdd_tx_source[$];        // beats of the SD read transfer
  logic [7:0]  sd_read_bytes[$];        // bytes the host must see on DAT
  bit     sdd_tx_filler = 1'b0;         // beat on offer is filler
  int     sd_read_task = -1;            // model task of the SD read transfer
  int     sd_dma_task = -1;             // SD read whose data the DMA neighbor delivers
  int     sd_dma_block = 0;             // its next block to hand to sdd_tx
  int     sd_dma_next[$];               // reads executed behind it
  int     sd_tx_task = -1;              // task of the beats in sdd_tx_source
  longint sd_sent_cycle[int];           // cycle in which block (task * 16 + index) left on sdd_tx
  int     sd_tx_taken[int];             // beats of each SD read taken on sdd_tx
  typedef struct packed {
    logic [63:0] data;
    bit          error;
    bit          lossy;                 // block stalled past the receive crossing
  } rx_beat_t;
  rx_beat_t sd_rx_expect[int][$];       // beats sent by the host, by task
  int     sd_write_task = -1;           // model task of the SD write transfer on sdd_rx
  int     sd_write_next[$];             // executed write tasks whose beats follow
  int     sd_host_write = -1;           // model task whose data the host sends
  string  sd_write_note = "";           // names the case in a failure
  int     sd_write_beats = 0;
  int     sd_rx_beats[int];             // beats on sdd_rx, by task
  bit     sd_write_cut = 1'b0;          // abort filler allowed
  bit [15:0] sd_rx_flagged[int];        // 4 KiB blocks with an sdd_rx_error beat, by task
  int     lossy_seen = 0;               // beats of a lossy block taken so far
  int     lossy_next = 0;               // first host beat of it that may still arrive
  bit     lossy_padding = 1'b0;
  int     lossy_kept = 0;
  bit     rx_stall = 1'b0;
  logic [65:0] rx_held;
  longint sdd_tx_dropped = 0;
  bit     sdd_tx_withdraw = 1'b0;       // DMA neighbor reset with the core
  int     tx_keep_cycles = 0;           // neighbor goes on offering read data for this long after a core reset
  int     tx_keep_limit = 0;
  bit     tx_keep_pending = 1'b0;
  int     tx_kept_taken = 0;            // beats of the cut read taken after the core reset
  bit     sd_rx_dead = 1'b0;            // core reset seen and no write executed since

  task automatic dma_neighbor();
    if (started && sdd_tx_valid && sdd_tx_ready) begin
      if (sdd_tx_filler || sdd_tx_source.size() == 0)
        sdd_tx_dropped++;
      else if (tx_keep_pending) begin
        void'(sdd_tx_source.pop_front());
        tx_kept_taken++;
      end else begin
        automatic logic [63:0] beat = sdd_tx_source.pop_front();
        if (sd_tx_task == sd_read_task)
          for (int b = 0; b < 8; b++)
            sd_read_bytes.push_back(beat[8 * b +: 8]);
        sd_tx_taken[sd_tx_task] = sd_tx_taken.exists(sd_tx_task) ? sd_tx_taken[sd_tx_task] + 1 : 1;
        if (sd_tx_taken[sd_tx_task] % 512 == 0) begin
          sd_blocks_sent[sd_tx_task] = sd_tx_taken[sd_tx_task] / 512;
          sd_sent_cycle[sd_tx_task * 16 + sd_tx_taken[sd_tx_task] / 512 - 1] = cycle;
        end
      end
    end
    // neighbor reset late, before CTRL.ENABLE
    if (tx_keep_pending && !core_in_reset && core_after >= tx_keep_limit) begin
      tx_keep_pending = 1'b0;
      sdd_tx_source.delete();
      sdd_tx_withdraw = 1'b1;
      if (verbose)
        $display("%0.1f ns: DMA neighbor reset %0d cycles after the core reset, %0d beats of the cut read taken after it",
                 $realtime, core_after, tx_kept_taken);
    end
    // The neighbor delivers read data in block order, task after task. It leaves an aborted
    // read for the next one once no later block of it has been requested.
    if (sdd_tx_source.size() == 0 && sd_dma_next.size() > 0 &&
        (!tasks.exists(sd_dma_task) || (tasks[sd_dma_task].requested >> sd_dma_block) == 0)) begin
      sd_dma_task = sd_dma_next.pop_front();
      sd_dma_block = 0;
    end
    if (sdd_tx_source.size() == 0 && tasks.exists(sd_dma_task) && sd_dma_block < 16 &&
        tasks[sd_dma_task].requested[sd_dma_block]) begin
      for (int k = 0; k < 512; k++)
        sdd_tx_source.push_back({$urandom, $urandom});
      sd_tx_task = sd_dma_task;
      sd_dma_block++;
    end
    if (sdd_tx_withdraw || !(sdd_tx_valid && !sdd_tx_ready)) begin
      sdd_tx_withdraw = 1'b0;
      if (sdd_tx_source.size() > 0 && !sdd_tx_pause) begin
        sdd_tx_valid <= 1'b1;
        sdd_tx_data <= sdd_tx_source[0];
        sdd_tx_filler <= 1'b0;
      end else if (sdd_tx_junk || wake_offer[2]) begin
        wake_offer[2] = 1'b0;
        sdd_tx_valid <= 1'b1;
        sdd_tx_data <= {$urandom, $urandom};
        sdd_tx_filler <= 1'b1;
      end else begin
        sdd_tx_valid <= 1'b0;
      end
    end
  endtask

  // A block that lost data keeps the host's beats that arrived, in order, followed by zero
  // beats up to 64, and flags its last beat.
  task automatic lossy_beat();
    int found = -1;
    if (!lossy_padding)
      for (int k = lossy_next; k < 64 && found < 0; k++)
        if (sd_rx_expect[sd_write_task][k].data == sdd_rx_data)
          found = k;
    if (found >= 0) begin
      lossy_next = found + 1;
      lossy_kept++;
    end else if (sdd_rx_data == 64'd0)
      lossy_padding = 1'b1;
    else
      fail($sformatf("beat %0d of a block stalled on sdd_rx is %h: neither the host's next data nor a zero pad",
                     lossy_seen, sdd_rx_data));
    if (sdd_rx_error != (lossy_seen == 63))
      fail($sformatf("beat %0d of a block stalled on sdd_rx has sdd_rx_error %b", lossy_seen, sdd_rx_error));
    lossy_seen++;
    if (lossy_seen == 64) begin
      if (!lossy_padding)
        fail("block stalled on sdd_rx past the receive crossing lost no data");
      if (verbose)
        $display("%0.1f ns: stalled block kept %0d host beats, padded %0d", $realtime, lossy_kept, 64 - lossy_kept);
      for (int k = 0; k < 64; k++)
        void'(sd_rx_expect[sd_write_task].pop_front());
      lossy_seen = 0;
      lossy_next = 0;
      lossy_padding = 1'b0;
      lossy_kept = 0;
    end
  endtask

  always @(posedge core_clk) begin
    if (core_in_reset)
      rx_stall = 1'b0;
    if (rx_stall && (!sdd_rx_valid || {sdd_rx_error, sdd_rx_abort, sdd_rx_data} != rx_held))
      fail("sdd_rx beat withdrawn or changed before it was taken");
    // nothing of a write cut by a core reset
    if (started && sd_rx_dead && !core_in_reset && sdd_rx_valid)
      fail($sformatf("sdd_rx beat %h (abort %b) after a core reset ended, with no SD write executed since",
                     sdd_rx_data, sdd_rx_abort));

    if (started && sdd_rx_valid && sdd_rx_ready) begin
      if (sd_write_task < 0)
        fail("sdd_rx beat with no SD write transfer");
      if (!sd_rx_expect.exists(sd_write_task))
        sd_rx_expect[sd_write_task] = {};
      if (sdd_rx_abort) begin
        if (!sd_write_cut && tasks[sd_write_task].abort_state == 0)
          fail("sdd_rx_abort beat while the write transfer was not cut off");
        if (sdd_rx_data != 64'd0)
          fail($sformatf("sdd_rx_abort beat with data %h", sdd_rx_data));
        if (sd_rx_expect[sd_write_task].size() > 0)
          void'(sd_rx_expect[sd_write_task].pop_front());
      end else if (sd_rx_expect[sd_write_task].size() >= 64 && sd_rx_expect[sd_write_task][0].lossy) begin
        lossy_beat();
      end else begin
        automatic rx_beat_t e;
        if (sd_rx_expect[sd_write_task].size() == 0)
          fail($sformatf("%ssdd_rx beat %h not sent by the host", sd_write_note, sdd_rx_data));
        e = sd_rx_expect[sd_write_task].pop_front();
        if (sdd_rx_data != e.data || sdd_rx_error != e.error)
          fail($sformatf("%ssdd_rx beat %0d: data %h error %b, expected %h error %b", sd_write_note, sd_write_beats,
                         sdd_rx_data, sdd_rx_error, e.data, e.error));
      end
      if (sdd_rx_error) begin
        if (!sd_rx_flagged.exists(sd_write_task))
          sd_rx_flagged[sd_write_task] = '0;
        sd_rx_flagged[sd_write_task][sd_write_beats / 512] = 1'b1;
      end
      sd_write_beats++;
      sd_rx_beats[sd_write_task] = sd_write_beats;
      if (sd_write_beats % 512 == 0)
        sd_blocks_arrived[sd_write_task] = sd_write_beats / 512;
      if (sd_write_beats > 512 * tasks[sd_write_task].blocks)
        fail("sdd_rx beats beyond the end of the write transfer");
      if (sd_write_beats == 512 * tasks[sd_write_task].blocks && sd_write_next.size() > 0) begin
        sd_write_task = sd_write_next.pop_front();
        sd_write_beats = 0;
        sd_write_cut = 1'b0;
      end
      rx_stall = 1'b0;
    end else begin
      rx_stall = started && sdd_rx_valid;
      rx_held = {sdd_rx_error, sdd_rx_abort, sdd_rx_data};
    end
    sdd_rx_ready <= ($urandom_range(99) < sdd_rx_ready_pct) && $realtime >= rx_hold_until;
  end

  // SD HOST
  bit     sd_crc_pending = 1'b0;        // COM_CRC_ERROR due in the next response
  bit     sd_illegal_pending = 1'b0;
  bit     sd_error_pending = 1'b0;
  int     sd_error_maybe = 0;           // responses in which ERROR may go either way
  bit     sd_error_early = 1'b0;        // ERROR seen before the bench retired the task
  int     sd_state[32];                 // 0 free, 1 queued, 2 executing
  bit     sd_read_dir[32];
  int     sd_blocks[32];
  logic [31:0] sd_lba[32];
  int     sd_id[32];
  int     sd_half = -1;                 // task named by CMD44, waiting for CMD45
  bit     sd_half_read;
  int     sd_half_blocks;
  localparam int R1_START_EDGE = 4;
  localparam int TOKEN_EDGE = 3;
  int     tokens_checked = 0;
  longint response_count = 0;
  int     sd_transfer_id = -1;          // model task whose data transfer is active on DAT
  int     sd_transfer_left = 0;         // its SD blocks still to move
  bit     sd_transfer_loose = 1'b0;     // response of a command that starts or stops the transfer
  bit     sd_dat_forbidden = 1'b0;      // DAT must stay released until the next execute
  string  sd_dat_quiet_note = "";       // DAT must stay released while set, and this says why
  string  sd_command_note = "";         // names the case in a failure

  // One SD block of the active transfer has moved on DAT.
  function automatic void sd_transfer_step(int id);
    if (id < 0 || id != sd_transfer_id)
      return;
    sd_transfer_left--;
    if (sd_transfer_left == 0)
      sd_transfer_id = -1;
  endfunction

  function automatic void sd_reset_state();
    foreach (sd_state[t]) sd_state[t] = 0;
    sd_half = -1;
    sd_crc_pending = 1'b0;
    sd_illegal_pending = 1'b0;
    sd_error_pending = 1'b0;
    sd_error_maybe = 0;
    sd_error_early = 1'b0;
    sd_transfer_id = -1;
    sd_dat_forbidden = 1'b0;
  endfunction

  // A core reset aborts every SD task that the card holds, and the model drops them at the
  // fall. The SD front end must show it from the 4th sd_clk rise after the fall on. The DMA
  // neighbor is reset with the core and withdraws the read data that it held, unless
  // tx_keep_cycles makes it go on offering them after the reset.
  longint core_fall_edge = 0;           // sd_clk rises counted at the last fall of core_rst_n
  int     core_falls = 0;

  function automatic void sd_core_reset();
    bit held = 1'b0;
    bit maybe_held = 1'b0;
    core_fall_edge = sd_host_pkg::edge_count;
    core_falls++;

    // A task whose flash work is over may already have retired on the card.
    foreach (sd_state[n]) begin
      if (sd_state[n] == 1)
        held = 1'b1;
      else if (sd_state[n] == 2 && tasks.exists(sd_id[n]) &&
               (tasks[sd_id[n]].finished || (tasks[sd_id[n]].abort_state != 0 && tasks[sd_id[n]].outstanding == 0)))
        maybe_held = 1'b1;
      else if (sd_state[n] == 2)
        held = 1'b1;
      sd_state[n] = 0;
    end
    if (held) begin
      sd_error_pending = 1'b1;
      sd_error_maybe = 0;
      sd_error_early = 1'b0;
    end else if (maybe_held)
      sd_error_maybe = 1;
    sd_transfer_id = -1;
    sd_rx_dead = 1'b1;
    sd_write_task = -1;
    sd_write_next.delete();
    sd_host_write = -1;
    sd_write_beats = 0;
    sd_write_cut = 1'b0;
    sd_rx_expect.delete();
    sd_read_task = -1;
    sd_dma_task = -1;
    sd_dma_next.delete();
    sd_tx_task = -1;
    sd_read_bytes.delete();
    tx_kept_taken = 0;
    tx_keep_limit = tx_keep_cycles;
    tx_keep_pending = tx_keep_cycles > 0 && sdd_tx_source.size() > 0;
    if (!tx_keep_pending) begin
      sdd_tx_source.delete();
      sdd_tx_withdraw = 1'b1;
    end
  endfunction

  task automatic sd_wait_reach();
    while (sd_host_pkg::edge_count < core_fall_edge + 4)
      @(negedge sd_pad_clk);
  endtask

  // Once a read has been cut by a core reset, the card drives DAT only for a later transfer.
  always @(negedge sd_pad_clk)
    if (sd_dat_forbidden && sd_host_pkg::card_dat_oe)
      fail("card drives DAT after a core reset ended its read transfer, with no transfer executed since");

  always @(negedge sd_pad_clk)
    if (sd_dat_quiet_note != "" && sd_host_pkg::card_dat_oe)
      fail($sformatf("card drives DAT (%h) %s", sd_host_pkg::card_dat, sd_dat_quiet_note));

  task automatic sd_wait(input int count);
    repeat (count) @(negedge sd_pad_clk);
  endtask

  // Sends one command and checks the R1 response bit for bit. Returns the argument of the response.
  // The host samples a card bit one edge after the PHY registers it, so the offsets from E
  // below are the edge counts at which the bit shows plus one.
  task automatic sd_command_body(input int index, input logic [31:0] arg, input bit corrupt, input bit answered,
                            output logic [31:0] response);
    logic [39:0] body = {1'b0, 1'b1, 6'(index), arg};
    logic [6:0]  crc = sd_host_pkg::crc7_bits(body, 40);
    logic [47:0] frame = {body, corrupt ? ~crc : crc, 1'b1};
    logic [47:0] got;
    longint end_edge;
    longint start_edge = -1;            // start bit sampled at E + start_edge
    longint first_driven = -1;          // CMD first driven high at E + first_driven
    for (int i = 47; i >= 0; i--) begin
      @(negedge sd_pad_clk);
      if (sd_host_pkg::card_cmd_oe)
        fail($sformatf("card drives CMD while the host sends CMD%0d", index));
      sd_host_pkg::host_cmd = frame[i];
    end
    end_edge = sd_host_pkg::edge_count + 1;
    for (int k = 0; k < 65 && start_edge < 0; k++) begin
      @(negedge sd_pad_clk);
      if (k == 0)
        sd_host_pkg::host_cmd = 1'b1;
      if (sd_host_pkg::card_cmd_oe && sd_host_pkg::card_cmd == 1'b0)
        start_edge = sd_host_pkg::edge_count + 1 - end_edge;
      else if (sd_host_pkg::card_cmd_oe && first_driven < 0)
        first_driven = sd_host_pkg::edge_count + 1 - end_edge;
    end
    if (verbose)
      $display("%0.1f ns: CMD%0d %h sent, response %s", $realtime, index, arg, start_edge >= 0 ? "started" : "none");
    if (!answered) begin
      if (start_edge >= 0 || first_driven >= 0)
        fail($sformatf("CMD%0d %h answered although it must get no response", index, arg));
      response = '0;
      return;
    end
    if (start_edge < 0)
      fail($sformatf("%sCMD%0d %h got no response", sd_command_note, index, arg));
    if (first_driven >= 0)
      fail($sformatf("card drives CMD high at E + %0d before the start bit of the response to CMD%0d (E the end bit of the command), expected CMD released from E + 1 to E + %0d",
                     first_driven, index, R1_START_EDGE - 1));
    if (start_edge != R1_START_EDGE)
      fail($sformatf("host samples the start bit of the response to CMD%0d at E + %0d (E the end bit of the command), expected E + %0d (NCR 3)",
                     index, start_edge, R1_START_EDGE));
    got[47] = 1'b0;
    for (int i = 46; i >= 0; i--) begin
      @(negedge sd_pad_clk);
      if (!sd_host_pkg::card_cmd_oe)
        fail($sformatf("CMD enable low in bit %0d of the response to CMD%0d", i, index));
      got[i] = sd_host_pkg::card_cmd;
    end
    if (got[46] != 1'b0 || got[45:40] != 6'(index) || got[0] != 1'b1 ||
        got[7:1] != sd_host_pkg::crc7_bits(got[47:8], 40))
      fail($sformatf("response to CMD%0d is %h: direction, index, CRC7 or end bit wrong (CRC7 expected %h)", index, got,
                     sd_host_pkg::crc7_bits(got[47:8], 40)));
    response = got[39:8];
    response_count++;
    if (verbose)
      $display("%0.1f ns: CMD%0d %h answered with %h", $realtime, index, arg, response);
  endtask

  // CARD STATUS CHECK
  task automatic sd_check_status(input int index, input logic [31:0] status);
    logic [31:0] expected = (32'(sd_crc_pending) << 23) | (32'(sd_illegal_pending) << 22) |
                            (32'(sd_error_pending) << 19) | (32'd4 << 9) | (32'(sd_transfer_id < 0) << 8);
    logic [31:0] mask = 32'hffff_ffff;
    if (sd_error_maybe > 0)
      mask[19] = 1'b0;
    // A transfer aborted through ABORT ends when its status update reaches the SD side.
    if (sd_transfer_loose ||
        (sd_transfer_id >= 0 && tasks.exists(sd_transfer_id) && tasks[sd_transfer_id].abort_state != 0))
      mask[8] = 1'b0;
    if (status[22] && !sd_illegal_pending)
      fail($sformatf("%sresponse to CMD%0d carries ILLEGAL_COMMAND (card status %h), although every command since the last response was legal",
                     sd_command_note, index, status));
    if ((status & mask) != (expected & mask))
      fail($sformatf("%scard status in the response to CMD%0d is %h, expected %h (mask %h)", sd_command_note, index, status,
                     expected, mask));
    if (sd_error_maybe > 0 && status[19] && !sd_error_pending)
      sd_error_early = 1'b1;
    sd_crc_pending = 1'b0;
    sd_illegal_pending = 1'b0;
    sd_error_pending = 1'b0;
    if (sd_error_maybe > 0 && (status[19] || sd_error_maybe == 1))
      sd_error_maybe = 0;
    else if (sd_error_maybe > 0)
      sd_error_maybe--;
  endtask

  // COMMANDS OF THE QUEUE
  function automatic bit sd_legal(int index, logic [31:0] arg);
    int number = int'(arg[20:16]);
    case (index)
      13, 43: return 1'b1;
      44: return sd_state[number] == 0 && arg[15:0] >= 1 && arg[15:0] <= 16;
      45: return sd_half >= 0;
      46: return sd_state[number] == 1 && sd_read_dir[number];
      47: return sd_state[number] == 1 && !sd_read_dir[number];
      default: return 1'b0;
    endcase
  endfunction

  task automatic sd_issue_body(input int index, input logic [31:0] arg, input bit corrupt, output logic [31:0] response);
    bit legal = sd_legal(index, arg) && !corrupt;
    int number = int'(arg[20:16]);
    bit qsr = index == 13 && arg[15];
    logic [31:0] expected_qsr = '0;
    if (legal && (index == 46 || index == 47)) begin
      sd_dat_forbidden = 1'b0;
      sd_id[number] = admit(1'b1, index == 47, 1'b1, 8'h00, {8'd0, sd_lba[number]}, sd_blocks[number], -1, number,
                            '0, '0, cycle);
      tasks[sd_id[number]].sd_number = number;
      if (index == 46) begin
        sd_read_task = sd_id[number];
        sd_read_bytes.delete();
        if (tasks.exists(sd_dma_task) && tasks[sd_dma_task].abort_state != 0 &&
            (tasks[sd_dma_task].requested >> sd_dma_block) != 0)
          sd_dma_next.push_back(sd_read_task);
        else begin
          sd_dma_task = sd_read_task;
          sd_dma_block = 0;
          sd_dma_next.delete();
        end
      end else begin
        sd_host_write = sd_id[number];
        sd_rx_dead = 1'b0;
        sd_rx_expect[sd_id[number]] = {};
        if (sd_write_task < 0 || sd_write_beats >= 512 * tasks[sd_write_task].blocks) begin
          sd_write_task = sd_id[number];
          sd_write_beats = 0;
          sd_write_cut = 1'b0;
        end else
          sd_write_next.push_back(sd_id[number]);
      end
    end
    // A task that an earlier CMD43 aborted keeps that abort while it retires.
    if (legal && index == 43 && (arg[3:0] == 4'd1 || arg[3:0] == 4'd2)) begin
      foreach (tasks[i])
        if (tasks[i].sd && tasks[i].legal && !tasks[i].reported && !tasks[i].finished && tasks[i].abort_state == 0 &&
            (arg[3:0] == 4'd1 || tasks[i].sd_number == number))
          tasks[i].abort_state = 1;
      if (sd_write_task >= 0 && tasks[sd_write_task].abort_state != 0)
        sd_write_cut = 1'b1;
    end
    sd_wait(8);
    sd_command_body(index, arg, corrupt, legal, response);
    sd_transfer_loose = legal && (index == 46 || index == 47 || (index == 43 && sd_transfer_id >= 0));
    if (corrupt) begin
      sd_crc_pending = 1'b1;
      return;
    end
    if (!legal) begin
      sd_illegal_pending = 1'b1;
      return;
    end
    if (qsr) begin
      foreach (sd_state[t])
        expected_qsr[t] = sd_state[t] == 1;
      if (response != expected_qsr)
        fail($sformatf("%squeue status %h, expected %h", sd_command_note, response, expected_qsr));
    end else
      sd_check_status(index, response);
    case (index)
      43: begin
        if (arg[3:0] == 4'd1 || arg[3:0] == 4'd2) begin
          if (sd_transfer_id >= 0 && (arg[3:0] == 4'd1 || !tasks.exists(sd_transfer_id) ||
                                      tasks[sd_transfer_id].sd_number == number))
            sd_transfer_id = -1;

          // queued tasks not yet executed retire at once
          foreach (sd_state[t])
            if (sd_state[t] == 1 && (arg[3:0] == 4'd1 || t == number)) begin
              sd_state[t] = 0;
              sd_error_pending = 1'b1;
            end
          sd_wait(8);
          abort_close(cycle);
        end
      end
      44: begin
        sd_half = number;
        sd_half_read = arg[30];
        sd_half_blocks = int'(arg[15:0]);
      end
      45: begin
        sd_state[sd_half] = 1;
        sd_read_dir[sd_half] = sd_half_read;
        sd_blocks[sd_half] = sd_half_blocks;
        sd_lba[sd_half] = arg;
        sd_half = -1;
      end
      46, 47: begin
        sd_state[number] = 2;
        sd_transfer_id = sd_id[number];
        sd_transfer_left = 8 * sd_blocks[number];
      end
      default: ;
    endcase
  endtask

  // Tasks whose flash work is over leave the queue; ERROR is due for flash errors and aborts.
  task automatic sd_settle_body(input int cycles);
    for (int k = 0; k < 20000; k++) begin
      automatic bit open = 1'b0;
      foreach (sd_state[n])
        if (sd_state[n] == 2 && !tasks[sd_id[n]].finished &&
            !(tasks[sd_id[n]].abort_state != 0 && tasks[sd_id[n]].outstanding == 0))
          open = 1'b1;
      if (!open)
        break;
      if (k == 19999)
        fail("SD task never finished its flash requests");
      @(negedge sd_pad_clk);
    end
    sd_wait(cycles);
    foreach (sd_state[n]) begin
      automatic cqe_task t;
      if (sd_state[n] != 2)
        continue;
      t = tasks[sd_id[n]];
      if (t.finished || (t.abort_state != 0 && t.outstanding == 0)) begin
        sd_state[n] = 0;
        if (t.id == sd_transfer_id && t.abort_state != 0)
          sd_transfer_id = -1;
        if ((t.flash_error || (t.abort_state != 0 && !t.finished_before_abort)) && sd_error_early)
          sd_error_early = 1'b0;
        else if (t.flash_error || (t.abort_state != 0 && !t.finished_before_abort))
          sd_error_pending = 1'b1;
        if (!t.reported)
          sd_retired(t.id);
      end
    end
  endtask

  // WRITE DATA FROM THE HOST
  // The data of a discarded block, sent for an aborted task, must never reach sdd_rx. The card
  // may still answer such a block with a CRC status token. A `dead` block belongs to a write
  // cut by a core reset, and with `cut` of zero or more the core reset is asked for at that
  // nibble of it.
  bit     sd_cut_request = 1'b0;

  task automatic sd_send_block_body(input bit bad_crc, input bit discarded, input bit dead, input int cut);
    logic [7:0]  bytes[512];
    logic [15:0] crc[4] = '{16'd0, 16'd0, 16'd0, 16'd0};
    logic [3:0]  nibble;
    longint      end_edge;
    longint      start_edge = -1;
    longint      first_driven = -1;
    logic [4:0]  token;
    int          busy_clocks = 0;
    bit          failed = bad_crc || rx_stall_loses;
    for (int b = 0; b < 512; b++)
      bytes[b] = 8'($urandom);
    for (int w = 0; w < 64 && !discarded && sd_host_write >= 0; w++) begin
      automatic rx_beat_t e;
      for (int b = 0; b < 8; b++)
        e.data[8 * b +: 8] = bytes[8 * w + b];
      e.error = failed && w == 63;
      e.lossy = rx_stall_loses;
      sd_rx_expect[sd_host_write].push_back(e);
    end

    // busy from the padding of a cut-off transfer
    for (int k = 0; k < 12000 && sd_host_pkg::card_dat_oe && sd_host_pkg::card_dat[0] == 1'b0; k++)
      @(negedge sd_pad_clk);
    if (sd_host_pkg::card_dat_oe && sd_host_pkg::card_dat[0] == 1'b0)
      fail("DAT0 busy never ends before a write block");
    sd_wait(2);
    @(negedge sd_pad_clk);
    sd_host_pkg::host_dat = 4'h0;
    for (int i = 0; i < 1024; i++) begin
      nibble = i[0] ? bytes[i / 2][3:0] : bytes[i / 2][7:4];
      for (int l = 0; l < 4; l++)
        crc[l] = sd_host_pkg::crc16_step(crc[l], nibble[l]);
      @(negedge sd_pad_clk);
      if (sd_host_pkg::card_dat_oe)
        fail("card drives DAT while the host sends a block");
      sd_host_pkg::host_dat = nibble;
      if (i == rx_stall_nibble)
        rx_hold_until = $realtime + rx_stall_ns;
      if (i == cut)
        sd_cut_request = 1'b1;
    end
    if (bad_crc)
      crc[0] = crc[0] ^ 16'h0001;
    for (int k = 15; k >= 0; k--) begin
      @(negedge sd_pad_clk);
      sd_host_pkg::host_dat = {crc[3][k], crc[2][k], crc[1][k], crc[0][k]};
    end
    @(negedge sd_pad_clk);
    sd_host_pkg::host_dat = 4'hf;
    end_edge = sd_host_pkg::edge_count + 1;
    for (int k = 0; k < 16 && start_edge < 0; k++) begin
      @(negedge sd_pad_clk);
      if (sd_host_pkg::card_dat_oe && sd_host_pkg::card_dat[0] == 1'b0)
        start_edge = sd_host_pkg::edge_count;
      else if (sd_host_pkg::card_dat_oe && first_driven < 0)
        first_driven = sd_host_pkg::edge_count;
    end
    if (start_edge < 0 && (discarded || dead))
      return;
    if (start_edge < 0)
      fail({sd_write_note, "no CRC status token after a write block"});

    // Only the 010 token is ruled out for a block of a write cut by a core reset. A busy
    // signal after it is waited for before the next block.
    if (dead) begin
      bit driven = 1'b1;
      token[4] = 1'b0;
      for (int i = 3; i >= 0; i--) begin
        @(negedge sd_pad_clk);
        driven &= sd_host_pkg::card_dat_oe;
        token[i] = sd_host_pkg::card_dat[0];
      end
      if (driven && token == 5'b00101)
        fail("CRC status token 010 for a block of the write transfer cut by the core reset");
      if (verbose)
        $display("%0.1f ns: DAT0 answer %b after a block of the write cut by the core reset", $realtime, token);
      return;
    end

    // The PHY registers its transmit pins at a rising edge, so the host samples a bit one edge
    // after the model shows it. The card samples the end bit at E, DAT is released for the host
    // at E + 1 and E + 2, the host samples the token from E + 3 to E + 7, and DAT0 is busy or
    // high at E + 8.
    if (first_driven >= 0 && first_driven < start_edge)
      fail($sformatf("card drives DAT high at E + %0d of a write block (E the end bit), before the start bit of its CRC status token",
                     first_driven + 1 - end_edge));
    if (start_edge + 1 - end_edge != TOKEN_EDGE)
      fail($sformatf("host samples the start bit of the CRC status token at E + %0d of a write block (E the end bit), expected E + %0d",
                     start_edge + 1 - end_edge, TOKEN_EDGE));
    tokens_checked++;
    token[4] = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      @(negedge sd_pad_clk);
      if (!sd_host_pkg::card_dat_oe)
        fail("DAT enable low inside the CRC status token");
      token[i] = sd_host_pkg::card_dat[0];
    end
    if (token != (failed ? 5'b01011 : 5'b00101))
      fail($sformatf("%sCRC status token %b from E + %0d to E + %0d of a write block, expected %b", sd_write_note, token, TOKEN_EDGE,
                     TOKEN_EDGE + 4, failed ? 5'b01011 : 5'b00101));

    // busy from E + 8, then DAT0 high for one clock
    for (int k = 0; k < 40000; k++) begin
      @(negedge sd_pad_clk);
      if (!(sd_host_pkg::card_dat_oe && sd_host_pkg::card_dat[0] == 1'b0))
        break;
      busy_clocks++;
      if (k == 39999)
        fail("DAT0 busy never ends after a write block");
    end
    if (!sd_host_pkg::card_dat_oe)
      fail($sformatf("card releases DAT at E + %0d of a write block after %0d busy clocks from E + %0d, expected DAT0 driven high for one clock first",
                     sd_host_pkg::edge_count + 1 - end_edge, busy_clocks, TOKEN_EDGE + 5));
    @(negedge sd_pad_clk);
    if (sd_host_pkg::card_dat_oe)
      fail($sformatf("card drives DAT at E + %0d of a write block, after %0d busy clocks from E + %0d and one high clock, expected it released",
                     sd_host_pkg::edge_count + 1 - end_edge, busy_clocks, TOKEN_EDGE + 5));
    rx_stall_nibble = -1;
    rx_stall_loses = 1'b0;
    if (!discarded)
      sd_transfer_step(sd_host_write);
  endtask

  // READ DATA TO THE HOST
  string  sd_read_note = "";            // names the case in a failure
  int     sd_start_limit = 60000;       // sd_clk cycles that a read block may take to start

  task automatic sd_receive_block_body();
    logic [15:0] crc[4] = '{16'd0, 16'd0, 16'd0, 16'd0};
    logic [15:0] got[4];
    logic [7:0]  value;
    logic [3:0]  nibble;
    for (int k = 0; k <= sd_start_limit; k++) begin
      @(negedge sd_pad_clk);
      if (sd_host_pkg::card_dat_oe && sd_host_pkg::card_dat == 4'h0)
        break;
      if (k == sd_start_limit)
        fail($sformatf("%sread block not started on DAT within %0d sd_clk cycles", sd_read_note, sd_start_limit));
    end
    for (int i = 0; i < 1024; i++) begin
      @(negedge sd_pad_clk);
      nibble = sd_host_pkg::card_dat;
      if (!sd_host_pkg::card_dat_oe)
        fail($sformatf("DAT enable low in nibble %0d of a read block", i));
      for (int l = 0; l < 4; l++)
        crc[l] = sd_host_pkg::crc16_step(crc[l], nibble[l]);
      if (!i[0])
        value[7:4] = nibble;
      else begin
        value[3:0] = nibble;
        if (sd_read_bytes.size() == 0)
          fail({sd_read_note, "read block byte that never came over sdd_tx"});
        if (value != sd_read_bytes[0])
          fail($sformatf("%sread block byte %0d is %h, expected %h", sd_read_note, i / 2, value, sd_read_bytes[0]));
        void'(sd_read_bytes.pop_front());
      end
    end
    for (int k = 15; k >= 0; k--) begin
      @(negedge sd_pad_clk);
      for (int l = 0; l < 4; l++)
        got[l][k] = sd_host_pkg::card_dat[l];
    end
    for (int l = 0; l < 4; l++)
      if (got[l] != crc[l])
        fail($sformatf("%sCRC16 of DAT%0d is %h, expected %h", sd_read_note, l, got[l], crc[l]));
    @(negedge sd_pad_clk);
    if (!sd_host_pkg::card_dat_oe || sd_host_pkg::card_dat != 4'hf)
      fail("end bit of a read block missing");
    sd_transfer_step(sd_read_task);
  endtask

  // READ CUT BY A CORE RESET
  // Follows the next read block on DAT without judging its data, and asks for the core reset
  // at nibble `cut`. Once the reset has reached the SD front end the card may finish that
  // block, but must start no other. From its end bit on DAT must stay released.
  task automatic sd_read_cut_body(input int cut);
    longint start = -1;
    int     falls = core_falls;
    for (int k = 0; k <= 60000 && start < 0; k++) begin
      @(negedge sd_pad_clk);
      if (sd_host_pkg::card_dat_oe && sd_host_pkg::card_dat == 4'h0)
        start = sd_host_pkg::edge_count;
      else if (k == 60000)
        fail("read block never started on DAT");
    end
    while (sd_host_pkg::edge_count < start + cut)
      @(negedge sd_pad_clk);
    sd_cut_request = 1'b1;
    wait (core_falls != falls);
    if (core_fall_edge + 4 > start + 1041)
      fail("core reset fell too late to cut the read block");
    while (sd_host_pkg::edge_count < start + 1041 + 600) begin
      @(negedge sd_pad_clk);
      if (sd_host_pkg::edge_count > start + 1041 && sd_host_pkg::card_dat_oe)
        fail($sformatf("card drives DAT (%h) %0d sd_clk cycles after the end bit of the read block that the core reset cut",
                       sd_host_pkg::card_dat, sd_host_pkg::edge_count - start - 1041));
    end
    sd_dat_forbidden = 1'b1;
    if (verbose)
      $display("%0.1f ns: read block cut at nibble %0d, core reset reached the SD front end %0d sd_clk cycles before its end bit",
               $realtime, cut, start + 1041 - core_fall_edge - 4);
  endtask

  // TRANSMIT CROSSING AFTER A RESET
  // From the end of a core or SD reset, with a beat offered on sdd_tx in every cycle, the
  // second beat must be taken within 6 sd_clk and 6 core_clk cycles. The first may go into
  // the port register at once.
  int     sd_rises_high = 0;            // sd_clk rises since sd_rst_n rose
  real    sd_rise_last_ns = 0.0;
  real    sd_period_ns = 4.807;
  real    sd_reset_end_ns = -1.0;
  bit     tx_window_open = 1'b0;
  real    tx_window_end_ns;             // end of the reset
  longint tx_window_start;
  int     tx_window_beats;
  int     tx_windows_checked = 0;
  int     tx_window_worst = 0;          // core cycles from the end of the reset to the second beat

  always @(posedge sd_pad_clk) begin
    sd_period_ns = $realtime - sd_rise_last_ns;
    sd_rise_last_ns = $realtime;
    sd_rises_high = sd_rst_n ? sd_rises_high + 1 : 0;
    if (sd_rises_high == 3)
      sd_reset_end_ns = $realtime;
  end

  // A pulse shorter than an sd_clk cycle may hold no sd_clk rise, so the count also restarts
  // when the pin rises.
  always @(posedge sd_rst_n)
    sd_rises_high = 0;

  always @(posedge core_clk) begin
    automatic bit core_end = core_ending;
    automatic bit sd_end = sd_reset_end_ns >= 0.0;
    if (core_end || sd_end) begin
      tx_window_open = started && sd_clock_on;
      tx_window_end_ns = sd_end ? sd_reset_end_ns : $realtime;
      tx_window_start = cycle;
      tx_window_beats = 0;
      sd_reset_end_ns = -1.0;
    end else if (tx_window_open) begin
      if (core_in_reset || !sd_rst_n || !sdd_tx_valid || !sd_clock_on)
        tx_window_open = 1'b0;
      else if (sdd_tx_ready)
        tx_window_beats++;
      if (tx_window_open && tx_window_beats == 2) begin
        tx_windows_checked++;
        if (cycle - tx_window_start > tx_window_worst)
          tx_window_worst = int'(cycle - tx_window_start);
        tx_window_open = 1'b0;
      end else if (tx_window_open && $realtime > tx_window_end_ns + 6.0 * sd_period_ns + 6.0 * core_period)
        fail($sformatf("sdd_tx took %0d beats in the %0d cycles after the end of a reset, expected 2 within 6 sd_clk and 6 core_clk cycles",
                       tx_window_beats, cycle - tx_window_start));
    end
  end

  // TRANSMIT CROSSING AFTER THE FALL OF SD_RST_N
  // With sdd_tx_valid held high, beats may be taken for 7 sd_clk and 5 core_clk cycles after the
  // fall, and none after that until the SD reset has ended, because the release cannot be
  // acknowledged earlier. A fall in PCIe mode, with an SD read open or near a core reset is not
  // judged, because the engine may then take and drop every beat.
  localparam int TX_FALL_SD_CYCLES = 7;
  localparam int TX_FALL_CORE_CYCLES = 5;
  bit     tx_fall_open = 1'b0;
  real    tx_fall_ns;
  longint tx_fall_cycle;
  int     tx_fall_beats;
  int     tx_fall_last;                 // core_clk rise after the fall that took the last beat
  int     tx_fall_sd_rises;             // sd_clk rises with sd_rst_n high since the fall
  int     tx_falls_checked = 0;
  int     tx_fall_worst = 0;
  int     tx_fall_worst_beats = 0;

  function automatic bit sd_read_open();
    foreach (tasks[i])
      if (tasks[i].sd && !tasks[i].write && !tasks[i].reported)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge sd_rst_n) begin
    tx_fall_open = started && core_live && !pcie_possible && sd_clock_on && sdd_tx_valid && !sd_read_open();
    tx_fall_ns = $realtime;
    tx_fall_cycle = cycle;
    tx_fall_beats = 0;
    tx_fall_last = 0;
    tx_fall_sd_rises = 0;
  end

  always @(posedge sd_pad_clk)
    if (sd_rst_n)
      tx_fall_sd_rises++;

  always @(posedge core_clk) begin
    if (tx_fall_open && (!core_live || pcie_possible || !sd_clock_on || !sdd_tx_valid)) begin
      tx_fall_open = 1'b0;
    end else if (tx_fall_open) begin
      if (sdd_tx_ready) begin
        tx_fall_beats++;
        tx_fall_last = int'(cycle - tx_fall_cycle) + 1;
        if ($realtime > tx_fall_ns + TX_FALL_SD_CYCLES * sd_period_ns + TX_FALL_CORE_CYCLES * core_period)
          fail($sformatf("sdd_tx beat %0d taken %0.1f ns after sd_rst_n fell (core_clk rise %0d), past %0d sd_clk and %0d core_clk cycles (%0.1f ns) and before the SD reset ended",
                         tx_fall_beats, $realtime - tx_fall_ns, tx_fall_last, TX_FALL_SD_CYCLES, TX_FALL_CORE_CYCLES,
                         TX_FALL_SD_CYCLES * sd_period_ns + TX_FALL_CORE_CYCLES * core_period));
      end
      if (tx_fall_sd_rises >= 3) begin
        tx_falls_checked++;
        if (tx_fall_last > tx_fall_worst)
          tx_fall_worst = tx_fall_last;
        if (tx_fall_beats > tx_fall_worst_beats)
          tx_fall_worst_beats = tx_fall_beats;
        if (verbose)
          $display("sd_rst_n fell at %0.1f ns: %0d sdd_tx beats, the last on core_clk rise %0d", tx_fall_ns, tx_fall_beats,
                   tx_fall_last);
        tx_fall_open = 1'b0;
      end
    end
  end

  // PHY TRANSMIT ENABLES
  always @(posedge core_clk)
    if (started && (!sd_rst_n || switch_started || scan_mode) && (sd_host_pkg::live_cmd_oe || sd_host_pkg::live_dat_oe))
      fail($sformatf("PHY transmit enable high (cmd %b dat %b) with sd_rst_n %b, CTRL.PCIE written %b, scan_mode %b",
                     sd_host_pkg::live_cmd_oe, sd_host_pkg::live_dat_oe, sd_rst_n, switch_started, scan_mode));

  // REGISTER PORT
  bit     ack_prev = 1'b0;
  bit     req_prev = 1'b0;
  real    reg_fall_ns = 0.0;
  real    reg_rise_before_ns = 0.0;

  always @(posedge reg_clk)
    reg_rise_before_ns = $realtime;

  always @(negedge reg_rst_n)
    if (started) begin
      reg_fall_ns = $realtime;
      #0.001;
      if (reg_rst_n == 1'b0 && csr_ack !== 1'b0)
        fail($sformatf("csr_ack high 1 ps after reg_rst_n fell, %0.3f ns after a reg_clk rise", reg_fall_ns - reg_rise_before_ns));
    end

  always @(posedge reg_clk) begin
    if (started && reg_quiet && csr_ack !== 1'b0)
      fail($sformatf("csr_ack high %s (reg_rst_n fell %0.3f ns after a reg_clk rise)",
                     reg_in_reset ? $sformatf("at reg_clk rise %0d of the register reset", reg_reset_edges + 1) :
                     "in the first cycle after the register reset", reg_fall_ns - reg_rise_before_ns));
    if (started && reg_settled) begin
      if ($isunknown(csr_ack))
        fail("csr_ack unknown after reset");
      if (csr_ack && !ack_prev && !req_prev)
        fail("csr_ack rose without a request");
      if (!csr_ack && ack_prev && req_prev)
        fail("csr_ack fell while csr_req was still high");
      if (csr_ack && !ack_prev && core_held)
        fail("register access acknowledged while the core is in reset");
      if (csr_ack && $isunknown(csr_rdata))
        fail("csr_rdata unknown while csr_ack");
    end
    ack_prev = csr_ack;
    req_prev = csr_req;
  end

  task automatic csr_access_body(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    do @(negedge reg_clk); while (!csr_ack);
    read_data = csr_rdata;
    csr_req = 1'b0;
    do @(negedge reg_clk); while (csr_ack);
  endtask

  task automatic csr_read_check(input logic [5:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    csr_access(1'b0, address, 32'd0, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  task automatic ctrl_write(input logic [1:0] value);
    logic [31:0] unused;
    if (value[0]) begin
      enable_possible = 1'b1;
      sq_shut = 1'b0;
    end
    if (value[1])
      pcie_possible = 1'b1;
    csr_access(1'b1, cqe_pkg::REG_CTRL, {30'd0, value}, unused);
    if (!value[0])
      enable_possible = 1'b0;
    if (value[1])
      switch_started = 1'b1;
  endtask

  task automatic abort_write(input int tag, input bit all);
    logic [31:0] unused;
    abort_open(tag, all, 1'b0);
    csr_access(1'b1, cqe_pkg::REG_ABORT, {23'd0, all, 8'(tag)}, unused);
    abort_close(cycle);
  endtask

  task automatic status_read(output logic [31:0] value);
    csr_access(1'b0, cqe_pkg::REG_STATUS, 32'd0, value);
  endtask

  task automatic enter_pcie();
    logic [31:0] status;
    ctrl_write(2'b11);
    for (int k = 0; k < 400; k++) begin
      status_read(status);
      if (status[0])
        break;
      if (k == 399)
        fail("STATUS.SWITCH_DONE never rose after CTRL.PCIE");
    end
    if (status[1])
      fail("STATUS.SWITCHING high after SWITCH_DONE");
  endtask

  // Idle engine: registers agree with the tasks seen.
  task automatic check_idle_registers(input bit pcie);
    logic [31:0] expected = {8'd0, 8'(DEPTH), 8'd0, 5'd0, 1'b0, 1'b0, pcie};
    csr_read_check(cqe_pkg::REG_STATUS, expected, 32'hffff_ffff);
    csr_read_check(cqe_pkg::REG_TASK_COUNT, 32'(retired), 32'hffff_ffff);
    csr_read_check(cqe_pkg::REG_ERROR_COUNT, {16'(expected_dropped), 16'(flash_errors)}, 32'hffff_ffff);
  endtask

  // RESETS
  // The synchronizer asserts the core reset at the fall of the pin, so the models drop the core
  // state there, whatever the length of the pulse.
  always @(negedge core_rst_n)
    if (started) begin
      flash_core_reset();
      stale_left = 0;
      for (int p = 0; p < 4; p++)
        stale_left += answers[p].size() + (fl_cpl_valid[p] ? 1 : 0);
      released_gone = 0;
      beat0_count = 0;
      expected_dropped = 0;
      sd_core_reset();
      core_reset();
      enable_possible = 1'b0;
      pcie_possible = 1'b0;
      switch_started = 1'b0;
      sq_shut = 1'b1;
    end

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.4;
    core_rst_n = 1'b1;
  endtask

  // SUBMISSION HELPERS
  int cid_next = 0;
  function automatic int free_cid();
    while (cid_in_use(cid_next) || cid_pending(cid_next))
      cid_next = (cid_next + 1) % 65536;
    cid_next = (cid_next + 1) % 65536;
    return (cid_next + 65535) % 65536;
  endfunction

  function automatic bit cid_pending(int cid);
    foreach (sq_pending[i])
      if (int'(sq_pending[i][31:16]) == cid)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void submit(bit write, logic [39:0] lba, int blocks);
    sq_pending.push_back(make_entry(write ? 8'h01 : 8'h02, 16'(free_cid()), {24'd0, lba}, 16'(blocks - 1),
                                    {$urandom, $urandom}, {$urandom, $urandom}));
  endfunction

  function automatic void submit_illegal();
    int kind = $urandom_range(2);
    logic [63:0] slba = {24'd0, $urandom, 8'($urandom)};
    logic [15:0] nlb = 16'($urandom_range(15));
    logic [7:0]  opcode = $urandom_range(1) ? 8'h01 : 8'h02;
    if (kind == 0)
      opcode = 8'h80 | 8'($urandom_range(127));
    else if (kind == 1)
      nlb = 16'($urandom_range(65535, 16));
    else
      slba[63:40] = 24'($urandom_range(24'hffffff, 1));
    sq_pending.push_back(make_entry(opcode, 16'(free_cid()), slba, nlb, {$urandom, $urandom}, {$urandom, $urandom}));
  endfunction

  function automatic logic [39:0] fresh_lba(int range);
    logic [39:0] lba;
    bit clash;
    do begin
      lba = 40'($urandom_range(range));
      clash = lba_in_use(lba);
      foreach (sq_pending[i])
        if (sq_pending[i][10 * 32 +: 40] == lba)
          clash = 1'b1;
    end while (clash);
    return lba;
  endfunction

  function automatic logic [39:0] random_lba();
    return {8'($urandom), $urandom} & 40'hff_ffff_fff0;
  endfunction

  // Tasks that have reported and that no open task waits on are dropped from the model.
  function automatic void prune();
    int lowest = next_id;
    int gone[$];
    foreach (tasks[i])
      if (!tasks[i].reported && tasks[i].id < lowest)
        lowest = tasks[i].id;
    foreach (tasks[i])
      if (tasks[i].reported && tasks[i].id < lowest && !tasks[i].sd)
        gone.push_back(i);
    foreach (gone[k]) begin
      tasks.delete(gone[k]);
      released_gone++;
    end
  endfunction

  always @(posedge core_clk)
    if (cycle % 512 == 0 && !prune_hold)
      prune();

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_drained_body(input int limit);
    for (int k = 0; k < limit; k++) begin
      automatic bit open = sq_pending.size() > 0 || cid_owner.size() > 0;
      for (int p = 0; p < 4; p++)
        open |= answers[p].size() > 0 || fl_cpl_valid[p];
      if (!open)
        break;
      if (k == limit - 1)
        fail($sformatf("traffic not drained: %0d entries unsent, %0d completions missing", sq_pending.size(), cid_owner.size()));
      @(posedge core_clk);
    end
    wait_cycles(40);
    if (fl_req_valid != 0 || cq_valid)
      fail("flash request or completion valid with no task open");
    if (!all_done(1'b0))
      fail(last_error);
  endtask

  task automatic bring_up();
    sd_reset_state();
    init();
    repeat (6) @(posedge core_clk);
    started = 1'b1;
    #0.3;
    core_rst_n = 1'b1;
    #1.1;
    reg_rst_n = 1'b1;
    #2.3;
    sd_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
  endtask

  task automatic finish_run();
    wait_cycles(20);
    $display("%s: %0d entries, %0d completions, %0d flash requests, %0d pointer reads, %0d SD responses, %0d cycles",
             test_name, sq_taken, cq_count, port_requests[0] + port_requests[1] + port_requests[2] + port_requests[3],
             ptr_checked, response_count, cycle);
    if (tx_windows_checked > 0)
      $display("sdd_tx after a reset: %0d windows checked, second beat at most %0d cycles after the end of the reset",
               tx_windows_checked, tx_window_worst);
    if (tx_falls_checked > 0)
      $display("sdd_tx after the fall of sd_rst_n: %0d falls checked, at most %0d beats, the last on core_clk rise %0d",
               tx_falls_checked, tx_fall_worst_beats, tx_fall_worst);
    if (stopped_entries > 0)
      $display("stopped engine: %0d entries with sq_valid paused before beats 1 to 3", stopped_entries);
    if (wake_timed > 0)
      $display("idle engine: %0d valids on ptr_rd, ptr_wr and sdd_tx taken in cycle n + 0, 1, 2, 3 of the rise: %0d, %0d, %0d, %0d",
               wake_timed, wake_delays[0], wake_delays[1], wake_delays[2], wake_delays[3]);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  // SERVICE PROCESSES
  // Each long sequence runs in one process and is called through a short handshake, which keeps
  // the compiled bench small.
  int          sd_request = 0;
  int          sd_served = 0;
  int          sd_kind;
  int          sd_index;
  logic [31:0] sd_value;
  bit          sd_flag;
  bit          sd_answered;
  logic [31:0] sd_result;

  initial
    forever begin
      wait (sd_request != sd_served);
      case (sd_kind)
        0: sd_issue_body(sd_index, sd_value, sd_flag, sd_result);
        1: sd_command_body(sd_index, sd_value, sd_flag, sd_answered, sd_result);
        2: sd_send_block_body(sd_flag, sd_answered, sd_value[0], sd_index);
        3: sd_receive_block_body();
        5: sd_read_cut_body(sd_index);
        default: sd_settle_body(sd_index);
      endcase
      sd_served = sd_request;
    end

  task automatic sd_call(input int kind, input int index, input logic [31:0] value, input bit flag, input bit answered,
                         output logic [31:0] result);
    sd_kind = kind;
    sd_index = index;
    sd_value = value;
    sd_flag = flag;
    sd_answered = answered;
    sd_request++;
    wait (sd_served == sd_request);
    result = sd_result;
  endtask

  task automatic sd_issue(input int index, input logic [31:0] arg, input bit corrupt, output logic [31:0] response);
    sd_call(0, index, arg, corrupt, 1'b0, response);
  endtask

  task automatic sd_command(input int index, input logic [31:0] arg, input bit corrupt, input bit answered,
                            output logic [31:0] response);
    sd_call(1, index, arg, corrupt, answered, response);
  endtask

  task automatic sd_send_block(input bit bad_crc);
    logic [31:0] unused;
    sd_call(2, -1, 32'd0, bad_crc, 1'b0, unused);
  endtask

  task automatic sd_send_discarded_block();
    logic [31:0] unused;
    sd_call(2, -1, 32'd0, 1'b0, 1'b1, unused);
  endtask

  task automatic sd_send_dead_block(input int cut);
    logic [31:0] unused;
    sd_call(2, cut, 32'd1, 1'b0, 1'b0, unused);
  endtask

  task automatic sd_receive_block();
    logic [31:0] unused;
    sd_call(3, 0, 32'd0, 1'b0, 1'b0, unused);
  endtask

  task automatic sd_read_cut(input int cut);
    logic [31:0] unused;
    sd_call(5, cut, 32'd0, 1'b0, 1'b0, unused);
  endtask

  task automatic sd_settle(input int cycles);
    logic [31:0] unused;
    sd_call(4, cycles, 32'd0, 1'b0, 1'b0, unused);
  endtask

  int          csr_request = 0;
  int          csr_served = 0;
  bit          csr_op_write;
  logic [5:0]  csr_op_address;
  logic [31:0] csr_op_data;
  logic [31:0] csr_op_result;

  initial
    forever begin
      wait (csr_request != csr_served);
      csr_access_body(csr_op_write, csr_op_address, csr_op_data, csr_op_result);
      csr_served = csr_request;
    end

  task automatic csr_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    csr_op_write = write;
    csr_op_address = address;
    csr_op_data = data;
    csr_request++;
    wait (csr_served == csr_request);
    read_data = csr_op_result;
  endtask

  int drain_request = 0;
  int drain_served = 0;
  int drain_limit;

  initial
    forever begin
      wait (drain_request != drain_served);
      wait_drained_body(drain_limit);
      drain_served = drain_request;
    end

  task automatic wait_drained(input int limit);
    drain_limit = limit;
    drain_request++;
    wait (drain_served == drain_request);
  endtask

  // TESTS
  task automatic test_workload();
    int count = 1200;
    real task_interval;
    real port_interval = 0.0;
    watchdog_ns = 60000;
    fl_latency_min = 8;
    fl_latency_max = 62;
    fl_in_order = 1'b1;
    ptr_pct = 10;
    enter_pcie();
    for (int i = 0; i < count; i++) begin
      while (sq_pending.size() > 8)
        @(posedge core_clk);
      submit($urandom_range(1), random_lba(), 16);
      if (beat0_count >= 200 && window_start < 0)
        window_start = cycle;
      if (beat0_count >= 1000 && window_end < 0)
        window_end = cycle;
    end
    wait_drained(4000);
    if (window_start < 0 || window_end < 0)
      fail("throughput window not reached");
    task_interval = real'(beat0_cycles[1000] - beat0_cycles[200]) / 800.0;
    for (int p = 0; p < 4; p++) begin
      automatic real interval = real'(window_end - window_start) / real'(port_window_requests[p] > 0 ? port_window_requests[p] : 1);
      if (interval > port_interval)
        port_interval = interval;
    end
    $display("FIGURE task_interval_cycles %0.3f", task_interval);
    $display("FIGURE port_interval_cycles %0.3f", port_interval);
    check_idle_registers(1'b1);
  endtask

  task automatic test_idle();
    watchdog_ns = 20000;
    enter_pcie();
    wait_cycles(4000);
    if (fl_req_valid != 0 || cq_valid || ptr_rsp_valid || sdd_rx_valid)
      fail("valid output in the idle run");
    check_idle_registers(1'b1);
  endtask

  // STOPPED ENGINE
  // The gated readies of ptr_rd, ptr_wr and sdd_tx fall on the last edges that the gate
  // passes, so all three low for four cycles on a quiet engine is taken as a closed gate.
  task automatic wait_stopped();
    int quiet = 0;
    for (int k = 0; quiet < 4; k++) begin
      if (k == 400)
        fail("core clock still running 400 cycles into an idle period (ptr_rd_ready, ptr_wr_ready or sdd_tx_ready high)");
      @(negedge core_clk);
      quiet = (ptr_rd_ready || ptr_wr_ready || sdd_tx_ready) ? 0 : quiet + 1;
    end
  endtask

  // One beat on ptr_rd, ptr_wr or sdd_tx after `low` cycles of valid low
  task automatic offer_beat(input int port, input int low);
    int taken = wake_taken[port];
    repeat (low) @(negedge core_clk);
    wake_offer[port] = 1'b1;
    for (int k = 0; wake_taken[port] == taken; k++) begin
      if (k == 200)
        fail($sformatf("beat offered on port %0d of ptr_rd, ptr_wr, sdd_tx never taken", port));
      @(posedge core_clk);
    end
  endtask

  // Entry on a stopped engine, with sq_valid low for pause1, pause2 and pause3 cycles before
  // beats 1, 2 and 3. Flash completions are held until the requests and pointers have been read.
  // A bad SLBA in beat 2 or a bad NLB in beat 3 would give a legal task if that beat were lost.
  int          stopped_entries = 0;
  logic [39:0] stopped_lba = '0;
  int          stopped_blocks = 0;

  task automatic stopped_entry(input int pause1, input int pause2, input int pause3, input int bad_beat);
    logic [63:0] prp1;
    logic [63:0] prp2;
    logic [63:0] slba;
    logic [15:0] nlb;
    logic [39:0] lba;
    logic [7:0]  tag;
    int          blocks;
    int          cid;
    int          id;
    int          pauses[4];
    bit          write;
    bit [15:0]   blocks_seen;
    longint      stalls;

    do lba = fresh_lba(4000); while (lba == stopped_lba);
    do blocks = $urandom_range(16, 1); while (blocks == stopped_blocks);
    stopped_lba = lba;
    stopped_blocks = blocks;
    prp1 = {$urandom, $urandom};
    prp2 = {$urandom, $urandom};
    write = 1'($urandom_range(1));
    slba = {24'd0, lba};
    nlb = 16'(blocks - 1);
    if (bad_beat == 2)
      slba[63:40] = 24'($urandom_range(24'hffffff, 1));
    if (bad_beat == 3)
      nlb = 16'($urandom_range(65535, 16));
    cid = free_cid();
    pauses = '{0, pause1, pause2, pause3};

    wait_stopped();
    stalls = sq_stalls;
    entry_requests.delete();
    entry_pointers.delete();
    entry_watch = 1'b1;
    fl_hold = bad_beat == 0;
    sq_pause = pauses;
    sq_pending.push_back(make_entry(write ? 8'h01 : 8'h02, 16'(cid), slba, nlb, prp1, prp2));
    for (int k = 0; sq_pending.size() > 0; k++) begin
      if (k == 200)
        fail("entry on a stopped engine not taken");
      @(posedge core_clk);
    end
    id = cid_owner[cid];
    if (sq_stalls != stalls)
      fail($sformatf("entry on a stopped engine not taken at full rate: sq_ready low in %0d cycles of sq_valid", sq_stalls - stalls));
    for (int b = 1; b < 4; b++)
      if (sq_low_seen[b] != pauses[b])
        fail($sformatf("sq_valid low for %0d cycles before beat %0d, the case asked for %0d", sq_low_seen[b], b, pauses[b]));

    // flash requests
    if (bad_beat == 0) begin
      for (int k = 0; entry_requests.size() < blocks; k++) begin
        if (k == 300)
          fail($sformatf("entry on a stopped engine with %0d blocks gave %0d flash requests", blocks, entry_requests.size()));
        @(posedge core_clk);
      end
      wait_cycles(8);
      if (entry_requests.size() != blocks)
        fail($sformatf("entry on a stopped engine with %0d blocks gave %0d flash requests", blocks, entry_requests.size()));
      tag = entry_requests[0][55:48];
      blocks_seen = '0;
      foreach (entry_requests[k]) begin
        automatic logic [63:0] word = entry_requests[k];
        automatic int index = int'(word[45:42]);
        if (word[39:0] != lba + 40'(index) || index >= blocks || blocks_seen[index] || word[40] != write ||
            word[41] || word[55:48] != tag)
          fail($sformatf("entry on a stopped engine (block address %h, %0d blocks, write %0d, tag %0d): request %h",
                         lba, blocks, write, tag, word));
        blocks_seen[index] = 1'b1;
      end

      // PRP1 and PRP2 at pointer indexes 0 and 1
      wake_tag = tag;
      wake_index = 3'd0;
      offer_beat(0, 1);
      wake_index = 3'd1;
      offer_beat(0, 1);
      for (int k = 0; entry_pointers.size() < 2; k++) begin
        if (k == 40)
          fail("pointer reads of the entry not answered");
        @(posedge core_clk);
      end
      if (entry_pointers[0] != prp1 || entry_pointers[1] != prp2)
        fail($sformatf("entry on a stopped engine (tag %0d): pointers %h and %h, PRP1 %h and PRP2 %h",
                       tag, entry_pointers[0], entry_pointers[1], prp1, prp2));
      fl_hold = 1'b0;
    end

    for (int k = 0; cid_owner.exists(cid); k++) begin
      if (k == 400)
        fail($sformatf("entry on a stopped engine (CID %h) never completed", cid));
      @(posedge core_clk);
    end
    if (tasks[id].reported_status != (bad_beat == 0 ? cqe_pkg::SC_SUCCESS : cqe_pkg::SC_INVALID_FIELD))
      fail($sformatf("entry on a stopped engine with a bad field in beat %0d completed with status %h",
                     bad_beat, tasks[id].reported_status));
    if (bad_beat != 0 && entry_requests.size() != 0)
      fail($sformatf("entry with a bad field in beat %0d gave %0d flash requests", bad_beat, entry_requests.size()));
    entry_watch = 1'b0;
    stopped_entries++;
  endtask

  // Each pause alone, all three together, and the bad fields of beats 2 and 3
  localparam int STOPPED_CASES = 3 * 12 + 12 + 2 * 12;

  task automatic stopped_entry_sweep();
    prune_hold = 1'b1;
    for (int beat = 1; beat < 4; beat++)
      for (int pause = 1; pause <= 12; pause++)
        stopped_entry(beat == 1 ? pause : 0, beat == 2 ? pause : 0, beat == 3 ? pause : 0, 0);
    for (int pause = 1; pause <= 12; pause++)
      stopped_entry(pause, pause, pause, 0);
    for (int pause = 1; pause <= 12; pause++) begin
      stopped_entry(0, pause, 0, 2);
      stopped_entry(0, 0, pause, 3);
    end
    prune_hold = 1'b0;
    if (stopped_entries != STOPPED_CASES)
      fail($sformatf("%0d entries on a stopped engine checked, expected %0d", stopped_entries, STOPPED_CASES));
  endtask

  // Each port alone, six beats on an engine stopped for 1 to 6 cycles and twelve beats 1 to 12
  // cycles after the one before, which moves the rise across the cycles in which the gate
  // closes. sdd_tx is offered only in PCIe mode, where its beats are dropped, because in SD
  // mode a beat with no read transfer would go to the host with the next read.
  task automatic wake_sweep(input bit pcie);
    int ports = pcie ? 3 : 2;
    int timed = wake_timed;
    wake_check = 1'b1;
    sq_ready_watch = pcie;

    for (int port = 0; port < ports; port++) begin
      for (int k = 1; k <= 18; k++) begin
        wake_tag = 8'($urandom);
        wake_index = 3'(port == 1 ? $urandom_range(7, 2) : $urandom_range(7));
        if (k <= 6) begin
          wait_stopped();
          offer_beat(port, k);
        end else begin
          offer_beat(port, k - 6);
        end
      end
    end

    // stray completions on a stopped engine
    if (pcie)
      for (int p = 0; p < 4; p++) begin
        wait_stopped();
        inject_bogus(p, 8'($urandom), 6'($urandom_range(DEPTH - 1)));
        for (int k = 0; answers[p].size() > 0 || fl_cpl_valid[p]; k++) begin
          if (k == 20)
            fail($sformatf("stray completion on port %0d not taken from a stopped engine", p));
          @(posedge core_clk);
        end
      end
    wait_cycles(20);
    wake_check = 1'b0;
    sq_ready_watch = 1'b0;
    if (wake_timed - timed != ports * 18)
      fail($sformatf("%0d valids timed on an idle engine, expected %0d", wake_timed - timed, ports * 18));
  endtask

  task automatic test_latency();
    watchdog_ns = 100000;
    latency_check = 1'b1;
    enter_pcie();
    for (int i = 0; i < 60; i++) begin
      submit(1'b0, random_lba() | 40'($urandom_range(15)), 1);
      while (sq_pending.size() > 0 || cid_owner.size() > 0)
        @(posedge core_clk);
      wait_cycles($urandom_range(12, 4));
    end
    stopped_entry_sweep();
    wait_drained(2000);
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_worst > 10 || latency_worst < 1)
      fail($sformatf("latency from the last submission beat to the first flash request is %0d cycles", latency_worst));
    check_idle_registers(1'b1);
  endtask

  // A read, B write and C read of one block. A's flash request is answered at once, so the gap
  // between A and B moves A's release across B's check cycles.
  task automatic overlap_release(input int gap);
    int first = next_id;
    fl_latency_min = 0;
    fl_latency_max = 0;
    prune_hold = 1'b1;
    sq_gap_next = gap;
    submit(1'b0, 40'h100, 1);
    submit(1'b1, 40'h100, 1);
    submit(1'b0, 40'h100, 1);
    wait_drained(2000);
    if (verbose)
      $display("overlap case: B's last beat %0d cycles after A's, A finished in cycle %0d, B issued in cycle %0d",
               tasks[first + 1].last_beat_cycle - tasks[first].last_beat_cycle, tasks[first].finish_cycle,
               tasks[first + 1].first_request_cycle);
    if (tasks[first + 1].first_request_cycle <= tasks[first].finish_cycle ||
        tasks[first + 2].first_request_cycle <= tasks[first + 1].finish_cycle)
      fail("overlapping tasks issued out of order");
    prune_hold = 1'b0;
  endtask

  // OVERLAP ACROSS THE TOP OF THE BLOCK SPACE
  // Block addresses wrap modulo 2^40, so these two ranges overlap. The first task has all its
  // requests out, with their completions held, when the second is submitted, and the second
  // must wait for it.
  task automatic overlap_wrap(input bit first_write, input logic [39:0] first_lba, input int first_blocks,
                              input bit second_write, input logic [39:0] second_lba, input int second_blocks);
    int first = next_id;
    bit [15:0] all_blocks = 16'((17'h1 << first_blocks) - 1);
    fl_hold = 1'b1;
    prune_hold = 1'b1;
    submit(first_write, first_lba, first_blocks);
    for (int k = 0; k < 400 && !(tasks.exists(first) && tasks[first].requested == all_blocks); k++)
      @(posedge core_clk);
    if (!tasks.exists(first) || tasks[first].requested != all_blocks)
      fail($sformatf("task at block %h of %0d blocks did not issue all its requests", first_lba, first_blocks));
    submit(second_write, second_lba, second_blocks);
    wait_cycles(200);
    if (!tasks.exists(first + 1))
      fail($sformatf("task at block %h was not admitted", second_lba));
    if (tasks[first + 1].requested != 0)
      fail($sformatf("task at block %h of %0d blocks issued blocks %h while the task at block %h of %0d blocks, which it overlaps across the top of the block space, was unfinished",
                     second_lba, second_blocks, tasks[first + 1].requested, first_lba, first_blocks));
    fl_hold = 1'b0;
    wait_drained(2000);
    if (tasks[first + 1].first_request_cycle <= tasks[first].finish_cycle)
      fail($sformatf("task at block %h issued before the task at block %h that it overlaps across the top of the block space finished",
                     second_lba, first_lba));
    prune_hold = 1'b0;
  endtask

  task automatic test_overlap();
    watchdog_ns = 60000;
    ptr_pct = 5;
    enter_pcie();

    // overlap across the top of the block space
    overlap_wrap(1'b1, 40'hff_ffff_fffd, 16, 1'b0, 40'h1, 4);
    overlap_wrap(1'b1, 40'h2, 1, 1'b0, 40'hff_ffff_fff8, 16);
    overlap_wrap(1'b0, 40'hff_ffff_ffff, 2, 1'b1, 40'h0, 1);

    // overlap: release in check cycle 1
    overlap_release(2);

    // overlap: release in check cycle 2
    overlap_release(1);

    // releases around both check cycles
    for (int gap = 0; gap < 6; gap++)
      overlap_release(gap);

    fl_latency_min = 1;
    fl_latency_max = 9;
    for (int i = 0; i < 700; i++) begin
      while (sq_pending.size() > 4)
        @(posedge core_clk);
      if ($urandom_range(19) == 0)
        submit_illegal();
      else
        submit($urandom_range(1), fresh_lba(40), $urandom_range(4, 1));
      if (i == 350) begin
        fl_latency_min = 6;
        fl_latency_max = 20;
      end
    end
    wait_drained(4000);
    check_idle_registers(1'b1);
  endtask

  task automatic test_table_full();
    logic [31:0] status;
    watchdog_ns = 80000;
    enter_pcie();

    // table_full: beat 0 before the previous allocation
    fl_ready_mask = 4'h0;
    for (int i = 0; i < DEPTH + 4; i++)
      submit(1'b0, 40'h40, 1);
    wait_cycles(DEPTH * 4 + 200);
    if (beat0_count != DEPTH)
      fail($sformatf("%0d entries admitted with every flash port not ready, expected ORDER_DEPTH %0d", beat0_count, DEPTH));
    status_read(status);
    if (status[15:8] != 8'(DEPTH) || status[23:16] != 8'd0)
      fail($sformatf("STATUS %h with every flash port not ready: active %0d credits %0d", status, status[15:8], status[23:16]));
    fl_ready_mask = 4'hf;
    wait_drained(8000);
    if (beat0_count != DEPTH + 4)
      fail($sformatf("%0d entries admitted after the ports were released, expected %0d", beat0_count, DEPTH + 4));
    check_idle_registers(1'b1);

    // completions held with requests issued
    fl_hold = 1'b1;
    for (int i = 0; i < DEPTH + 4; i++)
      submit($urandom_range(1), (random_lba() & 40'hff_ffff_0000) | 40'(i * 64 + 4096), $urandom_range(16, 1));
    wait_cycles(DEPTH * 4 + 400);
    if (beat0_count != 2 * DEPTH + 4)
      fail($sformatf("%0d entries admitted with every flash completion held, expected ORDER_DEPTH %0d", beat0_count - DEPTH - 4, DEPTH));
    status_read(status);
    if (status[15:8] != 8'(DEPTH) || status[23:16] != 8'd0)
      fail($sformatf("STATUS %h with the table full: active %0d credits %0d", status, status[15:8], status[23:16]));
    fl_hold = 1'b0;
    wait_drained(8000);
    check_idle_registers(1'b1);

    // table kept full by slow flash
    fl_latency_min = 60;
    fl_latency_max = 160;
    for (int i = 0; i < 420; i++) begin
      while (sq_pending.size() > 4)
        @(posedge core_clk);
      if ($urandom_range(15) == 0)
        submit_illegal();
      else
        submit($urandom_range(1), fresh_lba(4000), $urandom_range(16, 1));
    end
    wait_drained(8000);
    check_idle_registers(1'b1);
  endtask

  task automatic test_backpressure();
    watchdog_ns = 80000;
    fl_ready_pct = 50;
    cq_ready_pct = 45;
    ptr_pct = 30;
    fl_latency_min = 1;
    fl_latency_max = 64;
    fl_error_pct = 6;
    sq_gap_max = 3;
    enter_pcie();
    for (int i = 0; i < 450; i++) begin
      while (sq_pending.size() > 4)
        @(posedge core_clk);
      if ($urandom_range(19) == 0)
        submit_illegal();
      else
        submit($urandom_range(1), fresh_lba(3000), $urandom_range(16, 1));
      if (i == 300) begin
        fl_ready_pct = 90;
        cq_ready_pct = 10;
      end
    end
    wait_drained(20000);
    ptr_pct = 0;
    wait_cycles(40);
    check_idle_registers(1'b1);
  endtask

  // ABORT HELPERS
  // Marks one model task as named by the write, for a tag that the bench has not yet seen on fl_req.
  task automatic abort_task_write(input int id, input int tag);
    logic [31:0] unused;
    if (tasks.exists(id) && tasks[id].legal && !tasks[id].finished && !tasks[id].reported)
      tasks[id].abort_state = 1;
    csr_access(1'b1, cqe_pkg::REG_ABORT, {23'd0, 1'b0, 8'(tag)}, unused);
    abort_close(cycle);
  endtask

  // The tag policy is free, so two lone probes give the step from one tag to the next.
  task automatic guess_next_tag(output int guess);
    int seen[2];
    for (int i = 0; i < 2; i++) begin
      automatic int id = next_id;
      submit(1'b0, 40'h7f0, 1);
      wait_drained(2000);
      seen[i] = tasks[id].tag;
    end
    guess = (2 * seen[1] - seen[0]) & 255;
  endtask

  // Firmware finds the tag of an NVMe command through the context window.
  task automatic find_tag(input int cid, input int start, output int tag);
    logic [31:0] value;
    tag = -1;
    for (int k = 0; k < 256 && tag < 0; k++) begin
      automatic int candidate = (start + k) & 255;
      csr_access(1'b1, cqe_pkg::REG_CTX_SELECT, {21'd0, 3'd0, 8'(candidate)}, value);
      csr_access(1'b0, cqe_pkg::REG_CTX_DATA, 32'd0, value);
      if (int'(value[15:0]) == cid)
        tag = candidate;
    end
    if (tag < 0)
      fail($sformatf("no context holds CID %h", cid));
  endtask

  // ABORT ARRIVAL SWEEP
  // Every case starts from the same phase of reg_clk against core_clk, so that an ABORT write
  // always takes the same number of core cycles to reach the ordering table. The phase recurs
  // because both periods are whole picoseconds.
  real    core_rise_ns = 0.0;
  real    core_step_ns = 1.0;
  real    sd_rise_ns = 0.0;
  real    sd_step_ns = 1.0;
  real    sweep_phase_ns = -1.0;
  int     sweep_cid = -1;
  longint sweep_completion_cycle = -1;
  int     sweep_offset[$];              // A's last beat after the aligned reg_clk fall, in core cycles
  int     sweep_outcome[$];             // 0 own status, 1 aborted with no request, 2 aborted after it
  int     sweep_reported[$];            // A's completion after its last beat, in core cycles

  always @(posedge core_clk) begin
    core_step_ns = $realtime - core_rise_ns;
    core_rise_ns = $realtime;
    if (cq_valid && cq_ready && sweep_cid >= 0 && int'(cq_data[111:96]) == sweep_cid)
      sweep_completion_cycle <= cycle;
  end

  always @(posedge sd_pad_clk) begin
    sd_step_ns = $realtime - sd_rise_ns;
    sd_rise_ns = $realtime;
  end

  task automatic reg_phase_align();
    for (int k = 0; k < 4000; k++) begin
      automatic real phase;
      @(negedge reg_clk);
      phase = $realtime - core_rise_ns;
      if (sweep_phase_ns < 0.0 && phase > 0.3 && phase < 0.8)    // clear of core_clk rises
        sweep_phase_ns = phase;
      if (sweep_phase_ns >= 0.0 && phase > sweep_phase_ns - 0.002 && phase < sweep_phase_ns + 0.002)
        return;
    end
    fail("reg_clk never came back to the phase of the abort sweep");
  endtask

  function automatic string pipeline_cycle(int reached, bit sd);
    string names[8] = '{"beat 0", "beat 1", "beat 2", "beat 3", "decode", "check cycle 1", "allocation",
                        "first request written"};
    if (sd && reached <= 0)
      return $sformatf("cycle %0d, %0d before the descriptor", reached, 1 - reached);
    if (sd && reached == 1)
      return "cycle 1 (descriptor)";
    if (reached >= -3 && reached <= 4)
      return $sformatf("cycle %0d (%s)", reached, names[reached + 3]);
    return $sformatf("cycle %0d", reached);
  endfunction

  function automatic string outcome_text(int outcome);
    case (outcome)
      0: return "own status after a flash request";
      1: return "status 07 with no flash request";
      2: return "status 07 after a flash request";
      3: return "own status, or status 07 after a flash request";
      default: return "no abort";
    endcase
  endfunction

  // A is a one-block read, submitted `lead` cycles after the aligned reg_clk fall, and the
  // ABORT write starts at the next fall. Behind a tag abort, B writes the same block.
  task automatic abort_sweep(input bit all, input int leads);
    sweep_offset.delete();
    sweep_outcome.delete();
    sweep_reported.delete();
    for (int lead = 1; lead <= leads; lead++) begin
      automatic int tag = 0;
      automatic int first;
      automatic int outcome;
      automatic longint start;
      automatic logic [31:0] value;
      if (!all)
        guess_next_tag(tag);
      first = next_id;
      abort_armed = first;
      sweep_completion_cycle = -1;
      reg_phase_align();
      start = cycle;
      fork
        begin
          @(negedge reg_clk);
          csr_access(1'b1, cqe_pkg::REG_ABORT, {23'd0, all, 8'(tag)}, value);
        end
        begin
          wait_cycles(lead);
          submit(1'b0, 40'h200, 1);
          sweep_cid = int'(sq_pending[sq_pending.size() - 1][31:16]);
          if (!all)
            submit(1'b1, 40'h200, 1);
        end
      join
      wait_drained(2000);
      abort_armed = -1;

      // tag of A and status of B
      if (!all) begin
        csr_access(1'b1, cqe_pkg::REG_CTX_SELECT, {21'd0, 3'd0, 8'(tag)}, value);
        csr_access(1'b0, cqe_pkg::REG_CTX_DATA, 32'd0, value);
        if (int'(value[15:0]) != tasks[first].cid)
          fail($sformatf("abort sweep: A (CID %h) did not take the guessed tag %0d", tasks[first].cid, tag));
        if (tasks[first + 1].reported_status != cqe_pkg::SC_SUCCESS)
          fail($sformatf("abort of A's tag ended B with status %h", tasks[first + 1].reported_status));
      end

      // outcome of A
      if (tasks[first].reported_status == cqe_pkg::SC_SUCCESS && tasks[first].requested == 16'h1)
        outcome = 0;
      else if (tasks[first].reported_status == cqe_pkg::SC_ABORTED)
        outcome = tasks[first].requested == 0 ? 1 : 2;
      else
        fail($sformatf("abort sweep: A ended with status %h after requesting blocks %h", tasks[first].reported_status,
                       tasks[first].requested));
      sweep_offset.push_back(int'(tasks[first].last_beat_cycle - start));
      sweep_outcome.push_back(outcome);
      sweep_reported.push_back(int'(sweep_completion_cycle - tasks[first].last_beat_cycle));
      if (verbose)
        $display("abort sweep, %s: A's last beat %0d cycles after the reg_clk fall, %s, completion %0d cycles later",
                 all ? "abort-all" : "tag abort", sweep_offset[$], outcome_text(outcome), sweep_reported[$]);
    end
    sweep_cid = -1;
  endtask

  // The SD read A is executed while CTRL.ENABLE is low, so that the engine holds it until an
  // aligned CTRL.ENABLE write. sd_rst_n falls 1 ns before a chosen sd_clk rise, which resets the
  // SD side on that rise, and the abort of every SD task then reaches the core a fixed number of
  // cycles after the next core_clk rise. The cases are binned by that core_clk rise, counted
  // from the aligned reg_clk fall. The reset must end A in every bin. An A that is still held
  // never enters the ordering table, so TASK_COUNT does not count it.
  task automatic sd_abort_sweep(input int lowest, input int highest);
    int outcome_of[64];
    bit seen[64];
    int held_cuts = 0;
    int table_releases = 0;
    foreach (seen[n])
      seen[n] = 1'b0;
    for (int round = lowest; round <= highest; round++) begin
      automatic int id;
      automatic int outcome;
      automatic int bin = -1;
      automatic real fall_ns;
      automatic bit retired = 1'b0;
      automatic logic [31:0] value;
      automatic logic [31:0] count_before;
      automatic logic [31:0] count_step;
      csr_access(1'b0, cqe_pkg::REG_TASK_COUNT, 32'd0, count_before);
      ctrl_write(2'b00);
      sd_error_maybe = 3;
      sd_queue_task(6, 1'b1, 1, 32'h0000_0500);
      sd_issue(46, 32'h0006_0000, 1'b0, value);
      id = sd_id[6];
      tasks[id].abort_state = 1;
      wait_cycles(60);

      // sd_clk rise on an open bin, away from core_clk rises
      for (int tries = 0; tries < 200 && bin < 0; tries++) begin
        reg_phase_align();
        for (int k = 1; k < 8 && bin < 0; k++) begin
          automatic real edge_ns = sd_rise_ns + k * sd_step_ns;
          automatic real position = (edge_ns - core_rise_ns) / core_step_ns;
          automatic real fraction = position - $floor(position);
          automatic int  candidate = int'($floor(position)) + 1;
          if (edge_ns - 1.0 > $realtime && fraction > 0.15 && fraction < 0.85 && candidate >= lowest &&
              candidate <= highest && !seen[candidate]) begin
            bin = candidate;
            fall_ns = edge_ns - 1.0;
          end
        end
      end
      if (bin < 0)
        fail("abort sweep: no sd_clk rise found for an open bin of the SD reset");

      fork
        begin
          @(negedge reg_clk);
          ctrl_write(2'b01);
        end
        begin
          #(fall_ns - $realtime);
          sd_rst_n = 1'b0;
        end
      join
      sd_wait(8);
      sd_reset_state();
      sd_error_maybe = 3;
      #0.3;
      sd_rst_n = 1'b1;
      sd_wait(4);

      // retired by the SD reset
      for (int k = 0; k < 60 && !retired; k++) begin
        status_read(value);
        retired = value[15:8] == 8'd0;
      end
      if (!retired)
        fail($sformatf("abort sweep: the SD read held for CTRL.ENABLE was not ended by the SD reset at core_clk rise %0d after the reg_clk fall, and is still active with blocks %h requested",
                       bin, tasks[id].requested));
      outcome = tasks[id].requested == 0 ? 1 : 2;
      sd_read_task = -1;
      sd_dma_task = -1;
      wait_cycles(100);

      // released from the ordering table, or cut while held
      csr_access(1'b0, cqe_pkg::REG_TASK_COUNT, 32'd0, value);
      count_step = value - count_before;
      if (count_step > 1 || (outcome == 2 && count_step != 1))
        fail($sformatf("abort sweep: TASK_COUNT moved by %0d over the SD reset at core_clk rise %0d, blocks requested %h",
                       count_step, bin, tasks[id].requested));
      if (count_step == 1) begin
        sd_retired(id);
        table_releases++;
      end
      else begin
        tasks[id].reported = 1'b1;
        held_cuts++;
      end
      seen[bin] = 1'b1;
      outcome_of[bin] = outcome;
      if (verbose)
        $display("abort sweep, SD reset: core_clk rise %0d after the reg_clk fall, %s, blocks requested %h, TASK_COUNT +%0d (%0d cut while held, %0d released from the ordering table)",
                 bin, outcome_text(outcome), tasks[id].requested, count_step, held_cuts, table_releases);
    end

    sweep_offset.delete();
    sweep_outcome.delete();
    sweep_reported.delete();
    for (int n = highest; n >= lowest; n--) begin
      sweep_offset.push_back(-n);
      sweep_outcome.push_back(outcome_of[n]);
      sweep_reported.push_back(1000);
    end
  endtask

  // The ports do not show the cycle in which the abort reaches the ordering table. It is taken
  // from the first case in which the abort drops A's request after one in which it did not. By
  // the task pipeline that abort came in cycle 4, because the request is written to its port
  // queue in cycle 4 and read in cycle 5, and an abort stops the splitter from the next cycle.
  function automatic int sweep_arrival();
    for (int k = 1; k < sweep_offset.size(); k++)
      if (sweep_outcome[k] == 1 && sweep_outcome[k - 1] == 2 && sweep_offset[k] == sweep_offset[k - 1] + 1)
        return sweep_offset[k] + 4;
    return -1000;
  endfunction

  // Cycles are counted as in the task pipeline, with the descriptor in cycle 1. A's request is
  // valid in cycle 6 and completes in cycle 7 at the earliest, so an abort up to cycle 6 still
  // finds A active, and a later one may meet its last completion. An SD read cannot complete
  // here, because its data wait on sdd_tx. Its execute comes at least four cycles before the
  // descriptor (three for the context read and one for the bank output stage), so its window
  // opens in cycle -3 at the latest. An earlier SD reset finds A still held or not yet
  // allocated, and must end it with no request as well.
  task automatic sweep_judge(input int kind, input int arrival, inout int wrong, inout string first_wrong);
    string name = kind == 0 ? "tag abort" : kind == 1 ? "abort-all" : "SD reset (abort of all SD tasks)";
    int lowest = 1000;
    int highest = -1000;
    bit finished_seen = 1'b0;
    for (int k = sweep_offset.size() - 1; k >= 0; k--) begin
      automatic int reached = arrival - sweep_offset[k];
      automatic int got = sweep_outcome[k];
      automatic int expected;
      if (k < sweep_offset.size() - 1 && sweep_offset[k] != sweep_offset[k + 1] - 1)
        fail($sformatf("abort sweep, %s: cases %0d and %0d are not one cycle apart", name, sweep_offset[k + 1],
                       sweep_offset[k]));
      lowest = reached < lowest ? reached : lowest;
      highest = reached > highest ? reached : highest;
      if (kind == 2)
        expected = reached <= 4 ? 1 : 2;
      else if (reached < (kind == 1 ? -3 : 1) || reached > sweep_reported[k] || (reached > 6 && finished_seen))
        expected = 0;
      else if (reached <= 4)
        expected = 1;
      else if (reached <= 6)
        expected = 2;
      else
        expected = 3;
      if (reached > 6 && got == 0)
        finished_seen = 1'b1;
      if (got != expected && expected >= 0 && !(expected == 3 && got != 1)) begin
        automatic string text = $sformatf("%s reaching the ordering table in A's %s: got %s, expected %s",
                                          name, pipeline_cycle(reached, kind == 2), outcome_text(got),
                                          outcome_text(expected));
        $display("abort sweep: %s", text);
        if (first_wrong == "")
          first_wrong = text;
        wrong++;
      end
    end
    if (lowest > -6 || highest < 7)
      fail($sformatf("abort sweep, %s: the abort reaches A's cycles %0d to %0d only", name, lowest, highest));
  endtask

  // ABORT AT THE DISPATCH PICK
  // B, a 16-block read, waits on the write P, whose flash answer is held and then released
  // `lead` cycles after the aligned reg_clk fall, while an ABORT of B's tag starts at the
  // next fall as in abort_sweep. A case is named by the abort's arrival less the cycle in
  // which B's first request is written (valid two cycles later). At -1 the splitter takes
  // B in the abort cycle, and at -2 a registered pick would choose it. Up to 0 the abort
  // must win.
  task automatic pick_case(input int lead, output bit [15:0] requested, output logic [7:0] status, output int delay);
    int first = next_id;
    int tag;
    longint start;
    logic [31:0] value;
    fl_release_cycle = cycle + 64'd1_000_000;
    submit(1'b1, 40'h600, 1);
    submit(1'b0, 40'h600, 16);
    for (int k = 0; k < 400 && !(tasks.exists(first + 1) && tasks[first].tag_known); k++)
      @(posedge core_clk);
    if (!tasks.exists(first + 1) || !tasks[first].tag_known)
      fail("pick sweep: P issued no request, or B was not admitted");
    wait_cycles(20);
    find_tag(tasks[first + 1].cid, tasks[first].tag + 1, tag);
    if (tasks[first + 1].first_request_seen)
      fail("pick sweep: B issued while P was still open");
    tasks[first + 1].abort_state = 1;
    reg_phase_align();
    start = cycle;
    fl_release_cycle = start + lead;
    @(negedge reg_clk);
    csr_access(1'b1, cqe_pkg::REG_ABORT, {23'd0, 1'b0, 8'(tag)}, value);
    abort_close(cycle);
    wait_drained(2000);
    fl_release_cycle = 0;
    requested = tasks[first + 1].requested;
    status = tasks[first + 1].reported_status;
    delay = requested != 0 ? int'(tasks[first + 1].first_request_cycle - (start + lead)) : -1;
  endtask

  task automatic pick_sweep(input int arrival);
    int          delay;
    int          measured;
    bit [15:0]   requested;
    logic [7:0]  status;
    int          pick_cases = 0;

    // An early release lets B issue, which gives the delay from the release to its request.
    pick_case(0, requested, status, delay);
    if (requested == 0)
      fail("pick sweep: B issued nothing with P's answer released at once");
    if (verbose)
      $display("pick sweep: abort in cycle %0d after the reg_clk fall, B's first request %0d cycles after P's answer",
               arrival, delay);

    for (int reached = 3; reached >= -6; reached--) begin
      automatic int lead = arrival - reached - (delay - 2);
      automatic bit issued;
      if (lead < 1)
        fail($sformatf("pick sweep: the abort arrives too early to reach B's cycle %0d", reached));
      pick_case(lead, requested, status, measured);
      issued = requested != 0;
      if (issued && measured != delay)
        fail($sformatf("pick sweep: B's first request %0d cycles after P's answer was released, before %0d", measured, delay));
      if (verbose)
        $display("pick sweep: abort %0d cycles after B's write cycle, %0d blocks of B requested, status %h", reached,
                 $countones(requested), status);
      if (reached <= 0 && (issued || status != cqe_pkg::SC_ABORTED))
        fail($sformatf("pick sweep: abort %0d cycles after B's write cycle, %0d blocks of B requested and status %h, expected none and 07",
                       reached, $countones(requested), status));
      if (reached > 0 && $countones(requested) != 4 * reached)
        fail($sformatf("pick sweep: abort %0d cycles after B's write cycle, %0d blocks of B requested, expected %0d",
                       reached, $countones(requested), 4 * reached));
      if (reached == -1 || reached == -2)
        pick_cases++;
    end
    $display("abort at the dispatch pick: %0d cases", pick_cases);
    if (pick_cases < 2)
      fail("pick sweep: no abort arrived in the cycles in which the splitter takes B");
  endtask

  // SD READ ABORTED WITH A BLOCK BEHIND A HELD PORT
  // Port 0 holds the request of the write, so block 0 of the read waits in its queue while
  // blocks 1 to 3 leave on ports 1 to 3, and CMD43 aborts the read then. The DMA neighbor
  // delivers read data in block order, so the read retires only if its block 0 still moves.
  task automatic sd_held_block_abort();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] idle = {8'd0, 8'(DEPTH), 16'd0};
    int id;
    bit done = 1'b0;
    fl_ready_mask = 4'b1110;
    sd_queue_task(8, 1'b0, 1, 32'h0000_0100);
    sd_queue_task(9, 1'b1, 4, 32'h0000_0200);
    sd_issue(47, 32'h0008_0000, 1'b0, value);
    for (int b = 0; b < 8; b++)
      sd_send_block(1'b0);
    for (int k = 0; k < 2000 && !fl_req_valid[0]; k++)
      @(posedge core_clk);
    if (!fl_req_valid[0])
      fail("no request of the SD write held on the stalled port 0");
    sd_issue(46, 32'h0009_0000, 1'b0, value);
    id = sd_id[9];
    for (int k = 0; k < 2000 && tasks[id].requested != 16'h000e; k++)
      @(posedge core_clk);
    if (tasks[id].requested != 16'h000e)
      fail($sformatf("SD read of 4 blocks requested blocks %h with port 0 stalled, expected 000e", tasks[id].requested));
    wait_cycles(50);
    sd_issue(43, 32'h0009_0002, 1'b0, value);
    wait_cycles(200);
    fl_ready_mask = 4'hf;
    for (int k = 0; k < 400 && !done; k++) begin
      status_read(status);
      done = status == idle;
    end
    if (!done)
      fail($sformatf("SD read aborted with block 0 queued behind a stalled port and blocks 1 to 3 issued never retired: STATUS %h, expected %h",
                     status, idle));
    sd_settle(400);
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);

    // the task number again
    sd_queue_task(9, 1'b1, 1, 32'h0000_0300);
    sd_issue(46, 32'h0009_0000, 1'b0, value);
    for (int b = 0; b < 8; b++)
      sd_receive_block();
    sd_settle(100);
    sd_issue(13, 32'd0, 1'b0, value);
    wait_drained(2000);
    check_idle_registers(1'b0);
  endtask

  // READ AFTER A READ CUT BY CMD43
  // The DMA neighbor goes on delivering the rest of A's 16 blocks after the cut, and the flash
  // side answers each of A's requests 40 cycles after its data left, so A is still active when
  // B is executed on an idle DAT. B's data follow A's on sdd_tx and must reach the host whole.
  task automatic sd_read_after_cut();
    logic [31:0] value;
    int first;
    fl_after_data = 40;
    sd_queue_task(10, 1'b1, 16, 32'h0000_0400);
    sd_queue_task(11, 1'b1, 1, 32'h0000_0500);
    sd_issue(46, 32'h000a_0000, 1'b0, value);
    first = sd_id[10];
    for (int b = 0; b < 3; b++)
      sd_receive_block();
    sd_issue(43, 32'h000a_0002, 1'b0, value);
    sd_error_maybe = 3;
    sd_dat_idle();
    sd_issue(13, 32'd0, 1'b0, value);
    if (tasks[first].outstanding == 0)
      fail("read cut by CMD43 retired before the next read was executed, so the case shows nothing");
    sd_issue(46, 32'h000b_0000, 1'b0, value);
    sd_read_note = "read executed while the read cut by CMD43 had not retired: ";
    for (int b = 0; b < 8; b++)
      sd_receive_block();
    sd_read_note = "";
    sd_settle(400);
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    fl_after_data = 0;
    wait_drained(2000);
    check_idle_registers(1'b0);
  endtask

  // READ BEHIND THE DROP OF A CUT READ
  // The flash side holds every completion, so read A, cut by CMD43 after three SD blocks, cannot
  // retire. The DMA neighbor delivers the rest of A's 16 blocks, which the engine drops, and B
  // is executed once the last of them has been taken. The drop ends with A's last owed beat,
  // so B's first block must reach the host while A's completions are still held.
  task automatic sd_read_behind_drop();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] idle = {8'd0, 8'(DEPTH), 16'd0};
    int first;
    int second;
    longint executed_edge;
    bit done = 1'b0;
    fl_hold = 1'b1;
    sd_queue_task(12, 1'b1, 16, 32'h0000_0600);
    sd_queue_task(13, 1'b1, 1, 32'h0000_0700);
    sd_issue(46, 32'h000c_0000, 1'b0, value);
    first = sd_id[12];
    for (int b = 0; b < 3; b++)
      sd_receive_block();
    sd_issue(43, 32'h000c_0002, 1'b0, value);
    sd_dat_idle();

    // A's owed beats, taken and dropped
    for (int k = 0; k < 20000 && !(sd_tx_taken.exists(first) && sd_tx_taken[first] == 16 * 512); k++)
      @(posedge core_clk);
    if (!sd_tx_taken.exists(first) || sd_tx_taken[first] != 16 * 512)
      fail($sformatf("read of 16 blocks cut by CMD43 had %0d of its 8192 beats taken on sdd_tx",
                     sd_tx_taken.exists(first) ? sd_tx_taken[first] : 0));
    if (tasks[first].completed != 0 || answers[0].size() + answers[1].size() + answers[2].size() + answers[3].size() != 16)
      fail("flash completions of the read cut by CMD43 were not all held, so the case shows nothing");
    if (verbose)
      $display("%0.1f ns: last owed beat of the read cut by CMD43 taken, its 16 completions held", $realtime);

    // B while A is held
    sd_issue(46, 32'h000d_0000, 1'b0, value);
    second = sd_id[13];
    executed_edge = sd_host_pkg::edge_count;
    sd_start_limit = 4000;
    sd_read_note = "read executed after the last owed beat of the read cut by CMD43, whose flash completions were held: the drop of an aborted read must end with its last owed beat, not at its status update (the interface, SD data port): ";
    sd_receive_block();
    sd_start_limit = 60000;
    if (verbose)
      $display("%0.1f ns: first block of the read behind the drop started %0d sd_clk cycles after its execute",
               $realtime, sd_host_pkg::edge_count - executed_edge - 1041);
    if (tasks[first].completed != 0)
      fail("a flash completion of the read cut by CMD43 was given before the next read's first block reached the host");
    fl_hold = 1'b0;
    sd_read_note = "read executed behind the drop of the read cut by CMD43: ";
    for (int b = 1; b < 8; b++)
      sd_receive_block();
    sd_read_note = "";
    if (sd_read_bytes.size() != 0 || sd_tx_taken[second] != 512)
      fail($sformatf("read of one block behind the drop took %0d beats on sdd_tx and left %0d bytes unsent on DAT",
                     sd_tx_taken[second], sd_read_bytes.size()));

    // A retires aborted
    for (int k = 0; k < 400 && !done; k++) begin
      status_read(status);
      done = status == idle;
    end
    if (!done)
      fail($sformatf("read cut by CMD43 never retired once its flash completions were released: STATUS %h, expected %h",
                     status, idle));
    if (tasks[first].abort_state == 0 || tasks[first].completed != 16'hffff)
      fail("read cut by CMD43 retired without the abort or before all 16 flash completions");
    sd_settle(100);
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    wait_drained(2000);
    check_idle_registers(1'b0);
  endtask

  // QUEUE WHILE A READ IS HELD BEHIND THE DROP
  // Read A of 16 blocks is cut by CMD43 about 400 cycles into its first block, and read B is
  // executed at once, so the engine holds B while the rest of A's beats are dropped. The DMA
  // neighbor pauses from B's response until the host is done, which keeps B held for as long
  // as the host needs. The SD bus gives the card no way to hold a command off, so eight queue
  // pairs and a CMD43 of one of those tasks must all be answered.
  task automatic sd_queue_behind_drop();
    logic [31:0] value;
    int first;
    int second;
    bit data_started = 1'b0;
    watchdog_ns = longint'($realtime) + 700000;
    sd_queue_task(14, 1'b1, 16, 32'h0000_0800);
    sd_queue_task(15, 1'b1, 1, 32'h0000_0900);
    sd_issue(46, 32'h000e_0000, 1'b0, value);
    first = sd_id[14];

    // A cut early in its first block
    for (int k = 0; k < 20000 && !data_started; k++) begin
      @(negedge sd_pad_clk);
      data_started = sd_host_pkg::card_dat_oe && sd_host_pkg::card_dat == 4'h0;
    end
    if (!data_started)
      fail("first block of a read of 16 blocks never started on DAT");
    wait_cycles(400);
    sd_issue(43, 32'h000e_0002, 1'b0, value);
    sd_dat_idle();
    sd_issue(13, 32'd0, 1'b0, value);

    // B held behind the drop
    sd_issue(46, 32'h000f_0000, 1'b0, value);
    second = sd_id[15];
    sdd_tx_pause = 1'b1;
    if (verbose)
      $display("%0.1f ns: read behind the drop answered with %0d of the cut read's 8192 beats taken", $realtime,
               sd_tx_taken.exists(first) ? sd_tx_taken[first] : 0);

    // eight tasks queued, then one of them aborted
    for (int i = 0; i < 8; i++) begin
      sd_command_note = $sformatf("queue pair %0d of 8, sent while the read executed behind the drop of a cut read is held: ", i + 1);
      sd_queue_task(16 + i, i % 3 != 1, 1, 32'h0000_0a00 + 32'(16 * i));
    end
    sd_command_note = "queue status after eight queue pairs sent while a read is held behind the drop: ";
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    sd_command_note = "CMD43 of a queued task, sent while a read is held behind the drop: ";
    sd_issue(43, 32'h0013_0002, 1'b0, value);
    sd_command_note = "queue status after CMD43 of a queued task, with a read held behind the drop: ";
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    sd_command_note = "";
    if (tasks[second].requested != 0 || (sd_tx_taken.exists(first) && sd_tx_taken[first] >= 16 * 512))
      fail("read behind the drop issued a request before the host had queued its tasks, so the case shows nothing");

    // B whole once the drop can end
    sdd_tx_pause = 1'b0;
    sd_read_note = "read executed behind the drop of a cut read while the host queued eight tasks: ";
    for (int b = 0; b < 8; b++)
      sd_receive_block();
    sd_read_note = "";
    if (sd_read_bytes.size() != 0 || sd_tx_taken[second] != 512)
      fail($sformatf("read of one block held behind the drop took %0d beats on sdd_tx and left %0d bytes unsent on DAT",
                     sd_tx_taken[second], sd_read_bytes.size()));
    sd_settle(400);
    sd_issue(13, 32'd0, 1'b0, value);

    // queued tasks, and the aborted number queued again
    sd_command_note = "number of a queued task aborted by CMD43, queued again: ";
    sd_queue_task(19, 1'b1, 1, 32'h0000_0b00);
    sd_command_note = "";
    sd_read_note = "task queued while a read was held behind the drop: ";
    for (int i = 0; i < 8; i++)
      sd_run_task(16 + i);
    sd_read_note = "";
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    wait_drained(2000);
    check_idle_registers(1'b0);
  endtask

  task automatic test_abort();
    int tag;
    int first;
    int arrival;
    int wrong = 0;
    string first_wrong[3] = '{"", "", ""};
    string summary = "";
    logic [31:0] status;
    logic [31:0] value;
    watchdog_ns = 400000;

    // SD reset arriving around the execute of an SD read
    sd_abort_sweep(6, 28);
    arrival = sweep_arrival();
    if (arrival < -100)
      fail("abort sweep: no SD reset dropped the request of the SD read in the case before one that let it through");
    sweep_judge(2, arrival, wrong, first_wrong[2]);

    // ERROR of the sweep's last read, which retired outside sd_settle, is spent by now.
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'd0, 1'b0, value);
    sd_error_early = 1'b0;

    // SD read aborted with block 0 behind a stalled port
    sd_held_block_abort();

    // SD read executed while the read cut by CMD43 has not retired
    sd_read_after_cut();

    // SD read executed while the read cut by CMD43 has its completions held
    sd_read_behind_drop();

    // SD tasks queued while a read is held behind the drop
    sd_queue_behind_drop();
    enter_pcie();

    // abort: requests queued and issued
    fl_hold = 1'b1;
    fl_ready_mask = 4'b0011;
    first = next_id;
    prune_hold = 1'b1;
    submit(1'b1, 40'h1000, 16);
    submit(1'b0, 40'h2000, 4);
    submit(1'b0, 40'h1008, 2);
    wait_cycles(120);
    if (!tasks[first].tag_known)
      fail("no request of the first task left on ports 0 and 1");
    tag = tasks[first].tag;
    abort_write(tag, 1'b0);
    wait_cycles(30);
    fl_hold = 1'b0;
    wait_cycles(120);
    if (tasks[first].reported)
      fail("aborted task completed while requests of it were held in stalled ports");
    fl_ready_mask = 4'hf;
    wait_drained(4000);
    if (tasks[first].reported_status != cqe_pkg::SC_ABORTED)
      fail($sformatf("task aborted with requests queued completed with status %h", tasks[first].reported_status));
    status_read(status);
    if (status[2])
      fail("STATUS.ABORT_BUSY still high after the abort retired");
    submit(1'b1, 40'h1004, 4);
    wait_drained(2000);

    // abort: request queued behind a stalled port
    fl_ready_mask = 4'b1110;
    first = next_id;
    submit(1'b0, 40'h300, 1);
    submit(1'b0, 40'h300, 1);
    while (!tasks.exists(first + 1))
      @(posedge core_clk);
    wait_cycles(30);
    if (!fl_req_valid[0])
      fail("no request held on the stalled port 0");
    find_tag(tasks[first + 1].cid, int'(fl_req_data[55:48]) + 1, tag);
    abort_task_write(first + 1, tag);
    wait_cycles(30);
    fl_ready_mask = 4'hf;
    wait_drained(2000);
    if (tasks[first + 1].reported_status != cqe_pkg::SC_ABORTED)
      fail($sformatf("read aborted behind a stalled port completed with status %h", tasks[first + 1].reported_status));
    first = next_id;
    submit(1'b1, 40'h300, 1);
    submit(1'b0, 40'h304, 2);
    wait_drained(2000);
    if (verbose)
      $display("tag %0d aborted with %0d requests issued, next task took tag %0d", tag, tasks[first - 1].requested, tasks[first].tag);

    // abort arriving around the admission of A
    fl_latency_min = 0;
    fl_latency_max = 0;
    abort_sweep(1'b0, 24);
    arrival = sweep_arrival();
    if (arrival < -100)
      fail("abort sweep: no tag abort dropped A's request in the case after one that let it through");
    sweep_judge(0, arrival, wrong, first_wrong[0]);
    abort_sweep(1'b1, 24);
    sweep_judge(1, arrival, wrong, first_wrong[1]);
    pick_sweep(arrival);
    foreach (first_wrong[kind])
      if (first_wrong[kind] != "")
        summary = {summary, summary == "" ? "" : "; ", first_wrong[kind]};
    if (wrong > 0)
      fail($sformatf("abort sweep: %0d cases wrong, the first of each kind: %s", wrong, summary));
    prune_hold = 1'b0;
    fl_latency_min = 4;
    fl_latency_max = 60;

    // aborts of the tasks in even slots, then odd slots, of a full table
    for (int parity = 0; parity < 2; parity++) begin
      automatic int victims[$];
      fl_hold = 1'b1;
      fl_ready_pct = 30;
      for (int i = 0; i < DEPTH + 6; i++)
        submit($urandom_range(1), fresh_lba(400), $urandom_range(16, 1));
      wait_cycles(DEPTH * 4 + 80);
      foreach (tasks[i])
        if (tasks[i].legal && tasks[i].tag_known && !tasks[i].reported && !tasks[i].finished && tasks[i].slot % 2 == parity)
          victims.push_back(tasks[i].tag);
      foreach (victims[k])
        abort_write(victims[k], 1'b0);
      fl_hold = 1'b0;
      wait_cycles(100);
      fl_ready_pct = 100;
      wait_drained(6000);
    end

    // a task split while every other entry holds an aborted task
    // The reads keep their entries because their flash answers are withheld. The abort of all
    // tasks is taken before the last entry's beat 0, which leaves that task alone, and it must
    // issue all 16 blocks and end with success.
    fl_hold = 1'b1;
    prune_hold = 1'b1;
    first = next_id;
    for (int i = 0; i < DEPTH - 1; i++)
      submit(1'b0, 40'h8000 + 40'(17 * i), 1);
    for (int k = 0; k < 2000 && !(tasks.exists(first + DEPTH - 2) && tasks[first + DEPTH - 2].tag_known); k++)
      @(posedge core_clk);
    for (int id = first; id < first + DEPTH - 1; id++)
      if (!tasks.exists(id) || !tasks[id].tag_known)
        fail($sformatf("read %0d of %0d holding the table issued no request", id - first + 1, DEPTH - 1));
    abort_write(0, 1'b1);
    wait_cycles(20);
    submit(1'b0, 40'h9000, 16);
    for (int k = 0; k < 400 && !(tasks.exists(first + DEPTH - 1) && tasks[first + DEPTH - 1].requested == 16'hffff); k++)
      @(posedge core_clk);
    if (!tasks.exists(first + DEPTH - 1))
      fail("no entry taken while one ordering entry was free");
    if (tasks[first + DEPTH - 1].requested != 16'hffff)
      fail($sformatf("task split while every other entry was aborted requested blocks %h of 16",
                     tasks[first + DEPTH - 1].requested));
    fl_hold = 1'b0;
    wait_drained(4000);
    for (int id = first; id < first + DEPTH - 1; id++)
      if (tasks[id].reported_status != cqe_pkg::SC_ABORTED)
        fail($sformatf("read %0d aborted while its request was at flash ended with status %h", id - first + 1,
                       tasks[id].reported_status));
    if (tasks[first + DEPTH - 1].reported_status != cqe_pkg::SC_SUCCESS)
      fail($sformatf("task admitted after the abort of all tasks ended with status %h",
                     tasks[first + DEPTH - 1].reported_status));
    prune_hold = 1'b0;

    // finished before the abort
    first = next_id;
    submit(1'b0, 40'h3000, 3);
    for (int k = 0; k < 200 && !(tasks.exists(first) && tasks[first].tag_known); k++)
      @(posedge core_clk);
    if (!tasks.exists(first) || !tasks[first].tag_known)
      fail("no flash request for a lone task");
    tag = tasks[first].tag;
    wait_drained(2000);
    abort_write(tag, 1'b0);
    wait_cycles(40);
    if (cq_valid || fl_req_valid != 0)
      fail("an abort of a finished task had an effect");

    // abort of every task, one of them still waiting on another
    fl_hold = 1'b1;
    submit(1'b1, 40'h4000, 8);
    submit(1'b0, 40'h4004, 4);
    submit(1'b0, 40'h5000, 2);
    submit(1'b1, 40'h6000, 16);
    wait_cycles(80);
    abort_write(0, 1'b1);
    wait_cycles(20);
    fl_hold = 1'b0;
    wait_drained(4000);

    // a full table after the abort of every task
    fl_latency_min = 60;
    fl_latency_max = 64;
    for (int i = 0; i < DEPTH + 8; i++)
      submit($urandom_range(1), fresh_lba(400), $urandom_range(4, 1));
    wait_drained(4000);

    // abort racing the last completions
    fl_latency_min = 1;
    fl_latency_max = 30;
    for (int i = 0; i < 12; i++) begin
      submit($urandom_range(1), fresh_lba(200), $urandom_range(16, 1));
      wait_cycles($urandom_range(30, 4));
      if (cid_owner.size() > 0 && $urandom_range(1)) begin
        automatic int owned = pick_owned_tag();
        if (owned >= 0)
          abort_write(owned, 1'b0);
      end
    end
    wait_drained(4000);
    check_idle_registers(1'b1);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int first;
    watchdog_ns = 60000;
    csr_read_check(cqe_pkg::REG_ID, cqe_pkg::ID_VALUE, 32'hffff_ffff);
    csr_read_check(cqe_pkg::REG_CTRL, 32'd0, 32'hffff_ffff);
    check_idle_registers(1'b0);
    csr_read_check(cqe_pkg::REG_ABORT, 32'd0, 32'hffff_ffff);
    for (int a = 8; a < 64; a += 11) begin
      csr_access(1'b1, 6'(a), 32'hffff_ffff, value);
      csr_read_check(6'(a), 32'd0, 32'hffff_ffff);
    end
    csr_access(1'b1, cqe_pkg::REG_ID, 32'h0, value);
    csr_read_check(cqe_pkg::REG_ID, cqe_pkg::ID_VALUE, 32'hffff_ffff);

    // ENABLE alone keeps NVMe entries out in SD mode
    ctrl_write(2'b01);
    csr_read_check(cqe_pkg::REG_CTRL, 32'd1, 32'hffff_ffff);
    submit(1'b0, 40'h100, 2);
    wait_cycles(100);
    if (beat0_count != 0)
      fail("NVMe entry taken in SD mode");
    enter_pcie();
    csr_read_check(cqe_pkg::REG_CTRL, 32'd3, 32'hffff_ffff);
    wait_drained(2000);
    ctrl_write(2'b01);
    csr_read_check(cqe_pkg::REG_CTRL, 32'd3, 32'hffff_ffff);
    ctrl_write(2'b10);
    csr_read_check(cqe_pkg::REG_CTRL, 32'd2, 32'hffff_ffff);
    submit(1'b1, 40'h200, 3);
    wait_cycles(100);
    if (sq_taken != 1)
      fail("NVMe entry taken with CTRL.ENABLE clear");
    ctrl_write(2'b11);
    wait_drained(2000);

    // context window of tasks held in flight
    fl_hold = 1'b1;
    first = next_id;
    submit(1'b1, 40'h4321, 7);
    submit(1'b0, 40'h8000, 16);
    wait_cycles(60);
    for (int id = first; id < first + 2; id++) begin
      logic [511:0] e = entry_of[id];
      cqe_task t = tasks[id];
      logic [63:0] block_word = {17'd0, 1'b0, t.write, 5'(t.blocks), t.lba};
      logic [31:0] expected[8] = '{{e[7:0], 8'd0, e[31:16]}, e[63:32], block_word[31:0], block_word[63:32],
                                   e[10*32 +: 32], e[11*32 +: 32], e[12*32 +: 32], e[13*32 +: 32]};
      if (!t.tag_known)
        fail("no flash request of a held task");
      for (int d = 0; d < 8; d++) begin
        csr_access(1'b1, 6'h06, {21'd0, 3'(d), 8'(t.tag)}, value);
        csr_read_check(6'h06, {21'd0, 3'(d), 8'(t.tag)}, 32'h0000_07ff);
        csr_read_check(6'h07, expected[d], d == 0 ? 32'hff00_ffff : 32'hffff_ffff);
      end
    end
    fl_hold = 1'b0;
    wait_drained(2000);

    // counters
    fl_error_pct = 100;
    submit(1'b1, 40'h300, 2);
    wait_drained(2000);
    fl_error_pct = 0;
    inject_bogus(1, 8'h5a, 6'd3);
    inject_bogus(2, 8'h11, 6'(DEPTH - 1));
    wait_cycles(20);
    for (int i = 0; i < 20; i++)
      submit($urandom_range(1), fresh_lba(100), $urandom_range(16, 1));
    submit_illegal();
    wait_drained(3000);
    check_idle_registers(1'b1);

    // access while the core is in reset waits for its end
    fork
      core_reset_pulse(80);
      begin
        wait_cycles(10);
        csr_read_check(cqe_pkg::REG_ID, cqe_pkg::ID_VALUE, 32'hffff_ffff);
      end
    join
    csr_read_check(cqe_pkg::REG_CTRL, 32'd0, 32'hffff_ffff);
    csr_read_check(6'h07, 32'd0, 32'hffff_ffff);
    wait_cycles(10);
    check_idle_registers(1'b0);

    // register reset in the middle of an access
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = cqe_pkg::REG_ID;
    @(posedge reg_clk);
    #0.5;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #0.5;
    reg_rst_n = 1'b1;
    do @(negedge reg_clk); while (!csr_ack);
    if (csr_rdata != cqe_pkg::ID_VALUE)
      fail($sformatf("ID reads %h in the first access after the register reset", csr_rdata));
    csr_req = 1'b0;
    do @(negedge reg_clk); while (csr_ack);
    enter_pcie();
    submit(1'b0, 40'h777, 5);
    wait_drained(2000);
    check_idle_registers(1'b1);
  endtask

  // QUEUE WHILE AN EXECUTE WAITS FOR CTRL.ENABLE
  // After a core reset in SD mode read 4 is executed before CTRL.ENABLE, so the engine holds it.
  // Eight tasks are queued behind it, and each command must be answered.
  task automatic sd_held_queue();
    logic [31:0] value;
    int held;
    core_reset_pulse(12);
    for (int k = 0; k < 3000 && stale_left > 0; k++)
      @(posedge core_clk);
    sd_wait_reach();
    sd_queue_task(4, 1'b1, 1, 32'h0000_5000);
    sd_issue(46, 32'h0004_0000, 1'b0, value);
    held = sd_id[4];
    for (int i = 0; i < 8; i++) begin
      sd_command_note = $sformatf("queue pair %0d of 8, sent while a read executed after a core reset waits for CTRL.ENABLE: ", i + 1);
      sd_queue_task(5 + i, i % 3 != 1, 1, 32'h0000_5100 + 32'(16 * i));
    end
    sd_command_note = "queue status after eight queue pairs sent while a read waits for CTRL.ENABLE: ";
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    sd_command_note = "";
    if (tasks[held].requested != 0)
      fail("read executed after a core reset issued a request before CTRL.ENABLE");

    // held read, then the queued tasks
    ctrl_write(2'b01);
    sd_read_note = "read executed before CTRL.ENABLE with eight tasks queued behind it: ";
    for (int b = 0; b < 8; b++)
      sd_receive_block();
    sd_settle(100);
    sd_read_note = "task queued while a read waited for CTRL.ENABLE: ";
    for (int i = 0; i < 8; i++)
      sd_run_task(5 + i);
    sd_read_note = "";
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    wait_drained(2000);
    check_idle_registers(1'b0);
  endtask

  // CMD43 OF AN EXECUTE HELD FOR CTRL.ENABLE
  // After a core reset task 14 (read) or 15 (write) is executed and held, and CMD43 names it, or
  // with `all` set every task, while tasks 16 and 17 wait queued. The host has sent two SD blocks
  // of a held write before the abort. A held execute is not yet an active task, so the cut one
  // must never start, and it retires aborted without passing the ordering table. A held read
  // must never reach DAT, and a held write must still give exactly its 512 beats on sdd_rx. The
  // number is then queued and run again.
  task automatic sd_held_abort(input bit read, input bit all);
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] idle = {8'd0, 8'(DEPTH), 16'd0};
    int          number = read ? 14 : 15;
    int          id;
    bit          done = 1'b0;
    string       name = read ? "held read aborted by CMD43" : "held write aborted by CMD43";
    if (all)
      name = {name, " of every task"};
    core_reset_pulse(12);
    for (int k = 0; k < 3000 && stale_left > 0; k++)
      @(posedge core_clk);
    sd_wait_reach();
    sd_queue_task(number, read, read ? 2 : 1, 32'h0000_5800 + 32'(16 * number));
    if (all) begin
      sd_queue_task(16, 1'b1, 1, 32'h0000_5900);
      sd_queue_task(17, 1'b0, 1, 32'h0000_5910);
    end
    sd_issue(read ? 46 : 47, {11'd0, 5'(number), 16'd0}, 1'b0, value);
    id = sd_id[number];
    if (read)
      sd_dat_quiet_note = {"for the ", name, " before CTRL.ENABLE"};
    else begin
      sd_send_block(1'b0);
      sd_send_block(1'b0);
    end

    sd_command_note = {"CMD43 of a task executed after a core reset and held for CTRL.ENABLE (", name, "): "};
    sd_issue(43, all ? 32'h0000_0001 : {11'd0, 5'(number), 16'd2}, 1'b0, value);
    sd_command_note = {"queue status after the ", name, ": "};
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    sd_command_note = "";

    // nothing starts once CTRL.ENABLE is set
    ctrl_write(2'b01);
    wait_cycles(2000);
    for (int k = 0; k < 400 && !done; k++) begin
      status_read(status);
      done = status == idle;
    end
    if (!done)
      fail($sformatf("engine not idle after the %s before CTRL.ENABLE, once CTRL.ENABLE was set: STATUS %h, expected %h",
                     name, status, idle));
    if (tasks[id].requested != 0)
      fail($sformatf("%s before CTRL.ENABLE started once CTRL.ENABLE was set and issued blocks %h", name,
                     tasks[id].requested));

    // retired with no count in TASK_COUNT
    sd_wait(100);
    tasks[id].reported = 1'b1;
    sd_state[number] = 0;
    sd_error_pending = 1'b1;
    if (!read && (!sd_rx_beats.exists(id) || sd_rx_beats[id] != 512))
      fail($sformatf("%0d sdd_rx beats of the %s after the host had sent two SD blocks of it, expected 512",
                     sd_rx_beats.exists(id) ? sd_rx_beats[id] : 0, name));
    sd_command_note = {"first response after the ", name, " retired, which must carry ERROR: "};
    sd_issue(13, 32'd0, 1'b0, value);
    sd_command_note = {"task number of the ", name, ", queued again: "};
    sd_queue_task(number, read, 1, 32'h0000_5a00 + 32'(16 * number));
    sd_command_note = "";
    sd_dat_quiet_note = "";

    // later tasks carry their own data
    sd_read_note = {"task run after the ", name, ": "};
    sd_run_task(number);
    if (all) begin
      sd_queue_task(16, 1'b0, 1, 32'h0000_5b00);
      sd_run_task(16);
    end
    sd_read_note = "";
    if (!read && sd_rx_beats[sd_id[number]] != 512)
      fail($sformatf("%0d sdd_rx beats of the write run after the %s, expected 512", sd_rx_beats[sd_id[number]], name));
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    wait_drained(2000);
    check_idle_registers(1'b0);
  endtask

  // SD RESET OF HELD EXECUTES
  // An execute that the engine still holds when sd_rst_n falls is ended by the reset, so it
  // must never issue a flash request. Such tasks are listed here by model task, with a name.
  string  sd_reset_ended[int];

  always @(posedge core_clk)
    foreach (sd_reset_ended[id])
      if (tasks.exists(id) && tasks[id].requested != 0)
        fail($sformatf("%s issued flash requests for blocks %h, although the SD reset ended it while it was held",
                       sd_reset_ended[id], tasks[id].requested));

  // sd_rst_n falls after a core_clk rise and stays low for `width` core cycles. The core aborts
  // every SD task as for CMD43 with abort-all. The status updates of those tasks may reach the
  // card at any time after the reset, so ERROR is left open in the next responses.
  task automatic sd_reset_cycles(input int width);
    @(posedge core_clk);
    #0.3;
    sd_write_cut = 1'b1;
    abort_open(-1, 1'b1, 1'b1);
    sd_rst_n = 1'b0;
    wait_cycles(width);
    #0.3;
    sd_rst_n = 1'b1;
    sd_reset_state();
    sd_error_maybe = 3;
    sd_host_write = -1;
    sd_wait(8);
    abort_close(cycle);
  endtask

  // HELD FOR CTRL.ENABLE, ENDED BY AN SD RESET
  // After a core reset a read or write of 1 to 4 blocks is executed and held, and the host
  // sends one to three SD blocks of a held write. sd_rst_n ends the held task 100 to 600
  // cycles later, and firmware sets CTRL.ENABLE 200 cycles after the reset. The number is then
  // queued again at another address and run. The cut write must still give exactly its beats
  // on sdd_rx, and the new task's beats follow them unchanged.
  task automatic sd_reset_held_enable(input bit read);
    logic [31:0] value;
    logic [31:0] lba;
    logic [31:0] execute;
    int          number;
    int          blocks;
    int          sent;
    int          lead;
    int          width;
    int          held;
    int          again;
    string       name;

    number = $urandom_range(31);
    blocks = $urandom_range(4, 1);
    sent = read ? 0 : $urandom_range(3, 1);
    lead = $urandom_range(600, 100);
    width = $urandom_range(40, 1);
    lba = 32'h0000_6000 + 32'(16 * $urandom_range(63));
    execute = {11'd0, 5'(number), 16'd0};
    if (read)
      name = $sformatf("%0d-block read %0d, executed before CTRL.ENABLE", blocks, number);
    else
      name = $sformatf("%0d-block write %0d, executed before CTRL.ENABLE", blocks, number);
    if (!read)
      name = {name, $sformatf(" with %0d of its %0d SD blocks sent", sent, 8 * blocks)};
    watchdog_ns = longint'($realtime) + 400000;
    $display("%0.1f ns: SD reset of a held execute: %s, sd_rst_n low %0d cycles after %0d, must never start", $realtime,
             name, width, lead);

    core_reset_pulse(12);
    for (int k = 0; k < 3000 && stale_left > 0; k++)
      @(posedge core_clk);
    sd_wait_reach();
    sd_queue_task(number, read, blocks, lba);
    sd_issue(read ? 46 : 47, execute, 1'b0, value);
    held = sd_id[number];
    sd_reset_ended[held] = name;
    if (read)
      sd_dat_quiet_note = {"for the held ", name};
    for (int b = 0; b < sent; b++)
      sd_send_block(1'b0);

    // reset, then CTRL.ENABLE
    wait_cycles(lead);
    sd_reset_cycles(width);
    wait_cycles(200);
    ctrl_write(2'b01);
    wait_cycles(300);
    sd_command_note = {"first response after the SD reset that ended the held ", name, ": "};
    sd_issue(13, 32'd0, 1'b0, value);
    sd_command_note = {"number of the held ", name, ", queued again after the SD reset: "};
    sd_queue_task(number, read, blocks, lba + 32'h400);
    sd_issue(read ? 46 : 47, execute, 1'b0, value);
    sd_command_note = "";
    sd_dat_quiet_note = "";
    again = sd_id[number];

    // new task on the same number
    sd_read_note = {"read queued again after the SD reset ended the held ", name, ": "};
    sd_write_note = {"write queued again after the SD reset ended the held ", name, ": "};
    for (int b = 0; b < 8 * blocks; b++)
      if (read)
        sd_receive_block();
      else
        sd_send_block(1'b0);
    sd_read_note = "";
    sd_write_note = "";
    sd_settle(100);
    if (!read && (!sd_rx_beats.exists(held) || sd_rx_beats[held] != 512 * blocks))
      fail($sformatf("%0d sdd_rx beats of the held %s, cut by the SD reset after %0d SD blocks, expected %0d",
                     sd_rx_beats.exists(held) ? sd_rx_beats[held] : 0, name, sent, 512 * blocks));
    if (!read && (sd_rx_beats[again] != 512 * blocks || sd_rx_expect[again].size() != 0))
      fail($sformatf("%0d sdd_rx beats of the write queued again after the SD reset, with %0d host beats not passed, expected %0d and none",
                     sd_rx_beats[again], sd_rx_expect[again].size(), 512 * blocks));
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    wait_drained(2000);

    // held task retired with no count in TASK_COUNT
    sd_reset_ended.delete(held);
    tasks[held].reported = 1'b1;
    check_idle_registers(1'b0);
  endtask

  // READ HELD BEHIND THE DROP, ENDED BY AN SD RESET
  // Read A of 16 blocks is cut by CMD43 200 to 600 cycles after its data start on DAT, and read
  // B of 1 to 4 blocks is executed once DAT is idle, so the engine holds B while the rest of A's
  // beats are dropped. sd_rst_n falls 100 to 1,600 cycles after B's response, well inside the
  // drop. B must never start, A retires aborted, and the engine goes idle with number B free.
  task automatic sd_reset_behind_drop();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] idle = {8'd0, 8'(DEPTH), 16'd0};
    logic [31:0] lba;
    int          first_number;
    int          second_number;
    int          blocks;
    int          lead;
    int          delay;
    int          width;
    int          first;
    int          second;
    bit          data_started = 1'b0;
    bit          done = 1'b0;
    string       name;

    first_number = $urandom_range(31);
    second_number = (first_number + $urandom_range(31, 1)) % 32;
    blocks = $urandom_range(4, 1);
    lead = $urandom_range(600, 200);
    delay = $urandom_range(1600, 100);
    width = $urandom_range(40, 1);
    lba = 32'h0000_7000 + 32'(16 * $urandom_range(63));
    name = $sformatf("%0d-block read %0d, held behind the drop of cut read %0d", blocks, second_number, first_number);
    watchdog_ns = longint'($realtime) + 400000;
    $display("%0.1f ns: SD reset of a held execute: %s (CMD43 %0d cycles into its data), sd_rst_n low %0d cycles after %0d, must never start",
             $realtime, name, lead, width, delay);

    sd_queue_task(first_number, 1'b1, 16, lba);
    sd_queue_task(second_number, 1'b1, blocks, lba + 32'h400);
    sd_issue(46, {11'd0, 5'(first_number), 16'd0}, 1'b0, value);
    first = sd_id[first_number];

    // A cut in its data
    for (int k = 0; k < 20000 && !data_started; k++) begin
      @(negedge sd_pad_clk);
      data_started = sd_host_pkg::card_dat_oe && sd_host_pkg::card_dat == 4'h0;
    end
    if (!data_started)
      fail("first block of a read of 16 blocks never started on DAT");
    wait_cycles(lead);
    sd_issue(43, {11'd0, 5'(first_number), 16'd2}, 1'b0, value);
    sd_dat_idle();
    sd_issue(13, 32'd0, 1'b0, value);

    // B held, then the reset
    sd_issue(46, {11'd0, 5'(second_number), 16'd0}, 1'b0, value);
    second = sd_id[second_number];
    sd_reset_ended[second] = name;
    sd_dat_quiet_note = {"for the ", name};
    wait_cycles(delay);
    if (sd_tx_taken.exists(first) && sd_tx_taken[first] >= 16 * 512)
      fail("drop of the read cut by CMD43 ended before the SD reset, so the case shows nothing");
    sd_reset_cycles(width);

    // A retires once its beats are dropped
    for (int k = 0; k < 30000 && (tasks[first].outstanding > 0 || tasks[first].completed != 16'hffff); k++)
      @(posedge core_clk);
    for (int k = 0; k < 400 && !done; k++) begin
      status_read(status);
      done = status == idle;
    end
    if (!done)
      fail($sformatf("engine not idle after the SD reset ended the %s: STATUS %h, expected %h, cut read completed %h",
                     name, status, idle, tasks[first].completed));
    sd_wait(300);
    sd_retired(first);
    sd_error_maybe = 3;
    sd_command_note = {"first response after the cut read retired and the SD reset ended the ", name, ": "};
    sd_issue(13, 32'd0, 1'b0, value);
    sd_dat_quiet_note = "";

    // number B again
    sd_command_note = {"number of the ", name, ", queued again after the SD reset: "};
    sd_queue_task(second_number, 1'b1, blocks, lba + 32'h800);
    sd_issue(46, {11'd0, 5'(second_number), 16'd0}, 1'b0, value);
    sd_command_note = "";
    sd_read_note = {"read queued again after the SD reset ended the ", name, ": "};
    for (int b = 0; b < 8 * blocks; b++)
      sd_receive_block();
    sd_read_note = "";
    sd_settle(100);
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    wait_drained(2000);
    sd_reset_ended.delete(second);
    tasks[second].reported = 1'b1;
    check_idle_registers(1'b0);
  endtask

  // WRITE AFTER AN SD RESET CUT AN ACTIVE WRITE
  // Write A of 16 blocks has one or two SD blocks of its data when sd_rst_n falls. The DMA
  // neighbor takes sdd_rx beats in only 20 to 30 percent of cycles, so A's filler is still
  // going out when the host queues and executes write C right after the reset and sends its
  // data. C's beats must follow A's 8192 beats whole, none of them dropped or filler.
  task automatic sd_reset_write_behind_fill();
    logic [31:0] value;
    logic [31:0] lba;
    int          first_number;
    int          second_number;
    int          sent;
    int          width;
    int          first;
    int          second;

    first_number = $urandom_range(31);
    second_number = (first_number + $urandom_range(31, 1)) % 32;
    sent = $urandom_range(2, 1);
    width = $urandom_range(40, 1);
    lba = 32'h0000_8000 + 32'(16 * $urandom_range(63));
    watchdog_ns = longint'($realtime) + 400000;
    sdd_rx_ready_pct = $urandom_range(30, 20);
    $display("%0.1f ns: SD reset of an active write: 16-block write %0d cut after %0d of its 128 SD blocks by sd_rst_n low %0d cycles, write %0d sent at once with sdd_rx_ready %0d%%, must pass whole",
             $realtime, first_number, sent, width, second_number, sdd_rx_ready_pct);

    sd_queue_task(first_number, 1'b0, 16, lba);
    sd_issue(47, {11'd0, 5'(first_number), 16'd0}, 1'b0, value);
    first = sd_id[first_number];
    for (int b = 0; b < sent; b++)
      sd_send_block(1'b0);
    sd_reset_cycles(width);
    sd_wait(4);

    // C while A's filler goes out
    sd_queue_task(second_number, 1'b0, 1, lba + 32'h400);
    sd_issue(47, {11'd0, 5'(second_number), 16'd0}, 1'b0, value);
    second = sd_id[second_number];
    if (sd_write_task != first)
      fail("filler of the write cut by the SD reset ended before the next write was executed, so the case shows nothing");
    for (int b = 0; b < 8; b++) begin
      sd_write_note = $sformatf("SD block %0d of the write executed while the filler of the write cut by the SD reset went out (%0d of its 8192 beats on sdd_rx): ",
                                b, sd_rx_beats[first]);
      sd_send_block(1'b0);
    end
    sd_write_note = "";
    sd_settle(100);
    if (sd_rx_beats[first] != 16 * 512)
      fail($sformatf("%0d sdd_rx beats of the write of 16 blocks cut by the SD reset, expected 8192", sd_rx_beats[first]));
    if (sd_rx_beats[second] != 512 || sd_rx_expect[second].size() != 0)
      fail($sformatf("%0d sdd_rx beats of the write executed after the SD reset, with %0d host beats not passed, expected 512 and none",
                     sd_rx_beats[second], sd_rx_expect[second].size()));

    // A retires aborted
    for (int k = 0; k < 4000 && tasks[first].outstanding > 0; k++)
      @(posedge core_clk);
    sd_wait(300);
    sd_retired(first);
    sd_error_maybe = 3;
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    sdd_rx_ready_pct = 100;
    wait_drained(2000);
    check_idle_registers(1'b0);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int          short_windows;

    // short core and register resets
    // Pin low from an offset after a clock rise for a width in ns, over a number of rises.
    // Core cases run with traffic in flight or on a stopped engine, with an ID read started
    // some cycles before (-1 for none), and after a longer reset of some cycles (0 for none).
    // Register cases run with traffic or on a stopped engine, and may hold or drop an ID read
    // raised some rises before (-1 for none).
    real core_offset[18] = '{0.05, 0.2, 0.35, 0.5, 0.65, 0.8, 0.95, 1.05, 0.3, 0.7, 0.2, 0.5,
                             0.4, 0.95, 0.05, 0.5, 0.1, 0.6};
    real core_width[18]  = '{0.95, 0.6, 0.7, 0.3, 0.4, 0.25, 0.12, 0.04, 1.3, 2.0, 3.5, 0.3,
                             0.3, 0.1, 0.5, 0.9, 2.5, 3.0};
    int  core_edges[18]  = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 2, 3, 0,
                             0, 0, 0, 1, 2, 3};
    bit  core_busy[18]   = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
                             0, 0, 0, 0, 0, 0};
    int  core_lead[18]   = '{-1, 8, -1, 12, -1, 5, -1, 14, 4, -1, 10, -1,
                             -1, 6, -1, -1, -1, -1};
    int  core_longer[18] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 8,
                             0, 0, 0, 0, 0, 0};
    real reg_offset[12]  = '{0.1, 1.0, 2.0, 3.5, 0.3, 3.0, 0.5, 1.5, 2.5, 0.6, 2.2, 1.2};
    real reg_width[12]   = '{3.8, 1.0, 0.5, 0.45, 0.4, 0.9, 4.5, 8.0, 12.0, 0.8, 1.5, 4.0};
    int  reg_edges[12]   = '{0, 0, 0, 0, 0, 0, 1, 2, 3, 0, 0, 1};
    bit  reg_busy[12]    = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0};
    int  reg_stage[12]   = '{-1, 1, 2, 3, 0, -1, 2, -1, 1, -1, 2, 1};
    bit  reg_drop[12]    = '{0, 0, 0, 1, 1, 0, 0, 0, 1, 0, 1, 0};

    watchdog_ns = 200000;
    enter_pcie();

    // core reset at each phase of core_clk, with entries, completions and pointer reads offered
    for (int step = 0; step < 11; step++)
      core_phase_case(0.05 + 0.1 * step);

    // register reset with csr_ack high, at each quarter of reg_clk
    for (int step = 0; step < 5; step++)
      reg_ack_case(0.1 + 0.95 * step);

    fl_latency_min = 20;
    fl_latency_max = 64;
    ptr_pct = 20;

    // core reset in the middle of traffic; stale completions arrive before ENABLE
    for (int i = 0; i < 40; i++)
      submit($urandom_range(1), fresh_lba(500), $urandom_range(16, 1));
    wait_cycles(120);
    core_reset_pulse(12);
    sq_pending.delete();
    wait_cycles(10);
    for (int k = 0; k < 3000 && stale_left > 0; k++)
      @(posedge core_clk);
    if (stale_left > 0)
      fail($sformatf("%0d flash completions from before the core reset were never taken", stale_left));
    csr_read_check(cqe_pkg::REG_CTRL, 32'd0, 32'hffff_ffff);
    csr_read_check(cqe_pkg::REG_TASK_COUNT, 32'd0, 32'hffff_ffff);
    enter_pcie();
    for (int i = 0; i < 60; i++) begin
      while (sq_pending.size() > 4)
        @(posedge core_clk);
      submit($urandom_range(1), fresh_lba(500), $urandom_range(16, 1));
    end
    wait_drained(8000);

    // register reset alone while traffic runs
    for (int i = 0; i < 30; i++)
      submit($urandom_range(1), fresh_lba(500), $urandom_range(16, 1));
    @(posedge reg_clk);
    #0.5;
    reg_rst_n = 1'b0;
    repeat (5) @(posedge reg_clk);
    #0.5;
    reg_rst_n = 1'b1;
    csr_read_check(cqe_pkg::REG_CTRL, 32'd3, 32'hffff_ffff);
    wait_drained(8000);

    // SD reset alone in PCIe mode leaves NVMe work alone
    for (int i = 0; i < 30; i++)
      submit($urandom_range(1), fresh_lba(500), $urandom_range(16, 1));
    wait_cycles(30);
    #0.2;
    sd_rst_n = 1'b0;
    wait_cycles(40);
    #0.2;
    sd_rst_n = 1'b1;
    wait_drained(8000);
    ptr_pct = 0;
    wait_cycles(40);
    check_idle_registers(1'b1);

    // core resets of fewer than four edges, with traffic in flight, then on a stopped engine
    foreach (core_offset[k])
      core_pulse_case(core_offset[k], core_width[k], core_edges[k], core_busy[k], core_lead[k], core_longer[k]);

    // register resets of fewer than four edges, with traffic, then on a stopped engine
    ptr_pct = 20;
    for (int i = 0; i < 40; i++)
      submit($urandom_range(1), fresh_lba(500), $urandom_range(16, 1));
    foreach (reg_offset[k]) begin
      if (!reg_busy[k] && ptr_pct > 0) begin
        ptr_pct = 0;
        wait_drained(8000);
      end
      if (!reg_busy[k])
        wait_stopped();
      reg_pulse_case(reg_offset[k], reg_width[k], reg_edges[k], reg_stage[k], reg_drop[k]);
    end
    wait_cycles(40);
    check_idle_registers(1'b1);

    // core reset with the SD side idle invents no task
    core_reset_pulse(10);
    wait_cycles(200);
    ctrl_write(2'b01);
    wait_cycles(300);
    if (fl_req_valid != 0)
      fail("flash request after a core reset with no task");
    check_idle_registers(1'b0);

    // SD reset held on an idle engine
    // Nothing moves once the crossings have settled, and the core clock must then stop.
    @(negedge sd_pad_clk);
    #0.3;
    sd_rst_n = 1'b0;
    wait_cycles(100);
    wait_stopped();
    repeat (200) begin
      @(negedge core_clk);
      if (ptr_rd_ready || ptr_wr_ready || sdd_tx_ready)
        fail("core clock running on an idle engine while sd_rst_n is held low");
    end
    #0.3;
    sd_rst_n = 1'b1;
    sd_wait(60);

    // transmit crossing after resets, with sdd_tx beats offered all along
    sdd_tx_junk = 1'b1;
    wait_cycles(100);
    sd_reset_pulse(-1);
    for (int gap = 4; gap <= 9; gap++)
      sd_reset_pulse(gap);

    // long last pulses, so that the SD reset ends well after the window that follows its fall
    sd_reset_pulse(-1, 16);
    for (int gap = 4; gap <= 9; gap++)
      sd_reset_pulse(gap, 16);

    // pulses shorter than an sd_clk cycle, alone and in the release of a longer one
    short_windows = tx_windows_checked;
    sd_short_pulse(-1, 0.05, 4.7);
    sd_short_pulse(-1, 0.3, 4.2);
    sd_short_pulse(-1, 1.0, 0.5);
    sd_short_pulse(-1, 1.7, 0.9);
    sd_short_pulse(-1, 2.0, 2.0);
    sd_short_pulse(-1, 3.0, 1.7);
    sd_short_pulse(-1, 3.9, 0.8);
    sd_short_pulse(-1, 4.5, 0.2);
    for (int gap = 0; gap <= 8; gap++)
      sd_short_pulse(gap, 0.3 + 0.4 * gap, 1.2);
    if (tx_windows_checked - short_windows < 17)
      fail($sformatf("%0d sdd_tx windows checked after the short SD resets, expected 17",
                     tx_windows_checked - short_windows));

    core_reset_pulse(10);
    wait_cycles(100);
    short_windows = tx_windows_checked;
    core_short_pulse(0.45, 0.4, 0, 1'b0);
    wait_cycles(100);
    if (tx_windows_checked != short_windows + 1)
      fail("no sdd_tx window checked after a core reset pulse shorter than a core_clk cycle");
    sdd_tx_junk = 1'b0;
    wait_cycles(20);
    core_reset_pulse(10);
    wait_cycles(100);
    if (tx_windows_checked < 8)
      fail($sformatf("%0d sdd_tx windows checked after the resets, expected 8", tx_windows_checked));
    if (tx_falls_checked < 50)
      fail($sformatf("%0d falls of sd_rst_n checked with sdd_tx beats offered, expected 50", tx_falls_checked));
    ctrl_write(2'b01);
    sd_reset_state();
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    sd_issue(13, 32'd0, 1'b0, value);

    // SD reset alone with a write transfer waiting for data
    sd_issue(44, 32'h0003_0001, 1'b0, value);
    sd_issue(45, 32'h0000_0240, 1'b0, value);
    sd_issue(47, 32'h0003_0000, 1'b0, value);
    sd_send_block(1'b0);
    wait_cycles(100);
    @(negedge sd_pad_clk);
    #0.3;
    sd_write_cut = 1'b1;
    abort_open(-1, 1'b1, 1'b1);
    sd_rst_n = 1'b0;
    #1.0;
    if (sd_host_pkg::live_cmd_oe || sd_host_pkg::live_dat_oe)
      fail("PHY transmit enable high with sd_rst_n low");
    sd_wait(8);
    abort_close(cycle);
    sd_reset_state();
    sd_error_maybe = 3;
    #0.3;
    sd_rst_n = 1'b1;
    sd_wait(4);
    sd_issue(13, 32'd0, 1'b0, value);
    wait_drained(8000);
    for (int k = 0; k < 4000 && tasks[sd_id[3]].outstanding > 0; k++)
      @(posedge core_clk);
    if (sd_write_beats != 512)
      fail($sformatf("%0d sdd_rx beats of the cut write transfer, expected 512", sd_write_beats));
    sd_wait(300);
    sd_retired(sd_id[3]);
    sd_error_maybe = 3;
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    wait_cycles(100);
    if (fl_req_valid != 0)
      fail("flash request after the SD reset with no task");
    check_idle_registers(1'b0);

    // write transfer after the SD reset
    sd_queue_task(2, 1'b0, 1, 32'h0000_0250);
    sd_issue(47, 32'h0002_0000, 1'b0, value);
    for (int b = 0; b < 8; b++)
      sd_send_block(1'b0);
    sd_settle(200);
    sd_issue(13, 32'd0, 1'b0, value);
    wait_drained(2000);
    check_idle_registers(1'b0);

    // SD tasks queued, or aborted, while an execute waits for CTRL.ENABLE after a core reset
    // An ERROR seen early in the SD reset cases above is spent by now.
    watchdog_ns = longint'($realtime) + 900000;
    sd_error_early = 1'b0;
    sd_held_queue();
    sd_held_abort(1'b1, 1'b0);
    sd_held_abort(1'b0, 1'b0);
    sd_held_abort(1'b1, 1'b1);

    // SD reset of an execute held for CTRL.ENABLE or behind a drop, and of an active write
    fl_latency_min = 10;
    fl_latency_max = 40;
    sd_reset_held_enable(1'b1);
    sd_reset_behind_drop();
    sd_reset_held_enable(1'b0);
    sd_reset_write_behind_fill();
  endtask

  // CORE RESET AT A PHASE OF CORE_CLK
  // In PCIe mode sd_rst_n falls and then core_rst_n, `offset` ns after a core_clk rise. The port
  // monitors judge every ready and valid output from the fall on.
  task automatic core_phase_case(input real offset);
    bit [2:0] offered;
    fl_latency_min = 4;
    fl_latency_max = 20;
    ptr_pct = 60;
    for (int i = 0; i < 24; i++)
      submit($urandom_range(1), fresh_lba(500), $urandom_range(4, 1));
    wait_cycles(50);
    @(negedge core_clk);
    sd_rst_n = 1'b0;
    @(posedge core_clk);
    #(offset);
    offered = {sq_valid, fl_cpl_valid != 0, ptr_rd_valid};
    core_rst_n = 1'b0;
    sq_pending.delete();
    ptr_pct = 0;
    wait_cycles(8);
    #0.4;
    core_rst_n = 1'b1;
    sd_reset_state();
    sd_wait(4);
    #0.3;
    sd_rst_n = 1'b1;
    if (verbose)
      $display("%0.1f ns: core_rst_n fell %0.3f ns after a core_clk rise with sq, fl_cpl, ptr_rd valid %b", $realtime,
               offset, offered);
    for (int k = 0; k < 3000 && stale_left > 0; k++)
      @(posedge core_clk);
    if (stale_left > 0)
      fail($sformatf("%0d flash completions from before the core reset were never taken", stale_left));
    sd_wait(20);
    check_idle_registers(1'b0);
    enter_pcie();
  endtask

  // REGISTER RESET WITH CSR_ACK HIGH
  // An ID read is acknowledged, and reg_rst_n falls `offset` ns after a reg_clk rise while
  // csr_req is still high. Firmware drops the request at the fall.
  task automatic reg_ack_case(input real offset);
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = cqe_pkg::REG_ID;
    do @(negedge reg_clk); while (!csr_ack);
    @(posedge reg_clk);
    #(offset);
    reg_rst_n = 1'b0;
    csr_req = 1'b0;
    repeat (5) @(posedge reg_clk);
    #0.5;
    reg_rst_n = 1'b1;
    while (reg_in_reset)
      @(posedge reg_clk);
    csr_read_check(cqe_pkg::REG_CTRL, 32'd3, 32'hffff_ffff);
  endtask

  // SD reset of four sd_clk cycles. A second one follows `gap` cycles after the first rises,
  // which puts it inside the first's crossing handshake for gaps of about 5 to 8. The last
  // pulse lasts `hold` sd_clk cycles.
  task automatic sd_reset_pulse(input int gap, input int hold = 4);
    for (int pulse = 0; pulse < (gap < 0 ? 1 : 2); pulse++) begin
      @(negedge sd_pad_clk);
      #0.3;
      sd_rst_n = 1'b0;
      sd_wait(pulse == 1 || gap < 0 ? hold : 4);
      #0.3;
      sd_rst_n = 1'b1;
      if (pulse == 0 && gap >= 0)
        sd_wait(gap);
    end
    sd_wait(60);
  endtask

  // SD reset from `offset` ns after an sd_clk rise for `width` ns, so that no sd_clk rise falls
  // inside it. With a `gap` of 0 or more it follows a pulse of four sd_clk cycles and starts
  // after the rise `gap` + 1 past that pulse's release, while the first reset may still be
  // ending.
  task automatic sd_short_pulse(input int gap, input real offset, input real width);
    real fall_ns;
    if (gap >= 0) begin
      @(negedge sd_pad_clk);
      #0.3;
      sd_rst_n = 1'b0;
      sd_wait(4);
      #0.3;
      sd_rst_n = 1'b1;
      repeat (gap) @(posedge sd_pad_clk);
    end
    @(posedge sd_pad_clk);
    #(offset);
    sd_rst_n = 1'b0;
    fall_ns = $realtime;
    #(width);
    sd_rst_n = 1'b1;
    if (sd_rise_last_ns >= fall_ns)
      fail($sformatf("sd_clk rose %0.3f ns into a short SD reset of %0.3f ns", sd_rise_last_ns - fall_ns, width));
    sd_wait(60);
  endtask

  // CORE RESETS OF FEWER THAN FOUR EDGES
  // The pin falls `offset` ns after a core_clk rise and stays low for `width` ns, over exactly
  // `edges` rises, so the synchronized reset lasts `edges` + 3 edges. A pointer read and write
  // are offered from the first cycle after the reset, and with `offer` set an entry is offered
  // from the fall.
  bit core_access_cut = 1'b0;           // register access open at the last fall of core_rst_n

  task automatic core_short_pulse(input real offset, input real width, input int edges, input bit offer);
    longint start;
    @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b0;
    start = cycle;
    core_access_cut = csr_req && !csr_ack;
    if (offer)
      submit(1'b0, fresh_lba(500), 4);
    #(width);
    core_rst_n = 1'b1;
    if (cycle - start != edges)
      fail($sformatf("core_rst_n pulse of %0.3f ns held %0d core_clk rises, expected %0d", width, cycle - start, edges));

    // pointer beats from the edge that ends the reset
    while (!(core_in_reset && core_rst_n && core_release == 1))
      @(posedge core_clk);
    #0.1;
    wake_tag = 8'($urandom);
    wake_index = 3'($urandom_range(7, 2));
    wake_offer[0] = 1'b1;
    wake_offer[1] = 1'b1;
  endtask

  // With `busy` set, entries, flash requests and pointer accesses are in flight at the fall,
  // otherwise the core clock has stopped. With `lead` of zero or more, an ID read starts
  // `lead` cycles before the pulse and must be done after the reset. The engine must then
  // show the state of any core reset and run new traffic. A `longer` reset of that many cycles
  // may come first, so that the pulse falls in its release and extends it.
  task automatic core_pulse_case(input real offset, input real width, input int edges, input bit busy, input int lead,
                                 input int longer);
    if (busy) begin
      ptr_pct = 20;
      for (int i = 0; i < 16; i++)
        submit($urandom_range(1), fresh_lba(500), $urandom_range(16, 1));
      wait_cycles(90);
    end else begin
      ptr_pct = 0;
      wait_cycles(20);
      wait_stopped();
    end
    if (longer > 0)
      core_reset_pulse(longer);
    if (lead >= 0)
      fork
        csr_read_check(cqe_pkg::REG_ID, cqe_pkg::ID_VALUE, 32'hffff_ffff);
        begin
          wait_cycles(lead);
          core_short_pulse(offset, width, edges, !busy);
          if (!core_access_cut)
            fail("the ID read was not in flight when core_rst_n fell");
        end
      join
    else
      core_short_pulse(offset, width, edges, !busy);
    ptr_pct = 0;

    // state after the reset
    for (int k = 0; k < 3000 && stale_left > 0; k++)
      @(posedge core_clk);
    if (stale_left > 0)
      fail($sformatf("%0d flash completions from before a short core reset were never taken", stale_left));
    wait_cycles(10);
    if (verbose)
      $display("%0.1f ns: core_rst_n low %0.3f ns from %0.3f ns after a rise, reset of %0d edges, %0d completions dropped, register read cut %0b",
               $realtime, width, offset, core_reset_edges, expected_dropped, lead >= 0 && core_access_cut);
    csr_read_check(cqe_pkg::REG_CTRL, 32'd0, 32'hffff_ffff);
    csr_read_check(6'h07, 32'd0, 32'hffff_ffff);
    check_idle_registers(1'b0);

    // new traffic
    enter_pcie();
    for (int i = 0; i < 8; i++)
      submit($urandom_range(1), fresh_lba(500), $urandom_range(16, 1));
    wait_drained(4000);
    check_idle_registers(1'b1);
  endtask

  // REGISTER RESETS OF FEWER THAN FOUR EDGES
  // The pin falls `offset` ns after a reg_clk rise for `width` ns, over exactly `edges` rises.
  // With `stage` of zero or more, an ID read is raised `stage` rises before that rise and is
  // still open at the fall. A held read must be done after the reset, and a read dropped at the
  // fall must never be acknowledged. A CTRL read follows, from the first cycle after the reset
  // when no read was open.
  task automatic reg_pulse_case(input real offset, input real width, input int edges, input int stage, input bit drop);
    longint start;
    if (stage >= 0) begin
      @(negedge reg_clk);
      csr_req = 1'b1;
      csr_write = 1'b0;
      csr_addr = cqe_pkg::REG_ID;
      repeat (stage) @(posedge reg_clk);
    end
    @(posedge reg_clk);
    #(offset);
    if (stage >= 0 && csr_ack)
      fail("the ID read was acknowledged before the register reset meant to cut it off");
    reg_rst_n = 1'b0;
    start = reg_cycle;
    if (drop)
      csr_req = 1'b0;
    #(width);
    reg_rst_n = 1'b1;
    if (reg_cycle - start != edges)
      fail($sformatf("reg_rst_n pulse of %0.3f ns held %0d reg_clk rises, expected %0d", width, reg_cycle - start, edges));
    while (!(reg_in_reset && reg_rst_n && reg_release == 2))
      @(posedge reg_clk);

    // access after the reset
    if (stage >= 0 && !drop) begin
      do @(negedge reg_clk); while (!csr_ack);
      if (csr_rdata != cqe_pkg::ID_VALUE)
        fail($sformatf("ID reads %h in the access held across a short register reset", csr_rdata));
      csr_req = 1'b0;
      do @(negedge reg_clk); while (csr_ack);
    end else if (drop) begin
      repeat (12) begin
        @(posedge reg_clk);
        if (csr_ack)
          fail("csr_ack rose for a register read that a short register reset cut off");
      end
    end
    csr_read_check(cqe_pkg::REG_CTRL, 32'd3, 32'hffff_ffff);
    if (verbose)
      $display("%0.1f ns: reg_rst_n low %0.3f ns from %0.3f ns after a rise, reset of %0d edges, read in flight from rise %0d %0s",
               $realtime, width, offset, reg_reset_edges, stage, stage < 0 ? "none" : drop ? "dropped" : "held");
  endtask

  task automatic sd_queue_task(input int number, input bit read, input int blocks, input logic [31:0] lba);
    logic [31:0] value;
    sd_issue(44, {1'b0, read, 9'd0, 5'(number), 16'(blocks)}, 1'b0, value);
    sd_issue(45, lba, 1'b0, value);
  endtask

  // Executes a queued task and moves its data on DAT.
  task automatic sd_run_task(input int number);
    logic [31:0] value;
    bit read = sd_read_dir[number];
    int blocks = sd_blocks[number];
    sd_issue(read ? 46 : 47, {11'd0, 5'(number), 16'd0}, 1'b0, value);
    for (int b = 0; b < 8 * blocks; b++)
      if (read)
        sd_receive_block();
      else
        sd_send_block(1'b0);
    sd_settle(100);
  endtask

  // The card ends a cut-off transfer on DAT once its task has retired.
  task automatic sd_dat_quiet();
    int idle = 0;
    for (int k = 0; k < 20000 && idle < 32; k++) begin
      @(negedge sd_pad_clk);
      idle = sd_host_pkg::card_dat_oe ? 0 : idle + 1;
    end
    if (idle < 32)
      fail("card still drives DAT long after its transfer was aborted");
  endtask

  // DAT released for 8 clocks after a transfer was cut
  task automatic sd_dat_idle();
    int idle = 0;
    for (int k = 0; k < 4000 && idle < 8; k++) begin
      @(negedge sd_pad_clk);
      idle = sd_host_pkg::card_dat_oe ? 0 : idle + 1;
    end
    if (idle < 8)
      fail("card still drives DAT 4000 clocks after CMD43 cut its read");
  endtask

  // CORE RESET WITH SD TASKS ON THE CARD
  // Each case leaves tasks `old` (read) and `old` + 1 (write) queued on the card when the core
  // reset falls. The pulse lasts 12 cycles, or 0.4 ns between two core_clk rises.
  task automatic sd_core_pulse(input bit short_pulse);
    if (short_pulse)
      core_short_pulse(0.45, 0.4, 0, 1'b0);
    else
      core_reset_pulse(12);
  endtask

  // After the reset has reached the SD front end the card holds no task: ERROR once, no transfer
  // and every queue-status bit clear. The aborted tasks leave the core registers alone.
  task automatic sd_reset_judge();
    logic [31:0] value;
    for (int k = 0; k < 3000 && stale_left > 0; k++)
      @(posedge core_clk);
    if (stale_left > 0)
      fail($sformatf("%0d flash completions from before the core reset were never taken", stale_left));
    sd_wait_reach();
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    check_idle_registers(1'b0);
  endtask

  // A read executed before CTRL.ENABLE sends nothing on DAT, because no data can exist for it.
  task automatic sd_held_read_quiet();
    logic [31:0] value;
    for (int k = 0; k < 400; k++) begin
      @(negedge sd_pad_clk);
      if (sd_host_pkg::card_dat_oe)
        fail("card drives DAT for a read executed after a core reset, before CTRL.ENABLE");
    end
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
  endtask

  // Task `old` + 2 reads one 4 KiB block and is cut at nibble `cut` of SD block `block`. With
  // `keep` above zero the DMA neighbor goes on offering the rest of its data for that many
  // cycles after the reset. The cut number is queued again and executed before CTRL.ENABLE.
  task automatic sd_reset_read_cut(input int old, input bit short_pulse, input int block, input int cut, input int keep);
    logic [31:0] value;
    logic [31:0] base = 32'h0000_4000 + 32'(old) * 32'h40;

    sd_queue_task(old, 1'b1, 2, base);
    sd_queue_task(old + 1, 1'b0, 1, base + 32'h10);
    sd_queue_task(old + 2, 1'b1, 1, base + 32'h20);
    sd_issue(46, {11'd0, 5'(old + 2), 16'd0}, 1'b0, value);
    for (int b = 0; b < block; b++)
      sd_receive_block();

    tx_keep_cycles = keep;
    fork
      sd_read_cut(cut);
      begin
        wait (sd_cut_request);
        sd_cut_request = 1'b0;
        sd_core_pulse(short_pulse);
      end
    join
    tx_keep_cycles = 0;
    wait (!tx_keep_pending);
    sd_reset_judge();

    sd_queue_task(old + 2, 1'b1, 1, base + 32'h30);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    sd_issue(46, {11'd0, 5'(old + 2), 16'd0}, 1'b0, value);
    sd_held_read_quiet();
    ctrl_write(2'b01);
    for (int b = 0; b < 8; b++)
      sd_receive_block();
    sd_settle(100);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    wait_drained(2000);
    check_idle_registers(1'b0);
  endtask

  // Task `old` + 2 writes one 4 KiB block and is cut at nibble `cut` of SD block `block`. The host
  // goes on sending two more blocks, as it would until its time-out. With `enable_early` set
  // CTRL.ENABLE is written between them, and task `old` is then queued again as a write and
  // run. Otherwise the cut number is queued again and executed before CTRL.ENABLE.
  task automatic sd_reset_write_cut(input int old, input bit short_pulse, input int block, input int cut,
                                    input bit enable_early);
    logic [31:0] value;
    logic [31:0] base = 32'h0000_4000 + 32'(old) * 32'h40;
    int          number = enable_early ? old : old + 2;
    int          sent = 0;

    sd_queue_task(old, 1'b1, 2, base);
    sd_queue_task(old + 1, 1'b0, 1, base + 32'h10);
    sd_queue_task(old + 2, 1'b0, 1, base + 32'h20);
    sd_issue(47, {11'd0, 5'(old + 2), 16'd0}, 1'b0, value);
    for (int b = 0; b < block; b++)
      sd_send_block(1'b0);

    fork
      sd_send_dead_block(cut);
      begin
        wait (sd_cut_request);
        sd_cut_request = 1'b0;
        sd_core_pulse(short_pulse);
      end
    join
    sd_send_dead_block(-1);
    if (enable_early) begin
      for (int k = 0; k < 3000 && stale_left > 0; k++)
        @(posedge core_clk);
      ctrl_write(2'b01);
    end
    sd_send_dead_block(-1);
    sd_reset_judge();

    sd_queue_task(number, 1'b0, 1, base + 32'h30);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    sd_issue(47, {11'd0, 5'(number), 16'd0}, 1'b0, value);
    if (enable_early) begin
      for (int b = 0; b < 8; b++)
        sd_send_block(1'b0);
    end else begin
      // The card may take the blocks of a held write or hold DAT0 busy, so CTRL.ENABLE is
      // written after three blocks or a time-out, whichever comes first.
      sd_issue(13, 32'd0, 1'b0, value);
      fork
        for (int b = 0; b < 8; b++) begin
          sd_send_block(1'b0);
          sent++;
        end
        begin
          for (int k = 0; k < 4000 && sent < 3; k++)
            @(negedge sd_pad_clk);
          ctrl_write(2'b01);
        end
      join
    end
    sd_settle(100);
    if (sd_rx_beats[sd_id[number]] != 512)
      fail($sformatf("%0d sdd_rx beats of the first write after a core reset cut another, expected 512",
                     sd_rx_beats[sd_id[number]]));
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    wait_drained(2000);
    check_idle_registers(1'b0);
  endtask

  // A first core reset clears CTRL.ENABLE, so that task `old` (read) or `old` + 1 (write) is
  // executed and held when the second falls. The held number is illegal to execute until it is
  // queued again, and issues no flash request once CTRL.ENABLE is set. With `clock_stop` set the
  // host stops sd_clk over the second reset, which then reaches the SD front end on the 4th
  // sd_clk rise after the restart.
  task automatic sd_reset_held(input int old, input bit short_pulse, input bit read, input bit clock_stop);
    logic [31:0] value;
    logic [31:0] base = 32'h0000_4000 + 32'(old) * 32'h40;
    int          number = read ? old : old + 1;
    logic [31:0] execute = {11'd0, 5'(number), 16'd0};

    sd_core_pulse(!short_pulse);
    for (int k = 0; k < 3000 && stale_left > 0; k++)
      @(posedge core_clk);
    sd_queue_task(old, 1'b1, 1, base);
    sd_queue_task(old + 1, 1'b0, 1, base + 32'h10);
    sd_issue(read ? 46 : 47, execute, 1'b0, value);
    if (read)
      sd_held_read_quiet();
    else begin
      sd_issue(13, 32'd0, 1'b0, value);
      sd_issue(13, 32'h0000_8000, 1'b0, value);
    end

    if (clock_stop) begin
      sd_clock_on = 1'b0;
      wait_cycles(20);
    end
    sd_core_pulse(short_pulse);
    if (clock_stop) begin
      wait_cycles(300);
      sd_clock_on = 1'b1;
    end
    if (read) begin
      sd_wait_reach();
      sd_dat_forbidden = 1'b1;
    end
    sd_reset_judge();
    sd_issue(read ? 46 : 47, execute, 1'b0, value);
    sd_issue(13, 32'd0, 1'b0, value);
    ctrl_write(2'b01);
    wait_cycles(600);

    sd_queue_task(number, read, 1, base + 32'h20);
    sd_issue(read ? 46 : 47, execute, 1'b0, value);
    for (int b = 0; b < 8; b++)
      if (read)
        sd_receive_block();
      else
        sd_send_block(1'b0);
    sd_settle(100);
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    wait_drained(2000);
    check_idle_registers(1'b0);
  endtask

  task automatic test_sd_queue();
    logic [31:0] value;
    watchdog_ns = 300000;
    ctrl_write(2'b01);
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);

    // CRC status token timing of each block of a 4 KiB write
    sd_queue_task(1, 1'b0, 1, 32'h0000_1000);
    sd_issue(47, 32'h0001_0000, 1'b0, value);
    for (int b = 0; b < 8; b++)
      sd_send_block(1'b0);
    if (tokens_checked != 8)
      fail($sformatf("%0d CRC status tokens judged for the 8 blocks of a write", tokens_checked));
    sd_settle(200);
    sd_issue(13, 32'd0, 1'b0, value);

    // write task, sdd_rx_ready toggling and one short stall
    sd_queue_task(5, 1'b0, 1, 32'h0000_1235);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    sd_issue(47, 32'h0005_0000, 1'b0, value);
    sd_issue(13, 32'd0, 1'b0, value);
    sdd_rx_ready_pct = 60;
    for (int b = 0; b < 8; b++) begin
      if (b == 3) begin
        rx_stall_nibble = 900;
        rx_stall_ns = 250.0;
      end
      sd_send_block(1'b0);
      if (b == 4)
        sd_issue(13, 32'd0, 1'b0, value);
    end
    sd_settle(200);
    sdd_rx_ready_pct = 100;
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    sd_issue(13, 32'd0, 1'b0, value);

    // read task, READY_FOR_DATA low before its data
    sd_queue_task(7, 1'b1, 1, 32'h0000_2002);
    sd_queue_task(8, 1'b0, 2, 32'h0000_2000);
    fl_ready_mask = 4'h0;
    sd_issue(46, 32'h0007_0000, 1'b0, value);
    sd_issue(13, 32'd0, 1'b0, value);
    fl_ready_mask = 4'hf;
    for (int b = 0; b < 8; b++)
      sd_receive_block();
    sd_settle(100);
    sd_issue(13, 32'h0000_8000, 1'b0, value);

    // abort of a write task whose data never came
    sd_issue(47, 32'h0008_0000, 1'b0, value);
    sd_wait(30);
    sd_issue(43, 32'h0008_0002, 1'b0, value);
    sd_settle(400);
    if (sd_write_beats != 1024)
      fail($sformatf("%0d sdd_rx beats of the aborted write transfer, expected 1024", sd_write_beats));
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    wait_drained(2000);
    check_idle_registers(1'b0);

    // abort of a read task in the middle of its data
    sd_queue_task(9, 1'b1, 2, 32'h0000_3000);
    sd_issue(46, 32'h0009_0000, 1'b0, value);
    for (int b = 0; b < 3; b++)
      sd_receive_block();
    sd_issue(43, 32'h0009_0002, 1'b0, value);
    sd_settle(400);
    sd_dat_quiet();
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);

    // abort of a read after a write task retired during its transfer
    sd_queue_task(11, 1'b0, 1, 32'h0000_3100);
    sd_queue_task(12, 1'b1, 2, 32'h0000_3200);
    fl_hold = 1'b1;
    sd_issue(47, 32'h000b_0000, 1'b0, value);
    for (int b = 0; b < 8; b++)
      sd_send_block(1'b0);
    sd_issue(46, 32'h000c_0000, 1'b0, value);
    fl_hold = 1'b0;
    sd_receive_block();
    sd_receive_block();
    if (!tasks[sd_id[11]].finished)
      fail("write task still open during the read transfer");
    sd_issue(43, 32'h000c_0002, 1'b0, value);
    sd_settle(400);
    sd_dat_quiet();
    sd_issue(13, 32'd0, 1'b0, value);

    // the next read carries its own data only
    sd_queue_task(10, 1'b1, 1, 32'h0000_3001);
    sd_issue(46, 32'h000a_0000, 1'b0, value);
    for (int b = 0; b < 8; b++)
      sd_receive_block();
    sd_settle(100);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    wait_drained(2000);
    check_idle_registers(1'b0);

    // core resets with SD tasks queued, executing with data on DAT, or executed and held
    watchdog_ns = 1000000;
    sd_reset_read_cut(14, 1'b0, 1, 300, 6000);
    sd_reset_write_cut(17, 1'b1, 2, 500, 1'b0);
    sd_reset_write_cut(20, 1'b0, 1, 100, 1'b1);

    // CMD43 of a new write whose data never came
    sd_queue_task(2, 1'b0, 1, 32'h0000_4f00);
    sd_issue(47, 32'h0002_0000, 1'b0, value);
    sd_wait(30);
    sd_issue(43, 32'h0002_0002, 1'b0, value);
    sd_settle(400);
    if (sd_write_beats != 512)
      fail($sformatf("%0d sdd_rx beats of a write aborted after a core reset cut another, expected 512", sd_write_beats));
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    wait_drained(2000);
    check_idle_registers(1'b0);

    sd_reset_read_cut(23, 1'b1, 5, 1000, 0);

    // ABORT of a new read in the middle of its data
    sd_queue_task(3, 1'b1, 1, 32'h0000_4f10);
    sd_issue(46, 32'h0003_0000, 1'b0, value);
    sd_receive_block();
    sd_receive_block();
    abort_write(tasks[sd_id[3]].tag, 1'b0);
    sd_error_maybe = 2;
    sd_dat_quiet();
    sd_settle(400);
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    wait_drained(2000);
    check_idle_registers(1'b0);

    sd_reset_held(26, 1'b0, 1'b1, 1'b0);
    sd_reset_held(28, 1'b1, 1'b0, 1'b1);

    // SD reset with a new write waiting for data
    sd_queue_task(4, 1'b0, 1, 32'h0000_4f20);
    sd_issue(47, 32'h0004_0000, 1'b0, value);
    sd_send_block(1'b0);
    wait_cycles(100);
    @(negedge sd_pad_clk);
    #0.3;
    sd_write_cut = 1'b1;
    abort_open(-1, 1'b1, 1'b1);
    sd_rst_n = 1'b0;
    sd_wait(8);
    abort_close(cycle);
    sd_reset_state();
    sd_error_maybe = 3;
    #0.3;
    sd_rst_n = 1'b1;
    sd_wait(4);
    sd_issue(13, 32'd0, 1'b0, value);
    for (int k = 0; k < 4000 && tasks[sd_id[4]].outstanding > 0; k++)
      @(posedge core_clk);
    if (sd_write_beats != 512)
      fail($sformatf("%0d sdd_rx beats of the write cut by the SD reset, expected 512", sd_write_beats));
    sd_wait(300);
    sd_retired(sd_id[4]);
    sd_error_maybe = 3;
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    wait_drained(2000);
    check_idle_registers(1'b0);

    // switch to PCIe with a new write waiting for data
    sd_queue_task(5, 1'b0, 1, 32'h0000_4f30);
    sd_issue(47, 32'h0005_0000, 1'b0, value);
    sd_send_block(1'b0);
    sd_send_block(1'b0);
    wait_cycles(60);
    sd_write_cut = 1'b1;
    abort_open(-1, 1'b1, 1'b1);
    enter_pcie();
    abort_close(cycle);
    if (sd_write_beats != 512)
      fail($sformatf("%0d sdd_rx beats of the write cut by the switch, expected 512", sd_write_beats));
    for (int k = 0; k < 4000 && tasks[sd_id[5]].outstanding > 0; k++)
      @(posedge core_clk);
    sd_retired(sd_id[5]);
    wait_drained(2000);
    check_idle_registers(1'b1);

    // back to SD mode through a core reset with the SD reset
    @(posedge core_clk);
    #0.3;
    sd_rst_n = 1'b0;
    core_rst_n = 1'b0;
    wait_cycles(12);
    #0.4;
    core_rst_n = 1'b1;
    sd_reset_state();
    sd_wait(4);
    #0.3;
    sd_rst_n = 1'b1;
    sd_wait(60);
    ctrl_write(2'b01);
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    check_idle_registers(1'b0);

    // scan mode forces the transmit enables off
    fork
      begin
        automatic logic [31:0] unused;
        sd_command(13, 32'd0, 1'b0, 1'b1, unused);
      end
      begin
        wait (sd_host_pkg::live_cmd_oe);
        #0.5;
        scan_mode = 1'b1;
        #0.5;
        if (sd_host_pkg::live_cmd_oe || sd_host_pkg::live_dat_oe)
          fail("PHY transmit enable high with scan_mode high");
        if (errors == 0)
          $display("BENCH PASS");
        $finish;
      end
    join
  endtask

  task automatic test_sd_errors();
    logic [31:0] value;
    watchdog_ns = 200000;
    ctrl_write(2'b01);
    sd_issue(13, 32'd0, 1'b1, value);
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(2, 32'h1234_5678, 1'b0, value);
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(55, 32'd0, 1'b0, value);
    sd_issue(45, 32'h10, 1'b0, value);
    sd_issue(13, 32'd0, 1'b0, value);
    sd_queue_task(3, 1'b0, 1, 32'h0000_0100);
    sd_issue(44, 32'h0003_0002, 1'b0, value);
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(46, 32'h0003_0000, 1'b0, value);
    sd_issue(46, 32'h0004_0000, 1'b0, value);
    sd_issue(47, 32'h0009_0000, 1'b0, value);
    sd_issue(44, 32'h0003_0001, 1'b1, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    sd_issue(13, 32'd0, 1'b0, value);

    // CRC16 error on the first block, then an abort of all tasks
    fl_error_pct = 100;
    sd_issue(47, 32'h0003_0000, 1'b0, value);
    sd_send_block(1'b1);
    sd_send_block(1'b0);
    sd_issue(43, 32'h0000_0001, 1'b0, value);
    sd_settle(600);
    if (sd_write_beats != 512)
      fail($sformatf("%0d sdd_rx beats of the aborted write transfer, expected 512", sd_write_beats));
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    sd_issue(13, 32'd0, 1'b0, value);
    wait_drained(2000);
    check_idle_registers(1'b0);

    // ABORT register on a write task in the middle of its data
    fl_error_pct = 0;
    sd_queue_task(4, 1'b0, 2, 32'h0000_0200);
    sd_queue_task(6, 1'b0, 1, 32'h0000_0300);
    sd_issue(47, 32'h0004_0000, 1'b0, value);
    for (int b = 0; b < 3; b++)
      sd_send_block(1'b0);
    for (int k = 0; k < 2000 && !tasks[sd_id[4]].tag_known; k++)
      @(posedge core_clk);
    if (!tasks[sd_id[4]].tag_known)
      fail("no flash request of the SD write task");
    abort_write(tasks[sd_id[4]].tag, 1'b0);
    sd_error_maybe = 2;
    sd_send_discarded_block();

    // the next write waits behind DAT0 busy and carries no filler
    sd_issue(47, 32'h0006_0000, 1'b0, value);
    for (int b = 0; b < 8; b++)
      sd_send_block(1'b0);
    sd_settle(400);
    if (sd_rx_beats[sd_id[4]] != 1024 || sd_rx_beats[sd_id[6]] != 512)
      fail($sformatf("%0d and %0d sdd_rx beats of the write cut by ABORT and the next write, expected 1024 and 512",
                     sd_rx_beats[sd_id[4]], sd_rx_beats[sd_id[6]]));
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    wait_drained(2000);
    check_idle_registers(1'b0);

    // sdd_rx stall past the receive crossing, over the end of block 2
    sd_queue_task(13, 1'b0, 1, 32'h0000_0400);
    sd_issue(47, 32'h000d_0000, 1'b0, value);
    for (int b = 0; b < 8; b++) begin
      if (b == 2) begin
        rx_stall_nibble = 700;
        rx_stall_ns = 2500.0;
        rx_stall_loses = 1'b1;
      end
      sd_send_block(1'b0);
    end
    sd_settle(400);
    if (sd_rx_beats[sd_id[13]] != 512)
      fail($sformatf("%0d sdd_rx beats of the write stalled on sdd_rx, expected 512", sd_rx_beats[sd_id[13]]));
    sd_issue(13, 32'd0, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    wait_drained(2000);
    check_idle_registers(1'b0);

    // every task number keeps its own direction
    for (int t = 0; t < 32; t++)
      sd_queue_task(t, t % 2 == 1, $urandom_range(16, 1), $urandom);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    for (int t = 0; t < 32; t++)
      sd_issue(t % 2 == 1 ? 47 : 46, {11'd0, 5'(t), 16'd0}, 1'b0, value);
    sd_issue(13, 32'h0000_8000, 1'b0, value);
    wait_drained(2000);
    check_idle_registers(1'b0);
  endtask

  task automatic test_mode_switch();
    logic [31:0] value;
    logic [31:0] status;
    watchdog_ns = 100000;
    ctrl_write(2'b01);

    // pointer ports on an idle engine in SD mode
    wake_sweep(1'b0);

    // write with data missing, requests on every port, read data offered on sdd_tx
    sd_queue_task(1, 1'b1, 2, 32'h0000_0040);
    sd_queue_task(2, 1'b0, 4, 32'h0000_0080);
    sd_issue(47, 32'h0002_0000, 1'b0, value);
    sd_send_block(1'b0);
    sd_send_block(1'b0);
    sd_send_block(1'b0);
    wait_cycles(60);
    for (int p = 0; p < 4; p++)
      if (answers[p].size() == 0)
        fail($sformatf("no SD write request in flight on port %0d", p));
    sdd_tx_junk = 1'b1;

    // stop sd_clk in the middle of a response, then switch
    fork
      begin
        automatic logic [31:0] unused;
        sd_command(13, 32'd0, 1'b0, 1'b1, unused);
      end
      begin
        wait (sd_host_pkg::live_cmd_oe);
        #7.0;
        sd_clock_on = 1'b0;
      end
    join_any
    wait_cycles(30);
    sd_write_cut = 1'b1;
    abort_open(-1, 1'b1, 1'b1);
    ctrl_write(2'b11);
    #1.0;
    if (sd_host_pkg::live_cmd_oe || sd_host_pkg::live_dat_oe)
      fail("PHY transmit enable high after CTRL.PCIE with sd_clk stopped");
    for (int k = 0; k < 400; k++) begin
      status_read(status);
      if (status[0])
        break;
      if (k == 399)
        fail($sformatf("switch to PCIe never finished with sd_clk stopped (STATUS %h)", status));
    end
    abort_close(cycle);
    if (sdd_tx_dropped == 0)
      fail("sdd_tx beats not taken during the switch");
    if (sd_write_beats != 2048)
      fail($sformatf("%0d sdd_rx beats of the cut write transfer, expected 2048", sd_write_beats));
    for (int k = 0; k < 4000 && tasks[sd_id[2]].outstanding > 0; k++)
      @(posedge core_clk);
    sd_retired(sd_id[2]);
    sdd_tx_junk = 1'b0;

    // NVMe traffic afterwards
    fl_latency_min = 4;
    fl_latency_max = 40;
    for (int i = 0; i < 80; i++) begin
      while (sq_pending.size() > 4)
        @(posedge core_clk);
      submit($urandom_range(1), fresh_lba(300), $urandom_range(16, 1));
    end
    wait_drained(6000);

    // pointer and SD data ports on an idle engine in PCIe mode
    wake_sweep(1'b1);
    check_idle_registers(1'b1);
  endtask

  // MAIN
  initial begin
    #0.001;
    bring_up();
    case (test_name)
      "workload":     test_workload();
      "idle":         test_idle();
      "latency":      test_latency();
      "overlap":      test_overlap();
      "table_full":   test_table_full();
      "sd_queue":     test_sd_queue();
      "sd_errors":    test_sd_errors();
      "mode_switch":  test_mode_switch();
      "abort":        test_abort();
      "backpressure": test_backpressure();
      "resets":       test_resets();
      "registers":    test_registers();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

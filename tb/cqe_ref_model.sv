`timescale 1ns/1ps
package cqe_ref_model;

  localparam int DEPTH = cqe_pkg::ORDER_DEPTH;

  // TASK RECORD
  class cqe_task;
    int          id;
    bit          sd;
    bit          write;
    bit          legal;                 // issues flash requests
    logic [7:0]  fixed_status;          // status of an illegal entry
    logic [39:0] lba;
    int          blocks;
    int          cid;
    int          sd_number;
    bit [15:0]   requested;
    bit [15:0]   completed;
    int          outstanding;
    bit          flash_error;
    bit          tag_known;
    int          tag;
    int          slot;
    int          abort_state;           // 0 none, 1 abort in flight, 2 abort taken
    bit          finished;              // last flash completion taken
    longint      finish_cycle;
    bit          finished_before_abort;
    bit          reported;              // completion or status update seen
    logic [7:0]  reported_status;
    int          predecessors[$];
    logic [63:0] prp1;
    logic [63:0] prp2;
    longint      last_beat_cycle;
    longint      first_request_cycle;
    bit          first_request_seen;
    longint      abort_cycle;
    int          late_requests[4];
    function new(int id);
      this.id = id;
      first_request_cycle = -1;
      finish_cycle = -1;
      slot = -1;
      tag = -1;
    endfunction
  endclass

  // STATE
  cqe_task tasks[int];
  int      next_id = 0;
  int      tag_owner[256];
  int      slot_owner[64];
  int      cid_owner[int];
  longint  retired = 0;                 // tasks that reported since core reset
  longint  flash_errors = 0;
  longint  dropped = 0;
  string   last_error = "";

  function automatic void init();
    tasks.delete();
    cid_owner.delete();
    foreach (tag_owner[i]) tag_owner[i] = -1;
    foreach (slot_owner[i]) slot_owner[i] = -1;
    retired = 0;
    flash_errors = 0;
    dropped = 0;
  endfunction

  // Block addresses wrap modulo 2^40, so a range may run from the top of the space to block 0.
  function automatic bit overlaps(cqe_task a, cqe_task b);
    logic [39:0] b_from_a = b.lba - a.lba;
    logic [39:0] a_from_b = a.lba - b.lba;
    return b_from_a < 40'(a.blocks) || a_from_b < 40'(b.blocks);
  endfunction

  // ADMISSION
  function automatic int admit(bit sd, bit write, bit legal, logic [7:0] fixed_status, logic [39:0] lba,
                               int blocks, int cid, int sd_number, logic [63:0] prp1, logic [63:0] prp2,
                               longint cycle);
    cqe_task t = new(next_id);
    next_id++;
    t.sd = sd;
    t.write = write;
    t.legal = legal;
    t.fixed_status = fixed_status;
    t.lba = lba;
    t.blocks = blocks;
    t.cid = cid;
    t.sd_number = sd_number;
    t.prp1 = prp1;
    t.prp2 = prp2;
    t.last_beat_cycle = cycle;
    if (legal) begin
      foreach (tasks[i]) begin
        cqe_task e = tasks[i];
        if (!e.legal || e.finished || e.reported)
          continue;
        if (!e.write && !write)
          continue;
        if (overlaps(e, t))
          t.predecessors.push_back(e.id);
      end
    end else begin
      t.finished = 1'b1;
      t.finish_cycle = cycle;
    end
    tasks[t.id] = t;
    if (!sd)
      cid_owner[cid] = t.id;
    return t.id;
  endfunction

  function automatic bit cid_in_use(int cid);
    return cid_owner.exists(cid);
  endfunction

  function automatic int active_legal();
    int n = 0;
    foreach (tasks[i])
      if (tasks[i].legal && !tasks[i].finished && !tasks[i].reported)
        n++;
    return n;
  endfunction

  function automatic bit lba_in_use(logic [39:0] lba);
    foreach (tasks[i])
      if (tasks[i].lba == lba && !tasks[i].reported)
        return 1'b1;
    return 1'b0;
  endfunction

  // FLASH REQUEST
  // Finds the task of a request word, checks every field and the ordering rule, and records the block.
  function automatic int flash_request(int port, logic [63:0] word, longint first_valid_cycle, longint cycle);
    logic [39:0] address = word[39:0];
    int index = int'(word[45:42]);
    int tag = int'(word[55:48]);
    int slot = int'(word[61:56]);
    int found = -1;
    last_error = "";
    if (address[1:0] != port[1:0]) begin
      $sformat(last_error, "request %h on port %0d: address bits 1:0 name port %0d", word, port, address[1:0]);
      return -1;
    end
    if (word[47:46] != 2'b00 || word[63:62] != 2'b00) begin
      $sformat(last_error, "request %h: reserved bits set", word);
      return -1;
    end
    if (slot >= DEPTH) begin
      $sformat(last_error, "request %h: slot %0d beyond ORDER_DEPTH", word, slot);
      return -1;
    end
    foreach (tasks[i]) begin
      cqe_task t = tasks[i];
      if (!t.legal || t.reported || t.finished)
        continue;
      if (t.lba + 40'(index) != address || index >= t.blocks)
        continue;
      if (t.write != word[40] || t.sd != word[41])
        continue;
      if (t.tag_known && (t.tag != tag || t.slot != slot))
        continue;
      if (!t.tag_known && tag_owner[tag] >= 0)
        continue;
      found = t.id;
      break;
    end
    if (found < 0) begin
      $sformat(last_error, "request %h on port %0d (address %h index %0d tag %0d slot %0d write %0d sd %0d) belongs to no active task",
               word, port, address, index, tag, slot, word[40], word[41]);
      foreach (tasks[i]) begin
        cqe_task t = tasks[i];
        if (t.legal && t.lba + 40'(index) == address)
          last_error = {last_error, $sformatf("; task %0d lba %h blocks %0d write %0d tag %0d slot %0d requested %h completed %h finished %0d reported %0d",
                                              t.id, t.lba, t.blocks, t.write, t.tag, t.slot, t.requested, t.completed, t.finished, t.reported)};
      end
      return -1;
    end
    begin
      cqe_task t = tasks[found];
      if (t.requested[index]) begin
        $sformat(last_error, "task %0d block %0d requested twice (request %h)", t.id, index, word);
        return -1;
      end
      // The output register and a skid stage of a port may still hold requests of an aborted task.
      if (t.abort_state == 2 && first_valid_cycle > t.abort_cycle) begin
        t.late_requests[port]++;
        if (t.late_requests[port] > 2) begin
          $sformat(last_error, "task %0d issued block %0d on port %0d from its queue after its abort was taken (request %h)",
                   t.id, index, port, word);
          return -1;
        end
      end
      if (!t.tag_known) begin
        if (slot_owner[slot] >= 0 && slot_owner[slot] != t.id) begin
          $sformat(last_error, "task %0d took slot %0d still held by task %0d", t.id, slot, slot_owner[slot]);
          return -1;
        end
        t.tag_known = 1'b1;
        t.tag = tag;
        t.slot = slot;
        tag_owner[tag] = t.id;
        slot_owner[slot] = t.id;
      end
      foreach (t.predecessors[k]) begin
        cqe_task p;
        if (!tasks.exists(t.predecessors[k]))
          continue;
        p = tasks[t.predecessors[k]];
        if (p.abort_state != 0 && p.outstanding == 0)
          continue;
        if (!p.finished || p.finish_cycle >= first_valid_cycle) begin
          $sformat(last_error, "ordering: task %0d (blocks %h to %h) issued block %0d (request %h, valid from cycle %0d) before task %0d (blocks %h to %h), whose range overlaps its own, finished (cycle %0d)",
                   t.id, t.lba, t.lba + 40'(t.blocks - 1), index, word, first_valid_cycle, p.id, p.lba,
                   p.lba + 40'(p.blocks - 1), p.finish_cycle);
          return -1;
        end
      end
      if (!t.first_request_seen || first_valid_cycle < t.first_request_cycle) begin
        t.first_request_seen = 1'b1;
        t.first_request_cycle = first_valid_cycle;
      end
      t.requested[index] = 1'b1;
      t.outstanding++;
    end
    return found;
  endfunction

  // FLASH COMPLETION
  function automatic void flash_completion(int id, int index, bit error, longint cycle);
    cqe_task t = tasks[id];
    t.completed[index] = 1'b1;
    t.outstanding--;
    if (error) begin
      t.flash_error = 1'b1;
      flash_errors++;
    end
    if (t.abort_state == 0 && t.completed == ((17'h1 << t.blocks) - 1)) begin
      t.finished = 1'b1;
      t.finish_cycle = cycle;
      t.finished_before_abort = 1'b1;
      release_owners(t);
    end else if (t.abort_state == 1 && t.completed == ((17'h1 << t.blocks) - 1)) begin
      t.finished = 1'b1;
      t.finish_cycle = cycle;
      release_owners(t);
    end
  endfunction

  function automatic void release_owners(cqe_task t);
    if (t.tag_known) begin
      if (tag_owner[t.tag] == t.id)
        tag_owner[t.tag] = -1;
      if (slot_owner[t.slot] == t.id)
        slot_owner[t.slot] = -1;
    end
  endfunction

  // ABORT
  // Window opens when the register write starts and closes at its acknowledge.
  function automatic void abort_open(int tag, bit all, bit sd_only);
    foreach (tasks[i]) begin
      cqe_task t = tasks[i];
      if (t.reported || t.finished || !t.legal)
        continue;
      if (sd_only && !t.sd)
        continue;
      if (all || (t.tag_known && t.tag == tag))
        t.abort_state = 1;
    end
  endfunction

  function automatic void abort_close(longint cycle);
    foreach (tasks[i]) begin
      cqe_task t = tasks[i];
      if (t.abort_state == 1 && !t.finished) begin
        t.abort_state = 2;
        t.abort_cycle = cycle;
        if (t.outstanding == 0)
          release_owners(t);
      end
    end
  endfunction

  // An aborted task whose last issued request completes gives up its tag and slot.
  function automatic void abort_settle(int id);
    cqe_task t = tasks[id];
    if (t.abort_state == 2 && t.outstanding == 0)
      release_owners(t);
  endfunction

  // NVME COMPLETION
  function automatic bit nvme_completion(logic [127:0] data, longint cycle);
    int cid = int'(data[111:96]);
    logic [7:0] status = data[120:113];
    cqe_task t;
    bit aborted_ok;
    bit own_ok;
    logic [7:0] own;
    last_error = "";
    if (data[95:0] != 96'd0 || data[112] != 1'b0 || data[126:121] != 6'd0) begin
      $sformat(last_error, "completion %h: reserved fields not zero", data);
      return 1'b0;
    end
    if (!cid_owner.exists(cid)) begin
      $sformat(last_error, "completion %h: CID %h names no outstanding entry", data, cid);
      return 1'b0;
    end
    t = tasks[cid_owner[cid]];
    if (!t.legal)
      own = t.fixed_status;
    else
      own = t.flash_error ? cqe_pkg::SC_TRANSFER : cqe_pkg::SC_SUCCESS;
    own_ok = t.legal ? (t.finished && t.abort_state != 2) || t.finished_before_abort : 1'b1;
    aborted_ok = t.legal && t.abort_state != 0 && !t.finished_before_abort && t.outstanding == 0;
    if (!((status == own && own_ok) || (status == cqe_pkg::SC_ABORTED && aborted_ok))) begin
      $sformat(last_error, "completion CID %h (task %0d): status %h, expected %h%s (finished %0d outstanding %0d abort %0d)",
               cid, t.id, status, own, aborted_ok ? " or 07" : "", t.finished, t.outstanding, t.abort_state);
      return 1'b0;
    end
    if (data[127] != (status == cqe_pkg::SC_INVALID_OP || status == cqe_pkg::SC_INVALID_FIELD)) begin
      $sformat(last_error, "completion CID %h: DNR %0d for status %h", cid, data[127], status);
      return 1'b0;
    end
    // An aborted task is released once its own requests are done, whatever it waits on.
    foreach (t.predecessors[k]) begin
      cqe_task p;
      if (!tasks.exists(t.predecessors[k]))
        continue;
      p = tasks[t.predecessors[k]];
      if (!p.reported && !p.sd && p.abort_state == 0 && status != cqe_pkg::SC_ABORTED) begin
        $sformat(last_error, "completion CID %h (task %0d) before that of task %0d it waits on", cid, t.id, p.id);
        return 1'b0;
      end
    end
    t.reported = 1'b1;
    t.reported_status = status;
    release_owners(t);
    cid_owner.delete(cid);
    retired++;
    return 1'b1;
  endfunction

  // SD RETIREMENT, SEEN THROUGH THE QUEUE STATUS
  function automatic void sd_retired(int id);
    cqe_task t = tasks[id];
    t.reported = 1'b1;
    release_owners(t);
    retired++;
  endfunction

  // CORE RESET
  function automatic void core_reset();
    init();
  endfunction

  // END OF RUN
  function automatic bit all_done(bit sd_too);
    last_error = "";
    foreach (tasks[i]) begin
      cqe_task t = tasks[i];
      if (t.sd && !sd_too)
        continue;
      if (!t.reported) begin
        $sformat(last_error, "task %0d (CID %h, lba %h, %0d blocks, requested %h, completed %h, abort %0d) never completed",
                 t.id, t.cid, t.lba, t.blocks, t.requested, t.completed, t.abort_state);
        return 1'b0;
      end
      if (t.legal && t.abort_state != 2 && t.reported_status != cqe_pkg::SC_ABORTED &&
          t.requested != ((17'h1 << t.blocks) - 1) && !t.sd) begin
        $sformat(last_error, "task %0d: blocks requested %h of %0d", t.id, t.requested, t.blocks);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

endpackage

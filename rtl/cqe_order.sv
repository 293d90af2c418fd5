// Ordering table: overlap check, allocation, dispatch and release of the active tasks.
module cqe_order
  import cqe_pkg::*;
#(
  parameter int DEPTH = ORDER_DEPTH
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             core_idle,      // the root gate may hold the next edge

  // DESCRIPTOR
  input  logic                             desc_valid,
  input  logic [TAG_W-1:0]                 desc_tag,
  input  logic [LBA_W-1:0]                 desc_lba,
  input  logic [BLOCKS_W-1:0]              desc_blocks,
  input  logic                             desc_write,
  input  logic                             desc_sd,

  // CREDITS
  output logic                             credit_avail,
  input  logic                             credit_take,

  // RELEASE
  output logic                             rel_valid,
  input  logic                             rel_ready,
  output logic [TAG_W-1:0]                 rel_tag,
  output logic                             rel_sd,
  output logic [1:0]                       rel_status,

  // ABORT
  input  logic                             abort_valid,
  input  logic [TAG_W-1:0]                 abort_tag,
  input  logic                             abort_all,
  input  logic                             abort_sd_only,
  input  logic                             admit_aborted,  // abort of all tasks before decode, read with desc_valid
  input  logic                             sd_stop,        // new SD tasks are aborted at allocation
  output logic                             abort_q_valid,
  output logic                             abort_q_all,
  output logic                             abort_q_sd_only,
  output logic                             desc_aborted,   // task in the descriptor cycle named by an abort

  // DISPATCH
  input  logic                             split_free,
  output logic                             disp_valid,
  output logic [SLOT_W-1:0]                disp_slot,
  output logic [TAG_W-1:0]                 disp_tag,
  output logic [LBA_W-1:0]                 disp_lba,
  output logic [BLOCKS_W-1:0]              disp_blocks,
  output logic                             disp_write,
  output logic                             disp_sd,

  // REQUEST COUNT EVENTS
  input  logic                             inc_valid,
  input  logic [SLOT_W-1:0]                inc_slot,
  input  logic [2:0]                       inc_count,
  input  logic                             done_valid,
  input  logic [SLOT_W-1:0]                done_slot,
  input  logic [7:0]                       dec_valid,      // 3:0 completions, 7:4 queue-head skips
  input  logic [7:0][SLOT_W-1:0]           dec_slot,
  input  logic [3:0]                       dec_error,

  // ENTRY STATE
  output logic [DEPTH-1:0]                 entry_valid,
  output logic [DEPTH-1:0][TAG_W-1:0]      entry_tag,
  output logic [DEPTH-1:0]                 entry_aborted,
  output logic [DEPTH-1:0]                 entry_pending,

  // STATUS
  output logic [7:0]                       active_count,
  output logic [7:0]                       credit_count,
  output logic                             admit_pending,
  output logic                             sd_active,
  output logic                             abort_busy,
  output logic [31:0]                      task_count,
  output logic                             busy
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // PREFIX OR, LOG DEPTH
  function automatic logic [DEPTH-1:0] prefix_or(input logic [DEPTH-1:0] vector);
    prefix_or = vector;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      prefix_or = prefix_or | (prefix_or << step);
    end
  endfunction

  // LOWEST SET BIT
  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] vector);
    lowest = vector & ~(prefix_or(vector) << 1);
  endfunction

  // ROUND-ROBIN PICK
  function automatic logic [DEPTH-1:0] pick(input logic [DEPTH-1:0] vector, input logic [DEPTH-1:0] above);
    logic [DEPTH-1:0] upper;
    upper = vector & above;
    pick = (|upper) ? lowest(upper) : lowest(vector);
  endfunction

  // ONE-HOT TO INDEX
  function automatic logic [SLOT_W-1:0] encode(input logic [DEPTH-1:0] onehot);
    encode = '0;
    for (int i = 0; i < DEPTH; i++) begin
      encode = encode | ({SLOT_W{onehot[i]}} & SLOT_W'(i));
    end
  endfunction

  // ENTRIES
  logic [DEPTH-1:0]                  valid;
  logic [DEPTH-1:0][LBA_W-1:0]       start_lba;
  logic [DEPTH-1:0][4:0]             end_low;        // start_lba[3:0] + blocks - 1
  logic [DEPTH-1:0][TAG_W-1:0]       tag;
  logic [DEPTH-1:0][BLOCKS_W-1:0]    blocks;
  logic [DEPTH-1:0]                  write;
  logic [DEPTH-1:0]                  sd;
  logic [DEPTH-1:0]                  nonzero;
  logic [DEPTH-1:0][DEPTH-1:0]       wait_mask;
  logic [DEPTH-1:0]                  dispatched;
  logic [DEPTH-1:0]                  aborted;
  logic [DEPTH-1:0]                  flash_error;
  logic [DEPTH-1:0]                  split_done;
  logic [DEPTH-1:0]                  releasing;
  logic [DEPTH-1:0][4:0]             count;

  // NEW TASK
  logic                              check_valid;    // check cycle 1
  logic                              alloc_valid;    // check cycle 2
  logic [LBA_W-1:0]                  new_start;
  logic [LBA_W-5:0]                  new_group_minus; // start_lba[39:4] - 1, modulo 2^36
  logic [LBA_W-5:0]                  new_group_plus;  // start_lba[39:4] + 1, modulo 2^36
  logic [4:0]                        new_end_low;
  logic [TAG_W-1:0]                  new_tag;
  logic [BLOCKS_W-1:0]               new_blocks;
  logic                              new_write;
  logic                              new_sd;
  logic                              new_nonzero;
  logic [DEPTH-1:0]                  hits;
  logic [DEPTH-1:0]                  free_onehot;
  logic [SLOT_W-1:0]                 free_slot;

  // RELEASE
  logic [DEPTH-1:0]                  rel_onehot;
  logic                              rel_fire;
  logic [DEPTH-1:0]                  released;
  logic [DEPTH-1:0]                  rel_candidates;
  logic [DEPTH-1:0]                  rel_pick;
  logic                              rel_load;

  // COUNTERS
  logic [COUNT_W-1:0]                credits;
  logic [COUNT_W-1:0]                admitted;       // credits taken, not yet allocated
  logic [COUNT_W-1:0]                active;

  // ABORT
  logic [TAG_W-1:0]                  abort_q_tag;

  // HELD ENTRY
  logic                              held_valid;
  logic [DEPTH-1:0]                  held_onehot;
  logic [SLOT_W-1:0]                 held_slot;
  logic [TAG_W-1:0]                  held_tag;
  logic [LBA_W-1:0]                  held_lba;
  logic [BLOCKS_W-1:0]               held_blocks;
  logic                              held_write;
  logic                              held_sd;

  // ROUND-ROBIN STATE
  logic [DEPTH-1:0]                  disp_above;     // entries above the last pick
  logic [DEPTH-1:0]                  rel_above;

  assign rel_fire = rel_valid & rel_ready;
  assign released = rel_onehot & {DEPTH{rel_fire}};

  // DESCRIPTOR REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      alloc_valid <= 1'b0;
    end else begin
      check_valid <= desc_valid;
      alloc_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      new_start   <= desc_lba;
      new_group_minus <= desc_lba[LBA_W-1:4] - 1'b1;
      new_group_plus  <= desc_lba[LBA_W-1:4] + 1'b1;
      new_end_low     <= {1'b0, desc_lba[3:0]} + desc_blocks - 5'd1;
      new_tag     <= desc_tag;
      new_blocks  <= desc_blocks;
      new_write   <= desc_write;
      new_sd      <= desc_sd;
      new_nonzero <= |desc_blocks;
    end
  end

  // OVERLAP CHECK
  // Tasks span at most 16 blocks, so two ranges can meet only when their 16-block groups are equal or
  // adjacent. Three group equalities and 5-bit compares replace two 40-bit magnitude compares per entry.
  // Group numbers wrap like the block addresses, so the top group and group 0 are adjacent.
  logic [DEPTH-1:0] overlap;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic same_group;
      logic new_above;
      logic new_below;
      logic range_meets;
      same_group = new_start[LBA_W-1:4] == start_lba[i][LBA_W-1:4];
      new_above = new_group_minus == start_lba[i][LBA_W-1:4];
      new_below = new_group_plus == start_lba[i][LBA_W-1:4];
      range_meets = (same_group & ({1'b0, start_lba[i][3:0]} <= new_end_low) & ({1'b0, new_start[3:0]} <= end_low[i]))
                  | (new_above & ({1'b1, new_start[3:0]} <= end_low[i]))
                  | (new_below & ({1'b1, start_lba[i][3:0]} <= new_end_low));
      overlap[i] = valid[i]
                 & nonzero[i]
                 & new_nonzero
                 & (write[i] | new_write)
                 & range_meets;
    end
  end

  // An entry released in either check cycle is masked out, so no wait bit is left on a freed slot.
  always_ff @(posedge clk) begin
    if (check_valid) begin
      hits        <= overlap & ~released;
      free_onehot <= lowest(~valid);
      free_slot   <= encode(lowest(~valid));
    end
  end

  // ABORT BEFORE ALLOCATION
  // The task has no entry yet, so the registered pulse is matched in the descriptor cycle and in
  // check cycle 1 and held for allocation. The pulse of the allocation cycle is matched one cycle
  // early, before its register, to keep the tag compare off the direct dispatch path.
  logic desc_abort_match;
  logic new_abort_match;
  logic next_abort_match;
  logic new_abort_held;

  assign desc_abort_match = abort_q_valid
                          & (abort_q_all | (abort_q_tag == desc_tag))
                          & (~abort_q_sd_only | desc_sd);
  assign new_abort_match  = abort_q_valid
                          & (abort_q_all | (abort_q_tag == new_tag))
                          & (~abort_q_sd_only | new_sd);
  assign next_abort_match = abort_valid
                          & (abort_all | (abort_tag == new_tag))
                          & (~abort_sd_only | new_sd);
  assign desc_aborted = admit_aborted | desc_abort_match;

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      new_abort_held <= desc_aborted;
    end else if (check_valid) begin
      new_abort_held <= new_abort_held | new_abort_match | next_abort_match;
    end
  end

  // ALLOCATION
  logic [DEPTH-1:0] new_wait;
  logic             new_aborted;

  assign new_wait = hits & ~released;
  assign new_aborted = new_nonzero & ((sd_stop & new_sd) | new_abort_held);

  // DISPATCH PICK
  // A ready entry is picked into the held register a cycle before the splitter can take it, so the
  // splitter loads only from flops. The held entry stays out of the next pick until it has left.
  logic [DEPTH-1:0]    wait_empty;
  logic [DEPTH-1:0]    eligible;
  logic [DEPTH-1:0]    candidates;
  logic [DEPTH-1:0]    next_onehot;
  logic [TAG_W-1:0]    next_tag;
  logic [LBA_W-1:0]    next_lba;
  logic [BLOCKS_W-1:0] next_blocks;
  logic                next_write;
  logic                next_sd;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      wait_empty[i] = ~|wait_mask[i];
    end
  end

  assign eligible = valid & ~dispatched & ~aborted & nonzero & wait_empty;
  assign candidates = eligible & ~held_onehot;
  assign next_onehot = pick(candidates, disp_above);

  always_comb begin
    next_tag    = '0;
    next_lba    = '0;
    next_blocks = '0;
    next_write  = 1'b0;
    next_sd     = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      next_tag    = next_tag    | ({TAG_W{next_onehot[i]}} & tag[i]);
      next_lba    = next_lba    | ({LBA_W{next_onehot[i]}} & start_lba[i]);
      next_blocks = next_blocks | ({BLOCKS_W{next_onehot[i]}} & blocks[i]);
      next_write  = next_write  | (next_onehot[i] & write[i]);
      next_sd     = next_sd     | (next_onehot[i] & sd[i]);
    end
  end

  // HOLD AND DROP
  // An abort of the held entry, already in its flag or in the registered pulse of this cycle, drops
  // it rather than dispatching it. The entry is then released as aborted before dispatch.
  logic                held_abort_match;
  logic                held_drop;
  logic                held_load;

  assign held_abort_match = abort_q_valid
                          & (abort_q_all | (abort_q_tag == held_tag))
                          & (~abort_q_sd_only | held_sd);
  assign held_drop = held_valid & (|(held_onehot & aborted) | held_abort_match);
  // An empty register does not load while core_idle is high, so that it stays still on
  // the edges that the root gate holds back. No entry is ready then, because the table's
  // busy flag was low in the cycle before. The registered flag keeps the candidate OR off
  // the enables of the held fields, which sit on the dispatch path.
  assign held_load = held_valid ? (held_drop | split_free) : ~core_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      held_onehot <= '0;
    end else if (held_load) begin
      held_valid  <= |candidates;
      held_onehot <= next_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (held_load) begin
      held_slot   <= encode(next_onehot);
      held_tag    <= next_tag;
      held_lba    <= next_lba;
      held_blocks <= next_blocks;
      held_write  <= next_write;
      held_sd     <= next_sd;
    end
  end

  // The priority mask is registered, so that its prefix stays off the pick path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_above <= '0;
    end else if (held_load && |candidates) begin
      disp_above <= prefix_or(next_onehot) << 1;
    end
  end

  // HAND-OFF
  logic                table_fire;
  logic                direct_fire;
  logic [DEPTH-1:0]    dispatch_set;

  assign table_fire = held_valid & ~held_drop & split_free;

  // A task that waits on nothing goes to the splitter in its allocation cycle if no entry is held.
  assign direct_fire = alloc_valid
                     & new_nonzero
                     & ~|new_wait
                     & ~new_aborted
                     & split_free
                     & ~held_valid;

  assign dispatch_set = ({DEPTH{table_fire}} & held_onehot) | ({DEPTH{direct_fire}} & free_onehot);

  assign disp_valid  = table_fire | direct_fire;
  assign disp_slot   = held_valid ? held_slot : free_slot;
  assign disp_tag    = held_valid ? held_tag : new_tag;
  assign disp_lba    = held_valid ? held_lba : new_start;
  assign disp_blocks = held_valid ? held_blocks : new_blocks;
  assign disp_write  = held_valid ? held_write : new_write;
  assign disp_sd     = held_valid ? held_sd : new_sd;

  // REQUEST COUNT EVENTS
  logic [DEPTH-1:0][2:0] inc_amount;
  logic [DEPTH-1:0][3:0] dec_amount;
  logic [DEPTH-1:0]      count_load;
  logic [DEPTH-1:0]      error_set;
  logic [DEPTH-1:0]      done_set;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      inc_amount[i] = (inc_valid && inc_slot == SLOT_W'(i)) ? inc_count : 3'd0;
      dec_amount[i] = '0;
      error_set[i]  = 1'b0;
      for (int k = 0; k < 8; k++) begin
        dec_amount[i] = dec_amount[i] + 4'(dec_valid[k] && dec_slot[k] == SLOT_W'(i));
      end
      for (int k = 0; k < 4; k++) begin
        error_set[i] = error_set[i] | (dec_valid[k] & dec_error[k] & (dec_slot[k] == SLOT_W'(i)));
      end
      done_set[i]   = done_valid && done_slot == SLOT_W'(i);
      count_load[i] = (inc_amount[i] != 3'd0) || (dec_amount[i] != 4'd0);
    end
  end

  // FINISHED ENTRIES
  logic [DEPTH-1:0] finished;
  logic [DEPTH-1:0] abort_set;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      finished[i] = (count[i] == 5'd0) & (split_done[i] | (aborted[i] & ~dispatched[i]));
    end
  end

  // A task whose last completion was taken before or with the abort keeps its own status.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      abort_set[i] = abort_q_valid
                   & valid[i]
                   & ~finished[i]
                   & (abort_q_all | (abort_q_tag == tag[i]))
                   & (~abort_q_sd_only | sd[i]);
    end
  end

  // ABORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_q_valid <= 1'b0;
    end else begin
      abort_q_valid <= abort_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_valid) begin
      abort_q_tag     <= abort_tag;
      abort_q_all     <= abort_all;
      abort_q_sd_only <= abort_sd_only;
    end
  end

  // ENTRY CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid       <= '0;
      dispatched  <= '0;
      aborted     <= '0;
      flash_error <= '0;
      split_done  <= '0;
      releasing   <= '0;
      count       <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (alloc_valid && free_onehot[i]) begin
          valid[i]       <= 1'b1;
          dispatched[i]  <= direct_fire;
          aborted[i]     <= new_aborted;
          flash_error[i] <= 1'b0;
          split_done[i]  <= ~new_nonzero;
          releasing[i]   <= 1'b0;
        end else begin
          if (released[i]) begin
            valid[i]     <= 1'b0;
            releasing[i] <= 1'b0;
          end
          if (dispatch_set[i]) begin
            dispatched[i] <= 1'b1;
          end
          if (abort_set[i]) begin
            aborted[i] <= 1'b1;
          end
          if (error_set[i]) begin
            flash_error[i] <= 1'b1;
          end
          if (done_set[i]) begin
            split_done[i] <= 1'b1;
          end
          if (rel_load && rel_pick[i]) begin
            releasing[i] <= 1'b1;
          end
        end
        if (count_load[i]) begin
          count[i] <= count[i] + 5'(inc_amount[i]) - 5'(dec_amount[i]);
        end
      end
    end
  end

  // WAIT MASKS
  // Masks of free entries are never read, so they get no reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (alloc_valid && free_onehot[i]) begin
        wait_mask[i] <= new_wait;
      end else if (rel_fire) begin
        wait_mask[i] <= wait_mask[i] & ~rel_onehot;
      end
    end
  end

  // ENTRY DATA
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (alloc_valid && free_onehot[i]) begin
        start_lba[i] <= new_start;
        end_low[i]   <= new_end_low;
        tag[i]       <= new_tag;
        blocks[i]    <= new_blocks;
        write[i]     <= new_write;
        sd[i]        <= new_sd;
        nonzero[i]   <= new_nonzero;
      end
    end
  end

  // RELEASE SELECT
  assign rel_candidates = valid & ~releasing & finished;
  assign rel_pick = pick(rel_candidates, rel_above);
  assign rel_load = (~rel_valid | rel_ready) & |rel_candidates;

  assign rel_above = prefix_or(rel_onehot) << 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid  <= 1'b0;
      rel_onehot <= '0;
    end else begin
      rel_valid <= (rel_valid & ~rel_ready) | (|rel_candidates);
      if (rel_load) begin
        rel_onehot <= rel_pick;
      end
    end
  end

  logic [TAG_W-1:0] pick_tag;
  logic             pick_sd;
  logic             pick_aborted;
  logic             pick_error;

  always_comb begin
    pick_tag     = '0;
    pick_sd      = 1'b0;
    pick_aborted = 1'b0;
    pick_error   = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      pick_tag     = pick_tag | ({TAG_W{rel_pick[i]}} & tag[i]);
      pick_sd      = pick_sd | (rel_pick[i] & sd[i]);
      pick_aborted = pick_aborted | (rel_pick[i] & aborted[i]);
      pick_error   = pick_error | (rel_pick[i] & flash_error[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rel_load) begin
      rel_tag    <= pick_tag;
      rel_sd     <= pick_sd;
      rel_status <= pick_aborted ? REL_ABORTED : (pick_error ? REL_FLASH : REL_OK);
    end
  end

  // CREDITS AND COUNTERS
  logic [COUNT_W-1:0] credits_next;

  assign credits_next = credits - COUNT_W'(credit_take) + COUNT_W'(rel_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits      <= COUNT_W'(DEPTH);
      credit_avail <= 1'b0;
      admitted     <= '0;
      active       <= '0;
      task_count   <= '0;
    end else begin
      if (credit_take || rel_fire) begin
        credits <= credits_next;
      end
      credit_avail <= credits_next != '0;
      if (credit_take || alloc_valid) begin
        admitted <= admitted + COUNT_W'(credit_take) - COUNT_W'(alloc_valid);
      end
      if (alloc_valid || rel_fire) begin
        active <= active + COUNT_W'(alloc_valid) - COUNT_W'(rel_fire);
      end
      if (rel_fire) begin
        task_count <= task_count + 32'd1;
      end
    end
  end

  // OUTPUTS
  assign entry_valid   = valid;
  assign entry_tag     = tag;
  assign entry_aborted = aborted;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_pending[i] = count[i] != 5'd0;
    end
  end

  assign active_count  = 8'(active);
  assign credit_count  = 8'(credits);
  assign admit_pending = admitted != '0;
  assign sd_active     = |(valid & sd);
  assign abort_busy    = abort_q_valid | |(valid & aborted);
  assign busy          = |valid | check_valid | alloc_valid | rel_valid | admit_pending | abort_q_valid;

  // ASSERTIONS
  logic [DEPTH-1:0] stale_wait;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      stale_wait[i] = valid[i] & |(wait_mask[i] & ~valid);
    end
  end

  check_then_allocate: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(check_valid) || (alloc_valid && !(|(valid & free_onehot))));

  visible_after_allocation: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(alloc_valid) || |(valid & free_onehot));

  no_wait_on_free_slot: assert property (@(posedge clk) disable iff (!rst_n)
    stale_wait == '0);

  held_entry_waiting: assert property (@(posedge clk) disable iff (!rst_n)
    held_valid ? |(held_onehot & valid & ~dispatched) : held_onehot == '0);

  no_candidate_while_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !(core_idle && |candidates));

endmodule

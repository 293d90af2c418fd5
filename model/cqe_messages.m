const
  TAGS: 2;
  ENTRIES: 2;
  PORTS: 2;
  BLOCKS: 3;                              -- block addresses 0 to 2
  MAX_LENGTH: 2;
  QUEUE_DEPTH: 2;
  FLASH_DEPTH: 2;
  STATUS_DEPTH: 1;                        -- SD status queue toward the crossing

  -- Fault switch for the expected-failure run. An aborted task writes off its
  -- queued requests at once and the queue head skips them without a count.
  FAULT_ABORT_FORGETS_QUEUED: false;

type
  tag_t: 0..TAGS-1;
  entry_t: 0..ENTRIES-1;
  port_t: 0..PORTS-1;
  block_t: 0..BLOCKS-1;
  length_t: 1..MAX_LENGTH;
  split_t: 0..MAX_LENGTH;
  count_t: 0..QUEUE_DEPTH*PORTS+FLASH_DEPTH*PORTS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  flash_index_t: 0..FLASH_DEPTH-1;
  flash_count_t: 0..FLASH_DEPTH;
  credit_t: 0..ENTRIES;
  fifo_index_t: 0..TAGS-1;
  fifo_count_t: 0..TAGS;
  status_count_t: 0..STATUS_DEPTH;
  completions_t: 0..2;

  task_state_t: enum {
    TASK_FREE,                            -- tag on the free list
    TASK_ADMITTED,                        -- credit and tag taken, descriptor in flight
    TASK_WAITING,                         -- entry allocated, waiting on older tasks
    TASK_RUNNING,                         -- dispatched to the splitter
    TASK_RELEASED                         -- entry freed, release in flight to completion
  };

  mode_t: enum { MODE_SD, MODE_SWITCHING, MODE_PCIE };

  task_t: record
    state: task_state_t;
    sd: boolean;
    write: boolean;
    start: block_t;
    length: length_t;
    slot: entry_t;
    split: split_t;                       -- blocks handed to the port queues
    count: count_t;                       -- requests counted against the task
    aborted: boolean;
    older: array [tag_t] of boolean;      -- reference order: tasks admitted before this one
    completions: completions_t;           -- NVMe completions sent
  end;

  entry_rec_t: record
    valid: boolean;
    tag: tag_t;
    wait: array [entry_t] of boolean;
  end;

  queue_t: record
    count: queue_count_t;
    tag: array [queue_index_t] of tag_t;
  end;

  flash_t: record
    count: flash_count_t;
    tag: array [flash_index_t] of tag_t;
  end;

  fifo_t: record
    count: fifo_count_t;
    tag: array [fifo_index_t] of tag_t;
  end;

var
  mode: mode_t;
  sd_clock: boolean;                      -- false once the host stops sd_clk
  sd_command_pending: boolean;            -- execute in the command crossing
  sd_status_count: status_count_t;
  credit: credit_t;
  task: array [tag_t] of task_t;
  entry: array [entry_t] of entry_rec_t;
  port_queue: array [port_t] of queue_t;
  flash: array [port_t] of flash_t;
  descriptor_fifo: fifo_t;                -- admission to ordering table
  release_fifo: fifo_t;                   -- ordering table to completion

-- HELPERS

function active(t: tag_t): boolean;
begin
  return task[t].state = TASK_ADMITTED
       | task[t].state = TASK_WAITING
       | task[t].state = TASK_RUNNING;
end;

function port_of(b: block_t): port_t;
begin
  return b % PORTS;
end;

function last_block(t: tag_t): block_t;
begin
  return task[t].start + task[t].length - 1;
end;

function conflict(a: tag_t; b: tag_t): boolean;
begin
  return task[a].start <= last_block(b)
       & task[b].start <= last_block(a)
       & (task[a].write | task[b].write);
end;

function free_entries(): credit_t;
var n: credit_t;
begin
  n := 0;
  for e: entry_t do
    if !entry[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

procedure fifo_push(var f: fifo_t; t: tag_t);
begin
  assert f.count < TAGS "fifo overflow";
  f.tag[f.count] := t;
  f.count := f.count + 1;
end;

procedure fifo_pop(var f: fifo_t);
begin
  for i: fifo_index_t do
    if i + 1 < f.count then
      f.tag[i] := f.tag[i + 1];
    endif;
  endfor;
  f.count := f.count - 1;
  undefine f.tag[f.count];
end;

procedure queue_pop(p: port_t);
begin
  for i: queue_index_t do
    if i + 1 < port_queue[p].count then
      port_queue[p].tag[i] := port_queue[p].tag[i + 1];
    endif;
  endfor;
  port_queue[p].count := port_queue[p].count - 1;
  undefine port_queue[p].tag[port_queue[p].count];
end;

procedure flash_remove(p: port_t; i: flash_index_t);
begin
  for j: flash_index_t do
    if j >= i & j + 1 < flash[p].count then
      flash[p].tag[j] := flash[p].tag[j + 1];
    endif;
  endfor;
  flash[p].count := flash[p].count - 1;
  undefine flash[p].tag[flash[p].count];
end;

procedure free_tag(t: tag_t);
begin
  undefine task[t];
  task[t].state := TASK_FREE;
  for u: tag_t do
    if u != t & !isundefined(task[u].older[t]) then
      task[u].older[t] := false;
    endif;
  endfor;
end;

function queued(t: tag_t): count_t;
var n: count_t;
begin
  n := 0;
  for p: port_t do
    for i: queue_index_t do
      if i < port_queue[p].count then
        if port_queue[p].tag[i] = t then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  return n;
end;

function issued(t: tag_t): count_t;
var n: count_t;
begin
  n := 0;
  for p: port_t do
    for i: flash_index_t do
      if i < flash[p].count then
        if flash[p].tag[i] = t then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  return n;
end;

procedure mark_aborted(t: tag_t);
begin
  if active(t) & !task[t].aborted then
    task[t].aborted := true;
    if FAULT_ABORT_FORGETS_QUEUED & task[t].state = TASK_RUNNING then
      task[t].count := task[t].count - queued(t);
    endif;
  endif;
end;

-- START

startstate "reset in SD mode"
begin
  mode := MODE_SD;
  sd_clock := true;
  sd_command_pending := false;
  sd_status_count := 0;
  credit := ENTRIES;
  for t: tag_t do
    undefine task[t];
    task[t].state := TASK_FREE;
  endfor;
  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
  endfor;
  for p: port_t do
    undefine port_queue[p];
    port_queue[p].count := 0;
    undefine flash[p];
    flash[p].count := 0;
  endfor;
  undefine descriptor_fifo;
  descriptor_fifo.count := 0;
  undefine release_fifo;
  release_fifo.count := 0;
end;

-- SD HOST

rule "SD host sends an execute"
  mode = MODE_SD & sd_clock & !sd_command_pending
==>
begin
  sd_command_pending := true;
end;

rule "SD host takes a status update"
  sd_clock & sd_status_count > 0 & mode = MODE_SD
==>
begin
  sd_status_count := sd_status_count - 1;
end;

rule "host stops sd_clk"
  sd_clock
==>
begin
  sd_clock := false;
end;

-- ADMISSION

-- The precomputed free tag is the lowest free one, so the tag choice is fixed.
ruleset start: block_t; length: length_t; write: boolean do
  rule "admit"
    credit > 0
    & start + length - 1 < BLOCKS
    & ((mode = MODE_SD & sd_command_pending) | mode = MODE_PCIE)
    & exists t: tag_t do task[t].state = TASK_FREE endexists
  ==>
  var t: tag_t;
  begin
    t := 0;
    while task[t].state != TASK_FREE do t := t + 1; endwhile;

    credit := credit - 1;
    task[t].state := TASK_ADMITTED;
    task[t].sd := mode = MODE_SD;
    task[t].write := write;
    task[t].start := start;
    task[t].length := length;
    task[t].split := 0;
    task[t].count := 0;
    task[t].aborted := false;
    task[t].completions := 0;
    for u: tag_t do
      task[t].older[u] := u != t & active(u);
    endfor;

    if mode = MODE_SD then
      sd_command_pending := false;
    endif;
    fifo_push(descriptor_fifo, t);
  end;
endruleset;

-- ORDERING TABLE

rule "allocate"
  descriptor_fifo.count > 0
==>
var t: tag_t;
var slot: entry_t;
begin
  t := descriptor_fifo.tag[0];
  assert task[t].state = TASK_ADMITTED "descriptor for a tag that is not admitted";
  assert exists e: entry_t do !entry[e].valid endexists "allocation found the table full";

  slot := 0;
  while entry[slot].valid do slot := slot + 1; endwhile;

  entry[slot].valid := true;
  entry[slot].tag := t;
  for e: entry_t do
    entry[slot].wait[e] := entry[e].valid & e != slot & conflict(entry[e].tag, t);
  endfor;
  task[t].state := TASK_WAITING;
  task[t].slot := slot;
  fifo_pop(descriptor_fifo);
end;

ruleset t: tag_t do
  rule "dispatch"
    task[t].state = TASK_WAITING
    & !task[t].aborted
    & forall e: entry_t do !entry[task[t].slot].wait[e] endforall
  ==>
  begin
    task[t].state := TASK_RUNNING;
  end;
endruleset;

-- A task retires when nothing is counted against it and the splitter is done.
ruleset t: tag_t do
  rule "release"
    (task[t].state = TASK_WAITING & task[t].aborted)
    | (task[t].state = TASK_RUNNING
       & task[t].count = 0
       & (task[t].aborted | task[t].split = task[t].length))
  ==>
  var slot: entry_t;
  begin
    slot := task[t].slot;
    undefine entry[slot];
    entry[slot].valid := false;
    for e: entry_t do
      if entry[e].valid then
        entry[e].wait[slot] := false;
      endif;
    endfor;
    credit := credit + 1;
    task[t].state := TASK_RELEASED;
    fifo_push(release_fifo, t);
  end;
endruleset;

-- SPLITTER AND PORT QUEUES

ruleset t: tag_t do
  rule "split one block"
    task[t].state = TASK_RUNNING
    & !task[t].aborted
    & task[t].split < task[t].length
    & port_queue[port_of(task[t].start + task[t].split)].count < QUEUE_DEPTH
  ==>
  var p: port_t;
  begin
    p := port_of(task[t].start + task[t].split);
    port_queue[p].tag[port_queue[p].count] := t;
    port_queue[p].count := port_queue[p].count + 1;
    task[t].count := task[t].count + 1;
    task[t].split := task[t].split + 1;
  end;
endruleset;

ruleset p: port_t do
  rule "queue head"
    port_queue[p].count > 0
    & (flash[p].count < FLASH_DEPTH | task[port_queue[p].tag[0]].aborted)
  ==>
  var t: tag_t;
  begin
    t := port_queue[p].tag[0];
    assert task[t].state = TASK_RUNNING "queued request of a task that is not running";

    if task[t].aborted then
      if !FAULT_ABORT_FORGETS_QUEUED then
        task[t].count := task[t].count - 1;
      endif;
    else
      for u: tag_t do
        if task[t].older[u] then
          assert !active(u) | !conflict(u, t) "request issued before an older overlapping task retired";
        endif;
      endfor;
      flash[p].tag[flash[p].count] := t;
      flash[p].count := flash[p].count + 1;
    endif;
    queue_pop(p);
  end;
endruleset;

-- FLASH PORTS

ruleset p: port_t; i: flash_index_t do
  rule "flash completion"
    i < flash[p].count
  ==>
  var t: tag_t;
  begin
    t := flash[p].tag[i];
    assert task[t].state = TASK_RUNNING & task[t].count > 0 "flash completion for a task with nothing outstanding";
    task[t].count := task[t].count - 1;
    flash_remove(p, i);
  end;
endruleset;

-- COMPLETION

rule "completion"
  release_fifo.count > 0
  & (!task[release_fifo.tag[0]].sd
     | mode != MODE_SD
     | sd_status_count < STATUS_DEPTH)
==>
var t: tag_t;
begin
  t := release_fifo.tag[0];
  assert task[t].state = TASK_RELEASED "release for a task that is not released";

  if task[t].sd then
    if mode = MODE_SD then
      sd_status_count := sd_status_count + 1;
    endif;
  else
    task[t].completions := task[t].completions + 1;
  endif;

  assert task[t].sd | task[t].completions = 1 "NVMe tag freed without exactly one completion";
  fifo_pop(release_fifo);
  free_tag(t);
end;

-- ABORT AND MODE SWITCH

ruleset t: tag_t do
  rule "abort tag"
    active(t) & !task[t].aborted
  ==>
  begin
    mark_aborted(t);
  end;
endruleset;

rule "abort all"
  exists t: tag_t do active(t) & !task[t].aborted endexists
==>
begin
  for t: tag_t do
    mark_aborted(t);
  endfor;
end;

rule "start switch to PCIe"
  mode = MODE_SD
==>
begin
  mode := MODE_SWITCHING;
  sd_command_pending := false;
  sd_status_count := 0;
  for t: tag_t do
    if task[t].state != TASK_FREE then
      if task[t].sd then
        mark_aborted(t);
      endif;
    endif;
  endfor;
end;

rule "switch done"
  mode = MODE_SWITCHING
  & forall t: tag_t do task[t].state = TASK_FREE | !task[t].sd endforall
==>
begin
  mode := MODE_PCIE;
end;

-- OWNERSHIP

invariant "an entry belongs to exactly one waiting or running task"
  forall e: entry_t do
    entry[e].valid ->
      ((task[entry[e].tag].state = TASK_WAITING | task[entry[e].tag].state = TASK_RUNNING)
       & task[entry[e].tag].slot = e)
  endforall;

invariant "a waiting or running task holds its entry"
  forall t: tag_t do
    (task[t].state = TASK_WAITING | task[t].state = TASK_RUNNING) ->
      (entry[task[t].slot].valid & entry[task[t].slot].tag = t)
  endforall;

invariant "no wait bit on a free slot"
  forall e: entry_t do
    entry[e].valid -> forall f: entry_t do entry[e].wait[f] -> entry[f].valid endforall
  endforall;

invariant "no request in flight for a tag that is not running"
  forall p: port_t do
    (forall i: queue_index_t do
       i < port_queue[p].count -> task[port_queue[p].tag[i]].state = TASK_RUNNING
     endforall)
    & (forall i: flash_index_t do
       i < flash[p].count -> task[flash[p].tag[i]].state = TASK_RUNNING
     endforall)
  endforall;

invariant "request count matches the requests queued and issued"
  FAULT_ABORT_FORGETS_QUEUED
  | forall t: tag_t do
      task[t].state = TASK_RUNNING -> task[t].count = queued(t) + issued(t)
    endforall;

invariant "credits equal free entries less descriptors in flight"
  credit + descriptor_fifo.count = free_entries();

invariant "SD and NVMe tasks never mix"
  forall t: tag_t do
    active(t) ->
      ((task[t].sd -> mode != MODE_PCIE) & (!task[t].sd -> mode = MODE_PCIE))
  endforall;

invariant "SD tasks are aborted once the switch starts"
  forall t: tag_t do
    (active(t) & task[t].sd & mode != MODE_SD) -> task[t].aborted
  endforall;

-- PROGRESS

liveness "every task can retire"
  forall t: tag_t do task[t].state = TASK_FREE endforall;

liveness "the switch can finish"
  mode != MODE_SWITCHING;

Command-queue engine specification
==================================

``cqe`` is the command-queue engine of the SD Express card controller. It is one
flat block on ASAP7 with a 900 MHz core clock, about 50,000 standard cells, 18 SRAM
macros and the SD bus PHY as a black box (cell ``sdphy``, instance ``u_phy``).

Tasks reach the engine in two ways. In SD mode the host queues and executes them
with the command-queue commands on the SD bus, which the engine receives on
``sd_clk``. In PCIe mode the PCIe controller hands over NVMe submission entries on
``core_clk``. Every task is stored as a context under a tag, checked for block
overlap against the active tasks, split into 4 KiB flash requests and queued on
one of four flash ports. Flash completions retire the requests, and a finished task
produces an NVMe completion or an SD queue-status update.

What is seen at the ports and registers is given in *Interface of the command-queue
engine*. This note covers how the engine is built and the sizes and margins that
follow from it. Figures marked as estimates rest on hand calculation or on the
typical-only macro views, and measured figures replace them as runs come in.

RTL freeze
----------

The RTL is frozen at commit 5606eb2 (the last change under ``rtl/``), the RTL of the
third full pass to GDS. From the freeze on, an RTL change needs a reason from a
report, a review finding or a failing test, and the commit that makes it names
that reason. Coverage is measured in CI from the freeze on (98.1% of lines and
97.7% of branches over all runs at the freeze). The outline that the 54% starting
utilization gives at the freeze is in Floorplan, Outline.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 44

   * - unit
     - module
     - clock
     - contents
   * - Ordering table
     - ``cqe_order``
     - core, gated
     - ``ORDER_DEPTH`` entries in flip-flops (start block, low bits of the end
       block, tag, write flag, wait mask, outstanding request count), overlap
       compare, free-slot search, allocation, release, admission credits
   * - Back end
     - ``cqe_backend``
     - core, gated; completion input and hold registers free
     - splitter into 4 KiB requests, four port queues on two-port macros, output
       skid stages, flash completion intake, per-task request counts, aborted-tag
       skip at the queue heads
   * - NVMe front end
     - ``cqe_nvme``
     - core, gated; beat count, ``sq_ready``, tag reservation and the fields of
       beats 0 and 1 free
     - four-beat entry assembly, field decode, tag take, context and pointer
       writes, admission
   * - Context store
     - ``cqe_context``
     - core, gated
     - four 256x64 banks (one 256-bit context per tag), 256-bit free list with a
       precomputed free tag, port arbitration, SD execute read stage, firmware read
   * - Pointer table
     - ``cqe_pointer``
     - core, gated; ``ptr_rd_valid`` and ``ptr_wr_valid`` registers free
     - eight 256x64 banks (bank = pointer index, row = tag), DMA read port, write
       channel, front-end writes
   * - Completion
     - ``cqe_complete``
     - core, gated
     - completion builder, 64-entry staging FIFO of 128 bits on two 64x64 macros,
       ``cq_`` stream, SD status queue
   * - Mode and abort
     - ``cqe_mode``
     - core, gated
     - core-side registers, context window, switch to PCIe, abort sequencing
   * - SD link
     - ``cqe_sdlink``
     - core, gated; ``sdd_tx_valid`` register free
     - core side of the SD crossings, ``sdd_`` ports with the fill and drop counts of
       cut write transfers, SD queue commands to contexts, SD execute, CMD43, switch
       handling
   * - SD front end
     - ``cqe_sd``
     - sd
     - CMD framing with CRC7, CRC16 on four DAT lanes, command-queue commands,
       32-task queue status, padding of cut write transfers
   * - Register port
     - ``cqe_regs``
     - reg; core side of the handshake on ``core_clk``, free
     - request/acknowledge port and its handshake crossing to ``core_clk``
   * - Clocks and resets
     - ``cqe_clocks``
     - all; gate enable flops on ``core_clk``, free
     - root clock gate and free-branch gate, ``sd_clk`` test mux, reset
       synchronizers
   * - Wrappers
     - ``cqe_ram_*``, ``cqe_clock_gate``, ``cqe_clock_mux``, ``cqe_sync``,
       ``cqe_reset_sync``, ``cqe_async_fifo``, ``cqe_tx_gate``
     -
     - every SRAM, clock gate, clock mux, synchronizer and the PHY enable gate is
       instantiated only through its wrapper

A gated unit runs on the root clock gate's output. The parts marked free run on the
free branch of ``core_clk``, as do the core-side synchronizers of the four SD FIFOs
(see Clock gating and idle power).

Every port is registered at its first or last flip-flop, with only buffers between
the pin and the flop. Every SRAM input and output passes through a flop that is
placed in the macro's pin channel.

Task pipeline
-------------

The NVMe path is the latency path. Cycle 0 is the cycle in which the last
submission beat is taken.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - beat 3 registered, with the fields of beats 0 to 2 already held
   * - 1
     - decode, tag from the precomputed free tag, context and pointer writes
       issued, descriptor valid, neighbor groups and low end bits of the range
       formed (see Compare stage)
   * - 2
     - overlap compare of the registered range with every entry, hit vector and
       free slot registered (check cycle 1)
   * - 3
     - allocation into the registered free slot with wait mask = hits not
       released, visible to the next compare (check cycle 2)
   * - 4
     - first 4 KiB request formed from the registered task and written to its port
       queue
   * - 5
     - queue read, or bypass when the queue is empty
   * - 6
     - output register, ``fl_req_valid`` high

The first request is valid six cycles after the last beat against the limit of 10,
and the latency run measures the same (see Targets). Without the
queue bypass the request is read from the macro, which takes three cycles (see
Memories), so the count is nine. The spare cycles are kept for pipeline stages that
placement may ask for.

The NVMe path never reads a context. On the SD path a CMD46 or CMD47 executes a task
by number, so its context is read first. The four bank outputs are registered in one
stage placed beside the ordering table, and the descriptor is formed from that stage
before any compare. Admission takes at most one task every four cycles, which leaves
context bank cycles for the completion reads. SD execute starts are kept at least
five cycles apart, so SD descriptors keep that spacing whatever the context port
arbitration does.

Executes leave the command register of ``cqe_sdlink`` for a queue of their own, where
the head waits for ``CTRL.ENABLE``, a credit, the start spacing and, for a read, the
end of a read drop. A write waits while the transfers cut by an SD reset are filled, so
that the fill never takes it for one of them. The queue and abort commands behind them keep leaving the command
crossing meanwhile. The crossing holds four words and the SD side one more, so a wait
of one command would otherwise fill them within five host commands, and the SD front
end would then have to refuse a legal command. The queue has 32 places, one for every
task number, because a number can be executed again only after its status update.
A CMD43 that names a held execute, abort-all or an SD reset cuts it in the queue. A cut execute
never starts. When it reaches the head, ``cqe_sdlink`` sends its status update marked
aborted ahead of the SD status queue, and hands a cut write to the write transfer
slots as a cut transfer, because the host may already have sent some of its data.

The splitter issues up to one request per port per cycle. A task's block ``a`` goes
to port ``a mod 4`` (bits 1:0 of the block address), so one address always leaves
on one port and a 4 KiB random read uses all four ports evenly over many tasks.

Ordering rules
~~~~~~~~~~~~~~

The pipeline keeps three rules. They are the ones checked in the pipeline model
(see Model checking), and no other stall or bypass is assumed.

- Release bypass. An entry released in check cycle 1 or 2 is masked out of the hit
  vector and out of the wait mask written in check cycle 2 (hits and not released),
  so no wait bit can point at a freed slot.
- Admission credits. The credit count is the number of free entries less the tasks
  already accepted but not yet allocated. A credit is taken with NVMe beat 0 or with
  an SD execute and given back at release. ``sq_ready`` for beat 0 and the SD
  execute path are held off at zero credit, so allocation always finds a free
  entry.
- Request counting. A task's count rises when a request is written to a port queue.
  It falls at the request's flash completion, or when the queue head drops the
  request because its tag is aborted (never a request of an SD read, see SD data of
  an aborted task). Requests in the output register and the skid
  stages count as issued and are never withdrawn. The entry and the tag are freed
  only when the count is zero and the splitter is done with the task.

The following details were settled with the models and are rules of the design.

- A tag is reserved with beat 0, together with the credit, and its number is read
  from the precomputed free tag at decode. A beat 0 four cycles after the previous
  one falls in that task's decode cycle, and a tag taken only at decode would be
  handed out twice. The reservation counts the tag and the credit in the cycle
  after beat 0, or one cycle later when beat 0 was taken with the core clock
  stopped (see Clock gating and idle power). Either way both are counted before
  the next entry's beat 0 can be taken.
- Descriptors reach the ordering table in the order in which their beat 0 or SD
  execute was taken, so allocation order is admission order.
- The free slot is found in check cycle 1 from the registered valid bits. It can
  still name a slot allocated in the cycle before, and sees a released slot only
  from the second cycle after the release. This is safe because allocations are at
  least four cycles apart and a credit guarantees a free entry.
- When an entry is allocated in the cycle in which another is released, the new
  mask is hits not released, and the release clears its column only in entries
  that were already valid.
- The splitter holds one task. Ready entries of the table are picked in
  round-robin order into a held register, which is loaded when it is being emptied,
  and when it is empty while ``core_idle`` is low, and an idle splitter takes the
  held entry. No entry is ready while ``core_idle`` is high, so the empty register
  stays still on the edges that the root gate holds back without the candidate OR on
  its enables. A ready entry therefore
  reaches the splitter at the earliest in the cycle after it becomes ready. An entry
  whose last wait bit is cleared by a release in cycle ``t`` is ready in cycle
  ``t + 1`` and is taken in cycle ``t + 2`` at the earliest. When no entry is held,
  an idle splitter takes the task allocated in this cycle if it waits on nothing,
  which keeps the six-cycle latency. The splitter writes blocks in order, up to four
  in a cycle, one per port, and writes a group only when every port that it needs
  has room.
- A held entry that an abort names is dropped from the held register and never
  reaches the splitter. This holds for an abort whose registered pulse falls in any
  cycle up to and including the one in which the splitter would take the entry. The
  entry is then released as aborted before dispatch.
- An abort of all tasks or of all SD tasks travels with every task that it names
  from the task's beat 0 or SD execute up to its allocation, counted in the cycle
  in which ``cqe_order`` holds the registered pulse. An abort of a tag travels with
  the task only from the cycle in which its descriptor is valid (decode), when the
  task has its tag number, so an earlier abort of that number leaves it alone. The
  entry is allocated aborted and is released without being split. An aborted
  entry is released at count zero whatever its wait mask, and the tasks that wait
  on it stay blocked until then.
- An abort stops the splitter from the next cycle. Requests written in the abort
  cycle are counted and are skipped at the queue head later.
- The queue head is skipped only in a cycle in which it could be read, that is,
  when the output register is empty or being emptied. The aborted bit stays in
  the entry and the queue head reads it through the request's slot. The slot
  cannot be reused while it has counted requests, so the bit always belongs to
  the request's task.
- A task is finished once its count is zero and the splitter is done. An abort
  that arrives after that has no effect, so the task keeps its own status.

Ordering table size
~~~~~~~~~~~~~~~~~~~

``ORDER_DEPTH`` bounds the tasks that hold a credit at once. A credit is held from
beat 0 to release. The first estimate put that at 12 cycles plus the flash
turnaround ``F``, which gave a minimum of 19 entries, but a unit testbench with
``F`` = 64 ran at 4.08 to 4.3 cycles a task at depths 19 and 20. In this pipeline
an entry lives about ``F`` + 17 cycles from beat 0. At one task every four cycles
the table must therefore hold

``ORDER_DEPTH`` >= (17 + F) / 4 = (17 + 64) / 4 = 20.25

that is, at least 21 entries for the workload's ``F`` = 64 core cycles. The slot
field of request and completion words is six bits wide, so 64 is the largest
depth. Within 21 to 64 the depth is the one whose logic-cell count (every mapped
cell except buffers and ties) comes nearest 50,000 in the synthesis with leaf clock
gates. The depths tried are recorded in *Synthesis size and the ordering-table
depth*.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - depth
     - logic cells
     - remark
   * - 22
     - 40,597
     -
   * - 32
     - 47,427
     -
   * - 35
     - 49,815
     - chosen
   * - 40
     - 53,660
     -

At depth 35 the netlist has 53,093 cells with buffers, 12,697 flops and 316 clock
gates. The depth covers a turnaround of up to about 4 x 35 - 17 = 123 cycles, and
the workload run holds one task every four cycles at ``F`` = 64 (see Targets).

Compare stage
~~~~~~~~~~~~~

The compare in check cycle 1 is the widest logic in the block. A task spans at most
16 blocks, so two ranges can meet only when their 16-block groups (block address
bits 39:4) are equal or adjacent. Each entry therefore holds three 36-bit equality
compares of its group against the new group and the new group plus and minus one,
followed by 5-bit compares of the low bits, in place of two 40-bit magnitude
compares. The new group plus and minus one and the low end bits are formed in
cycle 1 and registered with the descriptor, and the registered range fans out to
every entry. At SS the stage is estimated as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item (SS, 0.63 V, 100 C, depth 35)
     - ps
   * - period
     - 1,111
   * - setup uncertainty
     - -30
   * - capture setup (SDFHx1)
     - -40
   * - usable
     - 1,041
   * - launch clock to output (SDFHx1, about 6 fF)
     - 100
   * - fan-out of the range to 35 entries, three buffer levels
     - 130
   * - wire across the table, about 60 um
     - 60
   * - 36-bit group equality and 5-bit compare, at most eight levels
     - 250
   * - hit term (range meets, valid, not both reads, release mask)
     - 70
   * - 5% OCV on the data path
     - 30
   * - estimated path
     - 640
   * - margin
     - 401

At depth 64 one more buffer level and a longer table add about 80 ps, which still
fits. If placed slack misses, the compare is split over the two check cycles and the
hit vector is registered per group of entries. The allocation needs no search in
check cycle 2 because the free slot was found in the cycles before.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 24 16 30

   * - use
     - count
     - kit macro
     - size (um)
     - notes
   * - context store
     - 4
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - one 256-bit context read uses all four
   * - pointer table
     - 8
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - single port, shared by writes and DMA reads
   * - port queues
     - 4
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - one per flash port, write and read in one cycle
   * - completion staging
     - 2
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - side by side as 64 x 128 bits

The macro pins are on M4 at the left edge of each macro, so a macro is only mirrored
(R0 or MY), never rotated. The kit's regfile models have the wrong ports, so the
project writes its own simulation models for the two regfiles.

Each macro sits behind a wrapper that registers every input and the read output. A
read presented in cycle ``t`` returns data in cycle ``t + 3``. A write presented in
cycle ``t`` is seen by a read presented in cycle ``t + 1``. In the two-port wrappers
a read and a write of one address in the same cycle return the old data. Input
flops load only with their enable, and the output flop loads only for a read, to
keep idle power down.

SRAM timing
~~~~~~~~~~~

The macro views are typical only, so every macro carries a 10% derate at every
corner: read 218 ps becomes 240 ps, and setup and hold of 50 ps become 55 ps. The 5%
OCV of sign-off applies on top. All figures in this section are estimates.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - read path, macro clock to the output flop (SS)
     - ps
   * - read with 10% derate and 5% OCV (240 x 1.05)
     - 252
   * - wire to the output flop in the pin channel, about 10 um
     - 15
   * - capture setup
     - 40
   * - setup uncertainty
     - 30
   * - skew between macro clock pin and flop, allowance
     - 30
   * - total, against 1,111
     - 367

The input side needs 100 ps clock to output, 15 ps of wire, 55 ps of derated setup,
30 ps of uncertainty and 30 ps of skew, 230 ps in all. Hold decides the input side.
At FF an input flop's earliest arrival is about 35 ps, against 55 ps of derated hold,
10 ps of hold uncertainty and up to 30 ps of skew, which leaves about 60 ps to add.
At about 16 ps for a hold buffer at FF that is four buffers, so each pin channel
keeps room for five buffers per SRAM input.

Context store
~~~~~~~~~~~~~

The context store has one port into its four banks, shared by fixed priority:

1. NVMe context write (cycle 1 of the pipeline, never delayed),
2. SD queue write (CMD45),
3. completion read,
4. SD execute read,
5. firmware read through the context window.

NVMe and SD admission never run at once, because the mode selects one front end.
The free list holds 256 bits and serves NVMe tasks. Beat 0 reserves a tag, so beat
3 always finds the precomputed free tag settled (the search takes three cycles). An
SD task is stored under the tag equal to its task number (0 to 31), which needs no
free list because SD and NVMe tasks are never active together. A tag returns to the
free list only after its NVMe completion has been written. An SD task number is
free again only after its status update has been queued or dropped.

The bit layout of a context is given as dwords in *Interface of the command-queue
engine*, section *Register port*, because firmware reads it there. Firmware writes
``CTX_SELECT`` with a tag and dword, the firmware read takes its turn on the port,
and the access is acknowledged once ``CTX_DATA`` holds the dword. This lets
firmware find the tag of an NVMe command from its CID, for an abort through
``ABORT``. A context stays in its tag after the task has retired, until the tag is
written again.

Pointer table
~~~~~~~~~~~~~

Each tag has eight 64-bit pointers, one per bank. The NVMe front end writes PRP1 to
index 0 and PRP2 to index 1 at admission. The DMA neighbor writes indexes 2 to 7
(and may overwrite index 1) through the write channel ``ptr_wr``, with the entries of
a PRP list that it has fetched, and reads any index through ``ptr_rd``. A task of
more than eight pages is beyond the table, and the neighbor keeps the rest of its
list.

Reads own the banks in the cycle after they are accepted, so their latency is
fixed. Writes wait in a two-entry buffer, and the front end's PRP1 and PRP2 wait in
a buffer of their own that goes ahead of it. A read that meets a waiting write to
its pointer returns that write's data, and ``ptr_rd_ready`` falls for one cycle
after a cycle in which a write had to wait, so reads cannot starve the writes.
When the front end and the write channel write one pointer in the same cycle, the
write channel's value is kept.

A response leaves ``PTR_LATENCY`` = 5 cycles after its read was accepted: one cycle
to the bank-select stage, three through the bank wrapper (see Memories) and one in
the response register. The testbench checks that every read is answered after the
same number of cycles.

Abort and mode switch
---------------------

An abort reaches ``cqe_order`` and ``cqe_backend`` as one pulse from ``cqe_mode``,
naming a tag, all tasks, or all SD tasks. For each active task that it names, the
splitter stops, the port queue heads drop its queued requests with a count
decrement, and the engine waits for the completions of its issued requests. An SD
read is the exception: it issues all of its blocks or none (see SD data of an
aborted task). When
the count reaches zero the entry is released with status aborted. The completion
unit then sends exactly one NVMe completion with status 0x07, or one SD status
update marked aborted, and only after that frees the tag. A task whose last
completion was taken before the abort keeps its own status, and an abort and a last
completion in the same cycle are resolved for the completion.

SD data of an aborted task
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flash requests of an SD write wait for their data on ``sdd_rx``, so a transfer
that is cut off must still deliver every beat, or the task never retires. Every SD
write transfer therefore brings exactly ``blocks`` x 512 beats through the receive
crossing and onto ``sdd_rx``.

- The SD front end pads a write transfer that it stops early (on CMD43, or on the
  status update of a task aborted through ``ABORT``) with zero beats flagged as
  padding, at up to one beat per ``sd_clk`` cycle and 8,192 beats at most. A CMD47
  accepted while the padding runs finds DAT0 held low (busy) until the padding has
  entered the crossing.
- ``cqe_sdlink`` tracks the oldest write transfer that still owes beats on
  ``sdd_rx`` and the one after it. When an abort names the task of either, its
  remaining beats are sent at once as filler (data zero, ``sdd_rx_abort`` high), and
  as many beats as the crossing still brings for it, data or padding, are taken and
  dropped. The beats of the next write transfer are never dropped.
- A switch or an SD reset resets the crossings, so every transfer is filled without
  a drop count. After an SD reset this holds until the executes that it cut have left
  the queue and every descriptor started before it has arrived. Until the filler is
  out ``cqe_sdlink`` keeps the receive crossing in its flush, and the SD front end
  holds a write executed meanwhile busy on DAT0 until the crossing is released, since
  the crossing's eight entries could not hold its blocks for the length of the fill.
- An aborted SD read issues all of its blocks or none. The splitter finishes it once
  it has issued a group, and the port queue heads do not drop its requests, because
  the DMA neighbor delivers SD read data in block order and a dropped block would
  hold back the data and completions of the later blocks already issued.
- When the SD read whose data are in transfer is aborted, the transmit crossing is
  flushed and the rest of the read's beats, counted from its blocks, are taken and
  dropped. The drop ends early at the task's status update when the read issued no
  request. A read execute waits while the drop runs, so the beats of the next read
  are never dropped.

Switch to PCIe
~~~~~~~~~~~~~~

A switch to PCIe starts when firmware writes ``CTRL.PCIE``. From that cycle the
engine takes no SD command from the crossing, drops SD status updates, and aborts
every SD task as above, including one that has taken its credit but is not yet
allocated. SD data are handled without ``sd_clk``, because the host may stop it at
any time:

- every ``sdd_tx`` beat is taken and dropped, so the DMA neighbor can finish an SD
  read that lost its receiver,
- an unfinished SD write transfer is completed on ``sdd_rx`` with filler beats (data
  zero, ``sdd_rx_abort`` high), so that each of its issued flash requests completes
  without programming,
- the SD crossings are flushed from the core side.

The switch is done when no SD task is active and ``cqe_sdlink`` reports the SD side
quiet (no write transfer owing beats, no filler left, crossings blocked from the
core side). None of this waits for the SD side. Then ``STATUS.SWITCH_DONE`` rises
and NVMe admission opens. SD status updates have their own queue, so while
``sd_clk`` is stopped in SD mode a full queue holds back SD tasks only, and an NVMe
completion never waits on the SD crossing.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 20 20

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - shift mode
   * - ``core_clk``
     - port ``core_clk``
     - 1.111 ns
     - 30 / 10 ps
     - 10 ns
   * - ``sd_clk``
     - PHY pin ``u_phy/sd_clk`` (host clock at ``sd_pad_clk``)
     - 4.807 ns
     - 150 / 10 ps
     - ``core_clk`` through the test mux
   * - ``reg_clk``
     - port ``reg_clk``
     - 4.0 ns
     - 120 / 10 ps
     - 10 ns

The three clocks are asynchronous. Timing is signed off at SS (0.63 V, 100 C) and
FF with 5% OCV on cells and nets, and 10% on the typical-only macros.

Crossings
~~~~~~~~~

The SD front end talks to the core through four asynchronous FIFOs: task commands
and receive data toward the core, status and transmit data toward the SD side.
Each has Gray pointers through two-flop synchronizers and storage in write-domain
flops. The register port crosses to the core with a four-phase request/acknowledge
handshake whose address and data are held stable while the request is
synchronized.

A FIFO side that enters reset or a flush raises a flush request. The far side blocks
its port and acknowledges through a synchronizer, and only then are the pointers
cleared on both sides. The pointers are never on the direct domain reset. Clearing
one side's pointer while the other side still reads it would let the far side see a
Gray pointer move and take an entry that was never written, for example a false task
command. On release the requester drops its request once its reset or flush is gone
and its pointers are clear, the far side unblocks a cycle after it sees the request
low, and the requester unblocks when it sees the acknowledge low. A side stays
blocked while the other side's clock is stopped, and a FIFO never replays or invents
an entry.

The push and pop enables hold no reset term. The domain reset asserts without the
clock, so in an enable it could change inside the capture window of an edge and
write part of an entry or move the Gray pointer alone. A side's reset blocks its
port only through its blocked flag, from the edge that samples the reset. A push or
pop at that edge is whole, and the flush drops what is left.

Reset moves a side's flush state to the request at once, except while the side is
releasing and the far acknowledge is still high. It then stays in the release and
requests again once the acknowledge has fallen. The acknowledge is read from a
synchronizer that the own reset leaves running, so the choice never depends on the
flush state alone and the state settles from any power-up value within the
synchronizer delay. The request and pointer synchronizers stay on the domain
reset. On the core side the synchronizers run on the free branch of ``core_clk`` and
the rest of each FIFO half on the gated branch (*Clock gating and idle power*).

An SD reset reaches the core side of the transmit crossing only as the SD side's
flush request, so ``sdd_tx`` beats are still taken after ``sd_rst_n`` falls. The
longest case is a fall just after the SD side has dropped its request to release an
earlier reset, while the core's acknowledge is still high, so that the SD side stays
in the release:

- the core side sees the request low on the second ``core_clk`` rise after the drop,
  drops its acknowledge on the third and unblocks on the fourth, which comes before
  the first ``sd_clk`` rise after the fall, because four ``core_clk`` cycles
  (4.44 ns) are shorter than the fastest ``sd_clk`` cycle,
- the SD side sees the acknowledge low on the second ``sd_clk`` rise after the fall
  and raises the request again on the third,
- the core side blocks on the third ``core_clk`` rise after that, and the port
  register takes the last beat on the fourth.

The design therefore takes beats for at most 3 ``sd_clk`` cycles plus 4 ``core_clk``
cycles after the fall. The bound in the interface adds one rise for the sampling in
each of the two synchronizers, one ``sd_clk`` cycle for an acknowledge that falls a
rise later because the root gate had to open (five ``core_clk`` cycles after the drop
with the sampling rise) and so misses the first ``sd_clk`` rise, and two ``sd_clk``
cycles of settling when the reset has already ended by the time the SD side sees the
acknowledge low. That gives 7 ``sd_clk`` cycles plus 5 ``core_clk`` cycles.

Clock trees
~~~~~~~~~~~

The ``core_clk`` root enters on the north edge and splits at once into two
branches, each of which starts with one ``ICGx1_ASAP7_75t_R`` through
``cqe_clock_gate``. The root gate (``u_clocks.u_core_clock_gate``) feeds the gated
branch. The free-branch gate (``u_clocks.u_free_clock_gate``) has its enable tied
high and ``scan_en`` on its test enable, so it never stops the clock and only
mirrors the root gate's delay. The two gates sit side by side at the root.

Below the gates both trees are built by CTS from the same buffer cells
(``CTS_BUF_LIST``: ``BUFx12``, ``BUFx8`` and ``BUFx4``), and every sink of either
branch is balanced to the same insertion delay. With the same gate cell at the top
and the same buffers below, the two branches scale alike from SS to FF. The port
registers of both are to stay within 30 ps of the mean arrival at both corners
through the tree builder's own balance, not through a hand balance made at one
corner. The free branch has few sinks spread over the
die (the NVMe front end and valid registers in the west, the flash completion
inputs in the east, the crossing synchronizers north of the PHY, the register
handshake and the gate enable flops in the north-east corner), so CTS gives it
fewer levels and adds balancing buffers of the same cells to reach the common
insertion delay. Sign-off checks the 30 ps rule for port registers at SS and FF.

The ``sd_clk`` tree starts at the PHY's output pin, stays in the area north of the
PHY, and is kept near 60 ps of insertion delay for the PHY windows below. CTS
through a black-box output pin is tried on the first placed database. The
``reg_clk`` tree serves the register block in the north-east corner.

Clock gating and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One gate near the ``core_clk`` root (``u_clocks.u_core_clock_gate``) clocks every
unit of the core domain and all 18 SRAMs. Only the logic that has to take an event
while the gate is closed stays on the free branch. The flop counts below are from a
generic Yosys synthesis of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 44 8 48

   * - free-branch logic
     - flops
     - reason
   * - flash completion input and hold registers (``u_backend.cpl_ready``,
       ``cpl_in_valid``, ``cpl_in_data``, ``cpl_in_late``, ``cpl_hold_valid``,
       ``cpl_hold_data``)
     - 141
     - ``fl_cpl_ready`` is high whenever the core is out of reset, so a completion
       can be taken on any edge
   * - NVMe beats 0 and 1 (``u_nvme.beat``, ``sq_ready``, ``tag_reserve``,
       ``reserve_late``, opcode, CID, NSID, PRP1)
     - 126
     - ``sq_ready`` stays high on an idle engine, so beat 0 can be taken on any
       edge and beat 1 on the edge after it
   * - port valid registers (``u_pointer.ptr_rd_valid_q``, ``ptr_wr_valid_q``,
       ``u_sdlink.sdd_tx_valid_q``)
     - 3
     - they wake the engine for ports whose ready is gated
   * - core-side synchronizers of the four SD FIFOs
     - 44
     - a change from the SD side must be seen while the core side is stopped
   * - core side of the register handshake (``u_regs.u_request_sync``,
       ``core_state_q``, ``core_busy_q``, ``core_done_q``, ``reg_valid_q``)
     - 7
     - an access starts in the same cycle whether the gate is open or not
   * - core reset synchronizer and the gate enable flops ``u_clocks.wake_q``,
       ``idle_q`` and ``idle_before_q``
     - 6
     -

Synthesis merges ``cpl_in_late`` with ``idle_before_q``, which hold the same bit, so
326 flops stay free, 77 of them without a register enable. The other 249 sit behind
ten leaf gates, and the free branch drives 87 clock pins while the engine is idle.

Wake terms
^^^^^^^^^^

``core_wake`` is the OR of the terms below. Every term is formed from flops, so no
port input reaches the gate enable in the cycle in which it arrives.

- The busy flag of each core unit, high in every cycle in which one of the unit's
  gated flops would change. A flag is formed from the unit's own flops and the
  outputs of other units. Where a port input would enter it, the input is taken at
  its idle value (``sdd_tx_valid`` and ``sdd_rx_ready`` low in ``cqe_sdlink``). A
  take on ``sdd_tx`` is covered by the ready rule below, and ``sdd_rx_ready``
  matters only while ``sdd_rx_valid`` is high, which holds the flag high.
- The entry in progress, ``u_nvme.entry_open``, high while the beat count is not
  zero, that is from the cycle after beat 0 until beat 3 is taken. The PCIe
  controller may pause between beats for any time, and the gated fields of beats 2
  and 3 must find the gate open whenever they come.
- Any valid completion input register, ``cpl_in_valid``.
- The port valid registers ``ptr_rd_valid_q``, ``ptr_wr_valid_q`` and
  ``sdd_tx_valid_q``.
- The wake output of each core-side crossing and of the register handshake, high
  while a synchronizer output asks the gated side for a change.

The ordering table's busy flag is also high while any entry is valid or a task has
taken a credit without reaching the table yet. The gate is therefore open while any
task is active, and it closes only when no task is between admission and its
completion.

Gate enable and the ready rule
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The enable ``wake_q`` is set by the core reset, so the gated units see every reset.
Out of reset, the gate passes the edge that ends cycle ``c`` when ``core_wake`` was
high in one of the cycles ``c - 1``, ``c - 2`` and ``c - 3``. ``idle_q`` (signal
``core_idle``) is high in each cycle that follows a cycle without ``core_wake``,
and ``idle_before_q`` is ``idle_q`` one cycle later.

The gated ready outputs ``ptr_rd_ready``, ``ptr_wr_ready`` and ``sdd_tx_ready`` are
loaded low while ``idle_q`` is high. A ready that is high in cycle ``c`` was loaded
with ``idle_q`` low, so ``core_wake`` was high in cycle ``c - 2``. That opens the
edge that ends cycle ``c``, which takes the beat, and the edge after it. The take is
not itself a wake term, because it depends on a port input. From the cycle after
the take on, the unit's busy flag, formed from the flops that took the beat,
carries the wake, which is why the gate passes edges for three cycles after the
last term and not two. Every valid output is part of its unit's busy flag, so no
valid stays high while the gate is closed.

A free flop that hands an event to gated flops shows it only in a cycle whose
ending edge the gate passes. An event taken while ``idle_q`` is high is held one
cycle, by which time its own registered term has opened the gate.

- The tag and credit reservation of beat 0 (``u_nvme.tag_reserve``) is raised in
  the cycle after beat 0, or one cycle later through ``reserve_late`` when beat 0
  found the engine idle. ``entry_open`` opens the gate for it.
- A completion taken while ``idle_q`` is high moves to the port's hold register
  and is checked one cycle later. A held completion is checked first, and the one
  taken behind it waits in the hold register in turn, so each port still takes one
  completion per cycle and ``fl_cpl_ready`` never falls.
- Beat 1 can be taken in the cycle after beat 0, whose ending edge the gate may
  still hold back, so PRP1 is a free register. Beats 2 and 3 come at least two
  cycles after beat 0, when ``entry_open`` has opened the gate.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event while the gate is closed
     - effect
   * - ``sq_valid`` with ``sq_ready`` high
     - beats 0 and 1 are taken at once and beats 2 and 3 as they come. The
       reservation is counted one cycle later than with the gate open, still before
       the next entry's beat 0, and the task pipeline keeps its timing from the
       last beat on.
   * - ``fl_cpl_valid``
     - taken at once and checked two edges later instead of one
   * - ``ptr_rd_valid``, ``ptr_wr_valid`` or ``sdd_tx_valid``
     - the valid register raises ``core_wake`` in cycle ``n + 1``, ``wake_q`` opens
       the gate in cycle ``n + 2``, and the ready is high from cycle ``n + 3``
   * - register request out of its synchronizer
     - ``reg_valid`` is issued in the same cycle as with a free clock, and the gate
       opens for it
   * - SD-side change out of a crossing synchronizer
     - the gated side acts one edge later than with a free clock

The ready of ``ptr_rd``, ``ptr_wr`` and ``sdd_tx`` cannot rise earlier than
``n + 3`` while it is a gated flop, because it changes only on an edge that the gate
passes, and the first such edge follows the valid register and ``wake_q``.

Wake path budget
^^^^^^^^^^^^^^^^

``wake_q``, ``idle_q`` and ``idle_before_q`` are ordinary sinks of the free branch,
balanced with every other sink and placed beside the root gate. The budgets below
are at SS with the clock figures of *Port budgets* (clock to output 100 ps, setup
40 ps). They are estimates, and sign-off timing checks every one of these paths with
propagated clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - path
     - budget
     - estimate of the worst case
   * - wake terms to ``wake_q`` and ``idle_q``
     - 1,111 - 30 (uncertainty) - 30 (branch skew) - 100 - 40 = 911 ps
     - port valid registers in the west band, 214 to 288 um of wire and two OR
       levels, 310 to 390 ps. The deepest logic is the ``cqe_sdlink`` busy flag,
       23 levels of two-input gates in a generic mapping, about 460 ps at 20 ps a
       level, with about 200 um to the root.
   * - ``wake_q`` to the root gate's enable
     - 1,111 - 624 (insertion delay at the launch, fifth pass) - 100 - 30 =
       357 ps for the gate's enable setup and the wire
     - a few microns of wire
   * - ``idle_q`` to the gated readies and the free front-end flops
     - 911 ps, leaf to leaf
     - up to about 290 um of wire across the die

Verification rule
^^^^^^^^^^^^^^^^^

Verification holds the gating to one rule. On every edge that the gate holds back,
that is every rising edge of ``core_clk`` after the core reset at which the gate's
enable and test enable are both low, no gated flop may have its load enable high, no
gated flop without a load enable may have its D input differ from its output, and no
SRAM enable may be high (``ce_in``, with ``we_in`` counted only with ``ce_in``, and
``wen_in`` and ``ren_in``). An enabled
load counts even when it would load the value already held, so a lost load shows
whether or not the test's old and new data differ. The gated side of an SD crossing
is the one exception, since it may take a synchronizer change one edge late. Its
inputs are levels of the four-phase flush handshake and Gray pointers, which stay
until the side answers, and its full or empty flag is not read while the side is
blocked. To meet the rule, the valid flags of output registers that would reload
zero on an idle engine (``cq_valid``, the completion skid register, the ordering
table's release register) have no load enable, and the SD status queue is flushed
only when it holds entries. Its storage words stay under the rule, because only the
gated unit's own push writes them.

The wake-input check (``make check-wake``) searches the synthesized netlist for a
path from any input port to ``wake_q`` and must find none, since the gate enable is
formed from flops alone. It runs in CI and fails on a copy of the RTL whose busy flag
takes ``sdd_tx_valid`` (``make check-wake-faults``).

The gate-hold check (``make gate-check``) applies the rule in every testbench run to
every flop and SRAM pin on the gate output of the flattened RTL, with the load
enables that synthesis infers when it extracts no synchronous reset. It runs in CI
and fails on a dropped ``entry_open`` wake term (review row G1) and on a ready that
is not loaded low while idle (``make gate-check-faults``).

A core reset sets ``wake_q`` on its first edge, so the gated units are reset from
the second edge. Their port outputs are masked by the synchronized reset from the
fall of the pin (*Interface of the command-queue engine*, section *Clocks and
resets*). A reset of the SD or register domain alone
reaches the core through the synchronizers and wakes it like any other change.
Synthesis adds leaf gates on register enables. Every gate, the free-branch gate and
the leaf gates included, has ``scan_en`` as its test enable, so the whole tree runs
in shift mode. The SRAM clock pins hang on the register tree after CTS rather than
on a separate macro tree.

Idle power
^^^^^^^^^^

The idle target is standard-cell power at most 15% of full load, measured at TT on
the final netlist with extracted parasitics, from the bench's idle and workload
runs, macros left out. The fifth pass (*Fifth pass to GDS*) measured 2.80 mW idle
against 12.05 mW in the workload (23.3%). Of the idle power, 1.89 mW was clock
power in the free branch, delay chains included, and the other 0.91 mW was not.
The limit allows 0.15 x 12.05 = 1.81 mW idle, so with the rest unchanged the free
branch's clock power may take at most 1.81 - 0.91 = 0.90 mW. The fifth pass's free
branch drove 661 clock pins and the present one drives 87. We do not scale the
power by the pin count, because the tree's buffers and wire depend on where the
sinks lie more than on how many there are. The figure is measured on the layout by
``make idle-power``.

SLVT cells raise leakage, which counts against this ratio, so RVT is the base
threshold and LVT or SLVT cells go only on failing paths (SLVT at most 32% of cells).

Resets
------

Each domain has its own reset pin, active low and asynchronous at the pin:
``core_rst_n``, ``sd_rst_n`` and ``reg_rst_n``. Each goes through its own
synchronizer (asynchronous assert, release after three cycles of its clock, bypassed
to the pin in scan mode). Every other flop uses the synchronized reset
synchronously, so every functional flop has a scan twin. No port accepts a transfer
while the logic behind it is in reset: each ready and valid output is low from the
fall of its domain's reset pin until the end of the first cycle after the reset. The
output flops keep their synchronous reset, and each output is masked with the
synchronized reset, which asserts with the pin. The port-level effect of each reset
is given in *Interface of the command-queue engine*, section *Clocks and resets*.
Inside the engine a reset of one domain alone does the following.

- Core reset. Every task, tag, count, credit, queue and register of the core domain
  is cleared. The core sides of the four SD FIFOs and of the register crossing go
  through the flush handshake above, so the SD and register sides hold their ports
  not ready until the core side has come back. After the reset ``CTRL.ENABLE`` is
  zero. Until firmware sets it, ``sq_ready`` stays low, SD executes are held, and
  flash completions are taken and dropped. This keeps completions of requests
  issued before the reset from retiring new tasks, and keeps a PCIe controller
  that was reset in mid-entry from shifting the beats of later entries. Firmware
  sets ``CTRL.ENABLE`` once the flash, DMA and PCIe neighbors are drained or reset.
  The SD front end learns of the reset when the SD side of the command FIFO takes
  the flush request (through its request synchronizer), and drops every SD task it
  holds, since their contexts are gone: queue status cleared, ``ERROR`` set if any
  task was held, the transfer stopped as on CMD43 but with no padding pushed into the
  receive FIFO, and no word sent to the core. Until ``CTRL.ENABLE`` is set,
  ``cqe_sdlink`` takes and drops every ``sdd_tx`` beat, so beats that the DMA
  neighbor offers for a cut read never reach DAT. A switch to PCIe flushes the same
  FIFO, so the SD front end drops its tasks there too, with the PHY enables already
  forced off.
- SD reset. The SD front end (queue status, card status, any transfer) is cleared.
  The SD sides of the four FIFOs flush with the core sides, and ``cqe_sdlink``
  reports an SD side reset, upon which every SD task in the core is aborted as for
  CMD43 with abort-all. NVMe tasks are not touched.
- Register reset. An access in flight ends without an acknowledge. The handshake
  crossing is cleared on both sides, and the core-side registers keep their values.

PHY transmit enables
~~~~~~~~~~~~~~~~~~~~

The transmit enables ``tx_cmd_oe`` and ``tx_dat_oe`` come from ``sd_clk`` flops,
which cannot be cleared while ``sd_clk`` is stopped (at power-up, when the host
stops the clock and moves to PCIe, and during scan shift). A combinational gate
next to the PHY (``cqe_tx_gate``) therefore forces both enables off:

- while the synchronized SD reset is asserted. It asserts with the pin, without
  ``sd_clk``, and releases on the third ``sd_clk`` edge after the pin rises, by
  which time those edges have cleared the enable flops,
- from the first cycle of a switch to PCIe on, for as long as the engine is in PCIe
  mode (``sd_off``, which is ``CTRL.PCIE`` from a single flop set in the first cycle
  of the switch),
- while ``scan_mode`` is high.

The gate inputs are asynchronous to ``sd_clk``. Their paths carry a 2.0 ns maximum
delay and no hold check, because they only force the enables low and the gate
releases only after the flops behind it are low. The constraints hold the bound from
the ``sd_rst_n`` pin, through the clear arc of the synchronizer's last stage, and
from the ``sd_off`` flop to the PHY's ``tx_cmd_oe`` and ``tx_dat_oe`` pins.
The bound on ``scan_mode`` is not checked. It is a static test input, set by case
analysis in both modes, so sign-off times no path from it. The engine returns from PCIe to
SD mode only through a core reset, which ends PCIe mode, so the SD reset must be
asserted with it to keep the enables off (see the integration notes).

Modes and scan
--------------

There are two modes: ``func``, and ``shift`` (scan shift at 100 MHz with
``scan_mode`` = 1 and ``scan_en`` = 1). All functional flops are scan flops (SDFH).
There are eight chains: six on ``core_clk``, one on the ``sd_clk`` tree (clocked
from ``core_clk`` through the test mux), and one on ``reg_clk``. No chain crosses a
clock tree or ends on the first stage of a synchronizer. Chains are stitched by
location after global placement. Each flop belongs to one chain group: the SD
flops also reach ``core_clk`` through the test mux, so they are taken out of the
core group first. A synchronizer's first stage is always followed on its chain by
its own second stage, which is found through the inverter and reset gate between
them, because synthesis renames second stages after the nets they drive. The
six core chains hold 1,831 to 1,852 flops each, the SD chain 1,608 and the register-port chain 62
(12,688 in all). ``scan_in`` and
``scan_out`` have 3.0 ns input and output delay against the shift clock of their
chain, and ``scan_en`` and ``scan_mode`` are held by case analysis in each mode.

SD PHY timing
-------------

The PHY drives ``sd_clk`` at up to 208 MHz (4.807 ns). Receive data are valid at
most 0.9 ns and at least 0 ns after the rising edge at the PHY pin, and transmit
data and enables need 0.5 ns setup and 0.2 ns hold to the rising edge at the PHY
pin. The SD front end's flops sit within about 30 um of the PHY. The plan kept the
``sd_clk`` tree to about 60 ps of insertion delay ``T``; the tree as built is longer
(next section).

Receive window
~~~~~~~~~~~~~~

Receive data change at the PHY pin between 0 and 0.9 ns after an edge, and the
capturing flop sees the next edge ``T`` later. With ``d`` the delay from PHY pin to
flop:

- setup at SS: 0.9 + d + 0.040 + 0.150 <= 4.807 + T, so d <= 3.72 ns + T,
- hold at each corner: 0 + d >= T + hold + 0.010.

The PHY gives the same 0 ns earliest change at every corner, so hold binds at SS,
where ``T`` is longest. The first plan took ``T`` = 60 ps and budgeted about 75 ps.
The tree builder balances the SD branch with ``core_clk`` behind the test clock mux,
and the tree as built in the third full pass has ``T`` = 186 ps at FF and 344 ps at
SS at the receive flops (placement parasitics, clock wires on M5). Each of the five
receive bits (``rx_cmd``, ``rx_dat[3:0]``) therefore gets a chain of six HB4 delay
cells beside its capture flop, about 440 ps at SS, which leaves 35 to 40 ps of hold
slack at SS and takes 0.44 ns of the 3.7 ns setup room (review finding V7). The
chains are added by the flow's own script before the general hold repair.

Transmit hold delay
~~~~~~~~~~~~~~~~~~~

A transmit flop launches ``T`` after the edge at the PHY pin. With 47 ps clock to
output at FF, hold at the PHY pin needs T + 47 + d >= 200 + 10 ps, so the added
delay d must be at least 210 - 60 - 47 = 103 ps. We budget about 110 ps of delay on
every transmit data and enable bit, the enable gate included. Setup at SS then takes about 100 ps of tree, 100 ps of clock
to output, 250 ps of delay, 500 ps of PHY setup and 150 ps of uncertainty, 1.1 ns of
4.807 ns.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. The port registers
must arrive within 30 ps of that mean at SS and at FF. Port registers sit on both
branches of ``core_clk``, which are built alike for that reason (see Clock trees).
The table gives what is left inside the block for the path between
pin and port flop at SS (setup 40 ps, clock to output 100 ps, port skew 30 ps).

.. list-table::
   :header-rows: 1
   :widths: 10 26 12 14 19 19

   * - side
     - ports
     - clock
     - in / out delay
     - input path room
     - output path room
   * - west
     - ``sq_``, ``cq_``, ``ptr_``, ``sdd_``
     - ``core_clk``
     - 0.5 / 0.5 ns
     - 1,111 - 500 - 30 - 40 - 30 = 511 ps
     - 1,111 - 500 - 30 - 30 - 100 = 451 ps
   * - east
     - ``fl_``
     - ``core_clk``
     - 0.6 / 0.6 ns
     - 411 ps
     - 351 ps
   * - north
     - ``csr_``
     - ``reg_clk``
     - 1.6 / 1.6 ns
     - 4,000 - 1,600 - 120 - 40 - 30 = 2,210 ps
     - 4,000 - 1,600 - 120 - 30 - 100 = 2,150 ps

A pin-to-flop path of a few microns needs well under 100 ps, so setup has large
margin. The minimum delays are zero, so hold decides the port paths. A port register
up to 30 ps late, 10 ps of uncertainty and the flop's hold are met with one or two
hold buffers at FF. ``sd_pad_`` pins are analog and untimed.

Floorplan
---------

Outline
~~~~~~~

The core is sized from the cell and macro areas at 54% utilization, about 1.4:1 with
the long side south, and its outline is fixed at RTL freeze. The areas are those of
the synthesis at depth 35, with every macro at its LEF outline.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - area (um2)
   * - standard cells, 53,093 at synthesis
     - 7,642.0
   * - 12 x ``fakeram_256x64`` (16.72 x 42.0 = 702.24)
     - 8,426.9
   * - 4 x ``fakeregfile_128x64`` (8.36 x 33.6 = 280.90)
     - 1,123.6
   * - 2 x ``fakeregfile_64x64`` (8.36 x 28.0 = 234.08)
     - 468.2
   * - PHY (40 x 20)
     - 800.0
   * - total
     - 18,460.7

Synthesis itself reports 18,256.9 um2, because it counts the macros at their Liberty
areas, which are smaller than their outlines (687.97 against 702.24 um2 for
``fakeram_256x64``). The floorplan step sizes the core from the outlines. At 54% the
core needs 18,460.7 / 0.54 = 34,186 um2, or 218.8 um by 156.3 um at 1.4:1. Width and
height are rounded up to multiples of 0.432 um and 2.16 um, so that sites, rows and
the M4 and M5 tracks line up with the core edges where the macros sit.

Outline at RTL freeze: the synthesis of the frozen RTL (third full pass) gives
18,512 um2 of cells and macro outlines, and the floorplan step makes the core
**219.456 x 157.680 um** (34,604 um2, 584 rows, effective utilization 53.5%), wider
than the 216 um that the south row needs (see Macro rows). The die adds 2.16 um on
each side and is **223.776 x 162.000 um** (36,252 um2, 1.38:1, long side south).

Macro rows
~~~~~~~~~~

Macros sit flush with the core edges. Short rows beside a macro get no taps.

- North row, from the west: pointer banks 0 to 3, then context banks 0 to 3, as
  mirrored pairs (MY, pin channel, R0), so that both macros of a pair face one
  channel. A pair is 16.72 + 8.0 + 16.72 = 41.44 um wide, and the four pairs take
  165.76 um. The remaining 53.26 um in the north-east corner hold the register
  block and the north pins.
- South row: pointer banks 4 to 7 west of the PHY, the PHY centered with its 5 um
  keep-out, then completion staging and the four port queues east of it, queues in
  the south-east corner.
- Between the rows a band carries the data flow west to east: NVMe front end and
  pointer read mux at the west edge, ordering table and the context read stage in
  the middle under the context banks, splitter and port queue control to the east,
  flash port flops at the east edge. The SD front end sits directly north of the
  PHY.

The south row decides the minimum width. The PHY with its keep-out is 50 um wide
and centered, so the room west of it is W/2 - 25 um, which must hold two pointer
pairs of 82.88 um. That gives W >= 215.76 um, so the core is kept at least 216 um
wide (up to 1.45:1). At 219.024 um the PHY, centered on the 0.432 um grid, starts
89.42 um from the west core edge, and its keep-out leaves 84.42 - 82.88 = 1.54 um.
East of the keep-out there are 84.60 um for the staging pair (24.72 um) and two
queue pairs (49.44 um), 10.44 um spare. The PHY sits on the south core edge, so its
keep-out covers its west, north and east sides.

The band at the west edge is 157.68 - 42.0 - 42.0 = 73.68 um high. Above the PHY
there are 157.68 - 42.0 - 25.0 = 90.68 um.

Pin channels are at least 8 um wide, with no row halo inside them, so that rows run
from macro to macro. They carry soft placement blockages that keep room for about
five hold buffers per SRAM input, and the SRAM input and output flops are placed into
them by script.

Pins
~~~~

West and east pins are on M4 (horizontal, 0.048 um pitch), north and south pins on
M5 (vertical, 0.048 um pitch), as in the ASAP7 technology LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 20 15 15

   * - side
     - ports
     - pins
     - edge used
     - tracks
     - tracks a pin
   * - west
     - ``sq_`` 130, ``cq_`` 130, ``ptr_`` 155, ``sdd_`` 134
     - 549
     - band, 73.68 um
     - 1,535
     - 2.8
   * - east
     - ``fl_`` 336
     - 336
     - above the queues, 124.08 um
     - 2,585
     - 7.7
   * - north
     - ``csr_`` 73, scan 18, clocks and resets 5
     - 96
     - north-east corner, 53.26 um
     - 1,109
     - 11.6
   * - south
     - ``sd_pad_`` 6
     - 6
     - under the PHY
     -
     -

The west side is the tight one. Pins on every second track need 549 x 0.096 =
52.7 um of the 73.68 um band, which leaves 21 um. West pins are kept within the band
because a pin beside a north or south macro would have to route around it. The six
pad pins run on M5 straight down from the PHY's pad pins to the die edge, and they
are the only signals below the PHY.

The PHY LEF obstructs M1 to M5 over the whole PHY. Its core-side signal pins lie on
its north edge on the track grid, and no signal runs over it below M6.

Candidates
~~~~~~~~~~

The macro rows above are the floorplan. A second candidate put the pointer and
context banks in columns at the west and the queues in a column at the east. Both
were ranked on one netlist at depth 35 by short trials (global placement,
legalization and one global route) on the overflow of the worst 20 x 20 um region
and on wire length, as recorded in *Floorplan trial: rows against columns*.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 24 24

   * - candidate
     - worst region overflow
     - wire length (um)
     - M2 / M3 / M4 use
     - M5 / M6 / M7 use
   * - rows, kept
     - 0
     - 639,471
     - 34.7 / 37.4 / 28.9%
     - 12.4 / 13.0 / 1.2%
   * - columns
     - 0
     - 635,818
     - 32.9 / 35.3 / 24.3%
     - 14.0 / 18.0 / 3.3%

Neither overflows, and the wire lengths differ by 0.6%, less than the spread
between two placements of one netlist. The rows are kept because their data flow
runs straight from the west ports through the ordering table to the east ports,
and because they use less of M6 and M7, which also carry the power straps and the
clock trunks. Timing after placement and clock-tree length were not compared.

Power grid
----------

The grid has M1 rails with M2 followpins, M5 vertical and M6 horizontal straps, M7
vertical straps and an M8/M9 top mesh. The M5 straps are a VSS and VDD pair every
5.4 um, except over the SRAMs: each SRAM has M5 straps of its own, a pair every 2.7 um
from 1 um past its west edge, that land on its M4 supply pins and on the M6 straps.
So each 8.36 um register file meets three straps of each supply and each 16.72 um RAM
six, wherever it is placed; at the 5.4 um pitch it would meet one or two as its place
fell. M6 and M8 are both horizontal, so the M7 straps join the lower grid to the
mesh, with the V6 cut pitch set against the kit's V6 spacing rule. Signals use M1
to M7 and share M7 with the straps.

VDD and VSS come from bumps on a 50 um array per rail. Sign-off feeds each bump at
the strap points under its 16 um pad, not over the whole top mesh. The array is
aligned so that one VDD and one VSS bump sit over the PHY, 12.5 um west and east of
its center. The PHY's VDD and VSS pins are on M6 across its top and are joined by the
M7 straps. Its VDDA pin is on M9 at its center, in the 9 um between those two pads.

The VDDA bump sits between the bump rows, 25 um north of the VDD and VSS bumps over
the PHY and on the PHY's center line. A 2 um M9 strap runs from the PHY's VDDA pin
up under that pad and is the block's VDDA pin, with the VDD and VSS mesh cut back 2 um
from it. As with the other pads, the VDDA pad lands on the straps of its own net alone.
VDDA is never joined to VDD.

IR-drop budget
~~~~~~~~~~~~~~

The limit is 2% of 0.7 V, 14 mV, on VDD and on VSS alike, including the PHY's VDD
pins. It is judged at the TT power corner with the SRAMs drawn at 1.5, 1.0 and
0.8 mW and the PHY at 6 mW.

The grid is planned for 1.6 W/mm2 over the core, 55.6 mW or 79 mA per rail. That
covers 23.6 mW of SRAMs (12 x 1.5 + 4 x 1.0 + 2 x 0.8), the PHY's 6 mW and 26 mW of
standard cells, over twice their workload estimate. A bump cell of 50 x 50 um then
carries 4.0 mW (5.7 mA), and the grid is sized so that an average bump cell drops
about 9 mV (1.3%).

The PHY puts 6 mW into 800 um2, 1.5 times a whole bump cell's load, and it sits at
the die edge where a bump beside it feeds it from one side only. With the cells
around it that came to about 2.2%, which is why a VDD and a VSS bump are placed over
the PHY. The project's own script reports the drop at the PHY's VDD pins, beside
the sign-off figure for the whole grid.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - share of the drop on each rail
     - mV
   * - bump strap points, M9/M8 mesh and their vias
     - 3
   * - M7 straps and the V6 stacks to M6
     - 3
   * - M6 and M5 straps down to M2
     - 4
   * - M2 followpins and M1 rails to the cell pins
     - 3
   * - held back
     - 1
   * - block limit
     - 14

The drops of the levels add. The block's 14 mV per rail counts from the bump strap
points to the cell pins, and everything above the bumps (package, bumps, regulator)
belongs to the chip. The SS timing corner assumes 0.63 V at the cells. With 14 mV on
each rail the block uses 28 mV across the cell, so the level above has 0.7 - 0.028
- 0.63 = 42 mV, or 21 mV per rail, for regulator tolerance and its own static and
dynamic drop.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - target
     - judged by
   * - setup and hold at SS and FF, 5% OCV, every mode, PHY pin figures included
     - sign-off timing, with the PHY Liberty held to its LEF by the view test
       (``make check-views``)
   * - last beat to first request at most 10 cycles
     - ``FIGURE latency_cycles``, latency run only
   * - one task every four cycles
     - ``FIGURE task_interval_cycles``, workload run
   * - one request per cycle per port
     - ``FIGURE port_interval_cycles``, worst port over the workload's sustained
       window
   * - overlap check and allocation within two cycles
     - assertion in ``cqe_order`` and the overlap run
   * - SLVT at most 32% of cells
     - own script on the final netlist
   * - idle standard-cell power at most 15% of full load
     - own script: idle run over workload run, macros left out, TT, extracted
       parasitics
   * - static IR drop at most 2% per rail, PHY VDD pins included
     - sign-off IR, and the own IR figure at the PHY pins
   * - utilization, keep-outs, pin sides, orientation, chains, layers
     - own floorplan and scan check in CI

The workload run states its flash turnaround ``F`` (64 cycles), because the task
rate depends on it through ``ORDER_DEPTH``. The figures measured so far are these.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - source
   * - ``latency_cycles``
     - 6
     - latency run
   * - ``task_interval_cycles``
     - 4.000
     - workload run, 1,200 tasks
   * - ``port_interval_cycles``
     - 1.000
     - workload run, 19,200 requests
   * - SLVT share
     - 10.6%
     - synthesis at depth 35, before placement

Known risks
-----------

The requirements name four risks. We answer each with figures that
``make risk-figures`` reads from a sign-off run's timing tables and the router's
last report. The figures below come from the release run, the whole sign-off run
of the fourteenth pass on its final layout (variant ``rows_eco_slew``, run record
*Fourteenth pass*, release 1.4). Every path through an SRAM rests on the typical-only macro views
with the 10% derate, so those figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - risk and path
     - figure
     - worst path
   * - overlap compare, setup at SS, paths ending in the ordering table
     - +17.6 ps
     - ``u_order.rel_onehot[0]`` to ``u_order.rel_tag[6]``
   * - context bank outputs to the SD descriptor stage, setup at SS
     - +874.7 ps
     - ``u_context.g_bank[1].u_ram.rdata[8]`` to ``u_context.sd_desc_lba[8]``
   * - paths into the port queues, setup at SS
     - +520.6 ps
     - ``u_backend.g_port[0].ram_count[2]`` to the queue's write enable
   * - four-macro context read, macro output to bank register, setup at SS
     - +663.1 ps
     - ``u_context.g_bank[1].u_ram.u_macro/rd_out[62]``
   * - ``sd_clk`` insertion delay at SS
     - 332.1 ps mean, 217.2 to 386.7 ps
     - 1,617 sinks
   * - ``sd_clk`` insertion delay at FF
     - 178.9 ps mean, 125.6 to 207.6 ps
     - 1,617 sinks
   * - PHY receive window, setup at SS and hold at FF
     - +3,210.6 ps and +31.5 ps
     - ``u_phy/rx_dat[3]``, ``u_phy/rx_cmd``
   * - PHY transmit, setup at SS and hold at FF
     - +196.3 ps and +15.8 ps
     - ``u_mode.switching`` to ``u_phy/tx_dat_oe``, ``u_sd.u_dat.tx_dat[3]`` to
       ``u_phy/tx_dat[3]``
   * - PHY pin access
     - no router marker within 5 um of the PHY
     - the ECO stage's router ended with no violation

The compare stage of the ordering table is the tightest of these paths. On the
routed layout before the ECO stage, nine endpoints missed setup at SS by up to 11.3
ps, the worst from ``u_order.nonzero[20]`` to ``u_order.held_lba[35]`` in the
ordering table; the ECO stage's SLVT swaps, which aim at 20 ps of setup on extracted
parasitics, bring the compare paths to +17.6 ps. The tightest setup path of the
whole block is not among these risks: a clock gate's enable from
``u_backend.cpl_hold_valid[2]`` (``_89175_/ENA``, +10.3 ps). The bank reads and the queue writes keep hundreds of picoseconds. The
receive window is wide: the insertion delay of ``sd_clk`` takes about 0.33 ns of
the 4.8 ns period at SS, and hold at FF keeps 31.5 ps. Transmit hold at FF was
short on the routed layout by up to 16.3 ps (``tx_dat[2]``); the ECO stage's delay
cells at the PHY's transmit pins cover it, with 15.8 ps left on ``tx_dat[3]``, and
the transmit enables keep +196.3 ps of setup. The router reached the PHY's pins
with no violation left.

Model checking
--------------

The ordering and retirement rules are checked exhaustively in two Murphi models
(``make model``, outside CI), as described in *Model checking of ordering and
retirement*. The details that they fixed are listed under Ordering rules.

- The message model follows a task from admission to the freeing of its tag as
  messages between the units, with aborts and the switch to PCIe, at two tags, two
  ordering entries, two flash ports and three block addresses. It checks that an
  entry and a tag belong to one task at a time, that no request is queued or at
  flash for a task that is not running, that overlapping tasks issue in order,
  that every NVMe task gets exactly one completion, and that from every state all
  tags can become free and the switch can finish, also with ``sd_clk`` stopped.
- The pipeline model runs ``cqe_order`` and the request path cycle by cycle with
  their tables and only the stalls and bypasses given here, at two entries, three
  tags, two ports and two block addresses. It checks the findings R1 to R3 of
  *Design review* (no wait bit on a free slot, allocation always finds a free
  entry, every request and completion belongs to the entry it names), order,
  credits, and that the engine can always drain. It has the held register of the
  dispatch pick with its load rule, the drop of an aborted entry up to the hand-off
  cycle and the direct path for a new task, and checks that no aborted or freed
  entry reaches the splitter. It leaves out the round-robin mask, because at two
  entries no more than one entry is ever ready and not dispatched.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - model
     - states
     - time
     - result
   * - message
     - 1,863,796
     - 44 s
     - no error
   * - pipeline
     - 99,343
     - 60 s
     - no error

The times are wall time with three verifier threads, liveness proof included. The
fault runs (``make model-faults``) remove the release bypass in either check cycle,
count credits at allocation, or let an abort forget queued requests. Each of them
ends in a counterexample for R1, R2 or R3, and each counterexample is a testbench
case.

Both models leave out the data ports, resets, flash errors and invalid NVMe
entries. The message model also leaves out the SD queue commands and status
queries, register accesses, the completion staging FIFO and all timing. The
pipeline model also leaves out the SD execute path, the mode switch, abort-all,
back-pressure from the completion unit, the SRAM latency of the port queues, gaps
between entry beats and more than one flash completion in a cycle, and it does not
track tag generations, which the message model covers. The deadlock of an aborted
SD write (see SD data of an aborted task) lay in the data ports, outside both
models, and was found by the testbench.

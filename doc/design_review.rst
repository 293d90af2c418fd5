Design review
=============

The plan of the engine was reviewed before design work by working concrete cases
through it: ordinary traffic, limits, errors and mode changes, and the budgets
across the floorplan, clocks and power grid. Every finding below came with a case
that fails, and the specification carries each fix. Rows R1 to R12 are the findings
on the first plan. Rows S1 to S6 come from a second review of the plan after those
fixes. Rows V1 to V9 were found later by the synthesis, the testbench, the
four-state simulation, the floorplan and scan check and the placed and clock-tree timing,
and row V10 by a directed simulation of a core reset in SD mode.
Rows G1 to G5 come from the review of the move to one clock gate at the root for the
whole core domain and its SRAMs, which graded its findings high, medium and low.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Task N overlaps task X in slot 5, and X's last completion releases slot 5
       while N is in check cycle 1 or 2. N is written with wait bit 5 set and
       nothing clears it, so a later task in slot 5 that overlaps N deadlocks with
       it.
     - serious
     - A release bypass masks the hit vector and the written wait mask with the
       releases of both check cycles.
     - order pipeline model (``make model``) and overlap run with releases in both
       check cycles
   * - R2
     - With one entry free, task A takes it in check cycle 2 after ``sq_ready`` for
       task B's last beat was already granted. B reaches allocation with no free
       slot and is dropped or overwrites an entry.
     - serious
     - Admission credits are taken with beat 0 or an SD execute and given back at
       release, and ``sq_ready`` and SD executes wait at zero credit.
     - table_full run and order pipeline model
   * - R3
     - Tag 7 is aborted with four requests issued and four queued. The issued ones
       complete, the count reaches zero and tag 7 goes to a new task, after which a
       stale queued request issues under tag 7 and its completion is counted
       against the new task.
     - serious
     - Requests are counted from the queue write, aborted tags are dropped at the
       queue head with a decrement, output and skid stages count as issued, and the
       tag is freed only at count zero.
     - abort run with queued and issued requests, and message model
   * - R4
     - One reset pin could not reset a domain alone. With ``sd_clk`` stopped, a core
       reset clears the FIFO read pointer while the write side keeps its value, so
       stale entries replay, and an SD-side reset moves a Gray pointer by several
       bits at once.
     - serious
     - A reset pin per domain. A reset of either side resets both sides of each
       crossing, and the far side holds its port not ready until the release is
       acknowledged through a synchronizer.
     - resets run (each domain alone, mid-traffic, access in the first cycle
       after), and crossings check
   * - R5
     - The host moves to PCIe and stops ``sd_clk`` while SD status updates are
       waiting. They fill a FIFO that is never read, the completion builder stalls
       on it, and no NVMe completion can leave.
     - serious
     - SD status updates get their own queue, dropped from the start of a switch,
       and the SD crossings are flushed from the core side.
     - mode_switch run with ``sd_clk`` stopped
   * - R6
     - ``ORDER_DEPTH`` chosen by cell count alone can miss one task every four
       cycles. An entry may live at most 4 x depth cycles and a task needs about 12
       plus the flash turnaround, so depth 16 allows only 52 cycles of turnaround,
       and nothing fixed the turnaround.
     - serious
     - The workload's flash ports answer within 64 cycles, which bounds the depth
       from below (21 entries, see V1). Above that it is set nearest 50,000 cells.
     - workload run, ``task_interval_cycles`` at the chosen depth
   * - R7
     - Port = request index mod 4 put every one-block task on port 0 and sent one
       address to different ports depending on its place in its task, so random
       4 KiB reads used one port in four.
     - serious
     - Port = bits 1:0 of the block address.
     - latency run with random 4 KiB reads, and workload port figures
   * - R8
     - The PHY puts 6 mW into 800 um2, 1.5 times a bump cell's load, and at the die
       edge it is fed from one side. Its VDD pins then drop about 2.2% against 2%.
     - serious
     - The bump array is aligned so that a VDD and a VSS bump sit over the PHY, and
       the PHY's VDD and VSS pins are on M6 across its top. VDDA has a bump of its
       own between the bump rows, joined by an M9 strap to the PHY's VDDA pin between
       the two pads.
     - signoff ir, and own IR figure at the PHY pins
   * - R9
     - M6 and M8 are both horizontal and the grid had no M7, so there were no via
       stacks from the top mesh to the core grid and the block current had no path
       from the bumps.
     - serious
     - M7 vertical straps join M6 and M8, with the V6 cut pitch set for the kit's
       spacing rule.
     - signoff grid, ir and drc
   * - R10
     - With the kit's 2 um row halo, a port queue pair's pin channel needs 113% of
       its rows for the hold buffers and flops it must hold.
     - minor
     - Pin channels are at least 8 um wide with no row halo, and the channel flops
       are placed by script.
     - floorplan check, and signoff timing (hold at the SRAM pins)
   * - R11
     - At 220 um core width the south-west row has about 2 um of slack for two
       pointer pairs (82.88 um) west of the PHY's 50 um with keep-out.
     - minor
     - Core kept at least 216 um wide, up to 1.45:1.
     - floorplan check
   * - R12
     - Transmit bits need hold delay too. The PHY asks 0.2 ns hold plus 10 ps of
       uncertainty, and with a 60 ps tree the earliest arrival at FF is about
       102 ps.
     - minor
     - About 110 ps of delay budgeted on every transmit data and enable bit.
     - signoff timing, hold at FF on the PHY pins, and view test
       (``make check-views``)
   * - S1
     - The host stops ``sd_clk`` during a switch to PCIe while SD data are still
       moving. The ``sdd_`` ports stay not ready until the SD side acknowledges,
       which needs ``sd_clk``, so the switch never finishes.
     - serious
     - During a switch the core side takes and drops SD read data on ``sdd_tx`` and
       ends each unfinished SD write transfer with filler beats flagged
       ``sdd_rx_abort``, so the flash side completes without programming.
     - mode_switch run with ``sd_clk`` stopped mid-transfer
   * - S2
     - Only PRP1 and PRP2 from the entry had a place in the pointer table, while a
       32 KiB read needs eight pointers. Indexes 2 to 7 had no source.
     - serious
     - A write channel ``ptr_wr`` on the pointer port, through which the DMA
       neighbor loads PRP list entries into indexes 2 to 7. Beyond eight pages the
       neighbor keeps the rest of the list.
     - workload run, and pointer write-then-read case in the backpressure run
   * - S3
     - The PHY transmit enables come from ``sd_clk`` flops, so they stay as they
       were while ``sd_clk`` is stopped: at power-up, after the host stops the clock
       and moves to PCIe, and in scan shift.
     - serious
     - A combinational gate at the PHY forces the enables off while the SD domain is
       in reset, from the start of a switch to PCIe on, and while ``scan_mode`` is
       high.
     - resets and mode_switch runs (enables checked with ``sd_clk`` stopped),
       and four-state simulation
   * - S4
     - After a core reset alone, completions of requests issued before the reset
       retire new tasks that reuse their tags and slots, and a reset in mid-entry
       shifts the beats of every later NVMe entry.
     - serious
     - After a core reset, ``sq_ready``, SD executes and flash completion intake stay
       off (completions taken and dropped) until firmware sets ``CTRL.ENABLE``,
       which it does once the neighbors are drained or reset.
     - resets run
   * - S5
     - A reset of one side of an asynchronous FIFO clears its pointer, and the
       cleared pointer and the reset indication reach the far side through separate
       synchronizers. The far side can see the pointer move first and take a false
       task command.
     - serious
     - A side's pointers are cleared only after the far side has acknowledged
       through a synchronizer that it is blocked. Pointers are not on the direct
       domain reset.
     - resets run and crossings check
   * - S6
     - An NVMe task aborted before it finished was freed without a completion, so
       the host never learned its end.
     - serious
     - Before the context of an aborted NVMe task is freed, one completion with
       status 0x07 is sent. A task that finished before the abort keeps its own
       status.
     - abort run and message model
   * - V1
     - The plan's minimum depth of 19 rests on an entry living about 12 cycles plus
       the flash turnaround. In this pipeline it lives about 17 plus the turnaround,
       and a unit testbench with a turnaround of 64 ran at 4.08 to 4.3 cycles a task
       at depths 19 and 20.
     - serious
     - The minimum is 21 entries. ``ORDER_DEPTH`` is 35, chosen nearest 50,000 logic
       cells on the synthesis with leaf clock gates (49,815 cells).
     - workload run, ``task_interval_cycles`` (4.000 at depth 35)
   * - V2
     - An SD write aborted by CMD43 or ``ABORT`` while its data were incomplete
       never retired. Its issued flash requests waited for data on ``sdd_rx`` that
       the host no longer sent, so the count never reached zero.
     - serious
     - The receive crossing carries exactly ``blocks`` x 512 beats of every SD write
       transfer, padded by the SD front end when it is cut off. The core fills the
       rest of an aborted transfer on ``sdd_rx`` with ``sdd_rx_abort`` beats and
       drops the late beats. The remaining ``sdd_tx`` beats of an aborted SD read
       are dropped until it retires, and a CMD47 accepted while padding runs waits
       with DAT0 busy.
     - sd_queue and sd_errors runs
   * - V3
     - Under reset, the flush state of an asynchronous FIFO side was chosen from
       its own value. At power-up that value is unknown, and the four-state
       simulation kept it unknown for ever.
     - serious
     - The choice under reset also depends on the far acknowledge, read from a
       synchronizer that the own reset leaves running, so the state settles from
       any power-up value.
     - four-state simulation (``make xcheck``) and resets run
   * - V4
     - The SD flops reach ``core_clk`` through the test clock mux, so the stitcher
       put them on a core chain and on the SD chain. Each second stitch cut a core
       chain, and six of the eight chains did not reach their ``scan_out``.
     - serious
     - Each flop is given to one chain group, SD and register port first.
     - floorplan and scan check in CI; scan flush (``make scan-flush``)
   * - V5
     - Synthesis renamed synchronizer second stages after the nets they drive, so
       the stitcher paired stages by name and failed. First stages of FIFO and
       register-port synchronizers then fed the next flop of the chain.
     - serious
     - The second stage is found through the gates behind the first stage's
       output.
     - floorplan and scan check in CI; sign-off crossings
   * - V6
     - ``sdd_rx_ready`` reached the filler counters of ``cqe_sdlink`` through two
       adders, and the first placement missed setup there by 121 ps.
     - serious
     - A beat is loaded only into an empty output register.
     - placement timing (the run table)
   * - V7
     - The receive window assumed a 60 ps ``sd_clk`` tree and about 75 ps of hold
       delay on the five receive bits. After the tree, hold at the receive flops
       missed by 354 ps before repair.
     - serious
     - The budget is corrected from the tree as built (344 ps at SS, where hold
       binds): six HB4 delay cells on each receive bit, added by the flow's
       own script (``flow/sd_receive_hold.tcl``) before the general hold repair,
       since the stock repair stopped on these bits with 134 ps added.
     - sign-off timing, hold at both corners on the PHY paths
   * - V8
     - The tree builder balanced the gated and free ``core_clk`` branches with ten
       delay buffers on the free branch, and port registers end up to 120 ps from
       the mean arrival that port budgets count from (the rule is 30 ps). Port
       input flops of the flash completion port then miss hold by up to 144 ps
       after the tree with no setup room for delay on the data path.
     - serious
     - Open: the free branch now starts with a copy of the root gate and is built
       from the same buffer cells as the gated one (G3). The port registers are
       checked against the mean on the next pass.
     - sign-off clocks (port registers near the mean) and slack
   * - V9
     - A second SD reset falls inside the release of the first, with ``sdd_tx``
       beats offered all along. The core side of the transmit crossing takes beats
       for about 12 core cycles after ``sd_rst_n`` falls (six beats in the resets
       run), and the flush drops them. The interface says the far side holds its
       port not ready until the release has been acknowledged, but not from when,
       so a bench check of that sentence as worded fails the design.
     - low
     - No RTL change. The interface (SD data port) bounds the window: no beat is
       taken later than 7 ``sd_clk`` cycles plus 5 ``core_clk`` cycles after
       ``sd_rst_n`` falls (36 core cycles at 208 MHz), the flush and the reset's
       abort drop what is taken in it, and from its end ``sdd_tx_ready`` is low
       while the port register holds a beat, until the release has been
       acknowledged. The specification (Crossings) derives the bound from the
       design's 3 ``sd_clk`` plus 4 ``core_clk`` cycles.
     - bench check of ``sdd_tx`` after each fall of ``sd_rst_n``, in every run. The
       resets run judges 50 falls, among them double resets whose second pulse
       lasts 16 ``sd_clk`` cycles and pulses shorter than one ``sd_clk`` cycle (at
       most six beats, the last on the 14th core cycle after the fall).
   * - V10
     - A core reset alone falls while the card holds SD tasks. Their queue-status
       bits survive, and executed later they run with contexts written before the
       reset. A cut read goes on taking ``sdd_tx`` beats, sends a block 8 beats short
       with a good CRC, and after ``CMD43`` puts up to 9 beats of the old task at the
       start of the next read. A cut write passes the host's remaining data on
       ``sdd_rx`` as ordinary beats, which the core counts ahead of the next write,
       after which a write cut by ``sd_rst_n`` gives 192 of 512 beats and
       ``ABORT_BUSY`` stays 1. The cut task's number can never be queued again, and
       no ``ERROR`` is reported.
     - serious
     - RTL change after freeze: the SD front end drops every task it holds when the
       SD side of the command FIFO takes the core's flush request, sets ``ERROR``,
       stops the transfer with no padding and no word to the core, and
       ``cqe_sdlink`` drops every ``sdd_tx`` beat until ``CTRL.ENABLE``. The
       interface (Clocks and resets) gives the rule and its bound of 4 ``sd_clk``
       edges.
     - ``sd_queue`` run: core resets (long and 0.4 ns) with tasks queued, executed
       and held, reading (the DMA neighbor still offering beats) and writing (the
       host still sending blocks), then ``CMD43``, ``ABORT``, SD reset and a switch.
       On the RTL before the change it fails at the first cut read (DAT driven 4
       ``sd_clk`` cycles after the cut block's end bit).
   * - G1
     - An idle engine takes NVMe beat 0 into free flops, and the PCIe controller
       pauses more than about six cycles before beat 1. Under the plan's wake rule
       (a unit flop would change) ``core_wake`` falls, the gate closes, and
       ``sq_ready``, free and high, takes the next beat on an edge that the gate
       holds back. The gated flops of that beat never load, so a stale PRP or block
       address is used and the task completes with success. The plan's check (no
       gated flop changes on a held edge) cannot see it. In the reviewed RTL the
       front end's busy flag and the ordering table's count of admitted tasks
       happened to hold the gate open, but the plan stated neither.
     - high
     - An entry-in-progress wake term (``entry_open``, beat count not zero) holds
       the gate open from beat 0 until beat 3 is taken. The verification rule
       flags any gated flop whose load enable is high, or whose D differs from Q,
       on a held edge.
     - bench: idle engine with gaps of 1 to 12 cycles before beats 1, 2 and 3,
       PRP1, PRP2, block address and status checked; gate-hold check
       (``make gate-check``, in CI): every bench run on the flattened RTL, with
       every gated flop's load enable (or D against Q where it has none) and every
       SRAM enable held at each edge that the root gate holds back, seen to fail on
       a dropped ``entry_open`` term and on a ready not loaded low while idle
       (``make gate-check-faults``)
   * - G2
     - ``ptr_rd_valid`` from the west pin band reaches ``wake_q`` through the
       ``core_wake`` OR, 214 to 288 um of wire and two OR levels, 310 to 390 ps
       at SS. ``wake_q`` on the short free branch at the root is clocked about
       300 ps before the mean port arrival, so the path misses by 100 to 190 ps.
       It had no budget and broke the rule of only buffers between pin and flop.
     - medium
     - Every wake term comes from a flop: the valids of ``ptr_rd``, ``ptr_wr`` and
       ``sdd_tx`` are registered at their ports, busy flags take port inputs at
       their idle values, and ``wake_q``, ``idle_q`` and ``idle_before_q`` are
       balanced sinks beside the root gate. The paths have budgets (911 ps to
       ``wake_q``). The gate passes edges for three cycles after the last term, and
       those readies are high by ``n + 3``.
     - sign-off timing of the wake paths at SS; bench: each of ``ptr_rd``,
       ``ptr_wr`` and ``sdd_tx`` on an idle engine, beat taken within three
       cycles of the valid
   * - G3
     - The free branch of plain buffers and long wires was balanced by hand at one
       corner against the gated tree, whose top is a clock gate cell. Cell and
       wire delays scale differently from SS to FF, so at FF the port registers
       of the two branches part by more than 30 ps.
     - medium
     - The free branch starts with a second ``cqe_clock_gate`` (enable tied high,
       test enable on ``scan_en``) that mirrors the root gate at every corner, and
       CTS builds both trees from the same buffer cells.
     - sign-off clocks, port registers within 30 ps of the mean at SS and FF
   * - G4
     - The idle-power estimate scaled the fifth pass's free-branch clock power by
       the number of clock pins, which leaves out the buffers and wire of a branch
       whose few sinks are spread over the die.
     - low
     - The plan carries the limit instead: the free branch's clock power may take
       0.15 x 12.05 - 0.91 = 0.90 mW, measured later on the layout.
     - ``make idle-power`` on the layout
   * - G5
     - The units table showed ``cqe_nvme``, ``cqe_backend`` and ``cqe_sdlink`` as
       gated although parts of them are free, and ``cqe_regs`` without its free
       core side, against the gating section.
     - low
     - The units table marks the free part of each unit.
     - none needed, document only

The review also recomputed the budgets that the plan gave and found them closing
on their estimates: the compare stage at depth 32, the SRAM read path with the 10%
derate, the context write in cycle 1, the east and west port budgets with the port
flops at the edge, the west pin count, the latency of six cycles (nine without the
queue bypass) and the idle ratio. The specification derives each of them. The
latency run has since measured the six cycles, and the synthesis has replaced the
cell-count estimate. The others remain estimates until the runs named there replace
them.

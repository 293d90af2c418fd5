Interface of the command-queue engine
=====================================

The engine ``cqe`` takes tasks from the host in two ways: from the SD bus, through
the SD bus PHY on ``sd_clk``, and from the PCIe controller as NVMe submission
entries on ``core_clk``. It stores each task as a context, orders tasks whose block
ranges overlap, splits them into 4 KiB flash requests on four flash ports, and
reports each finished task as an NVMe completion or as an SD queue-status update.
This note gives what is seen at the ports and registers. The numbers here are the
ones the testbench checks.

Common rules
------------

- Every valid/ready interface transfers a beat in a cycle where both are high at the
  rising edge of its clock. Once valid is high, the sender holds valid and the
  payload until the beat is taken. The engine may hold ready low for any time,
  except ``sdd_tx_ready`` after a reset (see SD data port).
- Every port is registered at its first or last flip-flop. Ready outputs are
  flip-flop outputs, masked only by the domain's synchronized reset, and never
  depend on a valid input in the same cycle.
- The engine stops its core clock when it has nothing to do: no task between
  admission and its completion, and nothing moving through its crossings or its
  register port. While it is stopped, ``ptr_rd_ready``,
  ``ptr_wr_ready`` and ``sdd_tx_ready`` are low. When the valid of one of these
  ports rises in cycle ``n`` and stays high, its ready is high in cycle ``n + 3`` at
  the latest, so the beat is taken by the end of that cycle, unless the port's own
  rules hold the ready low. ``sq_ready`` and ``fl_cpl_ready`` do not depend on the
  clock gate. A stopped engine takes an NVMe entry at full rate and a flash
  completion in any cycle.
- The logical block is 4 KiB on both host paths. Block addresses are 40 bits wide
  and wrap modulo 2^40.
- A task covers the blocks ``lba`` to ``lba + blocks - 1`` modulo 2^40, with 1 to 16
  blocks, so a task at the top of the block space also covers the low blocks that it
  wraps into.
- ``ORDER_DEPTH`` (35) is the number of ordering-table entries. It bounds the tasks
  that are active at once. Tags are 8 bits wide (256 contexts).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - core clock, 900 MHz (1.111 ns)
   * - ``reg_clk``
     - in
     - register port clock, 250 MHz
   * - ``sd_pad_clk``
     - in
     - host SD clock at the pad, up to 208 MHz; reaches the core as ``sd_clk`` at
       the PHY pin ``u_phy/sd_clk``
   * - ``core_rst_n``
     - in
     - core domain reset, active low, asynchronous at the pin
   * - ``sd_rst_n``
     - in
     - SD domain reset, active low, asynchronous at the pin
   * - ``reg_rst_n``
     - in
     - register domain reset, active low, asynchronous at the pin

The three clocks are asynchronous to each other. Each reset has its own
synchronizer. A reset asserts as soon as its pin falls, even with its clock
stopped, and ends on the third rising edge of its own clock after the pin rises.

A reset of one domain alone:

- ``core_rst_n`` clears every task, tag, count and credit, and the registers ``CTRL``
  and the counters. After it ends, ``sq_ready`` stays low, SD executes are held and
  flash completions are taken and dropped until firmware sets ``CTRL.ENABLE``. The
  firmware sets it once the flash, DMA and PCIe neighbors have been drained or
  reset, because requests issued before the reset may still complete.

  In SD mode a core reset also ends every SD task that the SD front end holds,
  whether queued, executed and held, or with its data transfer running, because the
  core keeps no record of them. The SD front end learns of the reset through the
  command crossing, by the 4th rising ``sd_clk`` edge after the pin falls (with
  ``sd_clk`` stopped, the 4th edge after it starts again). When the fall comes while
  the command crossing is still releasing an earlier core reset or a switch, this
  can take up to 3 ``sd_clk`` and 3 ``core_clk`` cycles longer, and a task queued in
  that time is kept. The SD front end then acts as for ``CMD43`` with abort-all,
  except that it sends nothing to the core and pads nothing on ``sdd_rx``:

  * every queue-status bit clears, and every task number can be queued again,
  * the next R1 response carries ``ERROR`` if any task was held,
  * a read transfer stops within its block, as on ``CMD43``,
  * a write transfer stops: its later blocks get no CRC status token, the host data
    still sent for it are discarded, and no beat of it reaches ``sdd_rx`` after the
    core reset ends,
  * the ended tasks send no status update, and ``READY_FOR_DATA`` is 1 again.

  ``sdd_tx`` beats are taken and dropped from the end of the core reset until
  firmware sets ``CTRL.ENABLE``, so no data of a cut read reach the host.
- ``sd_rst_n`` clears the SD front end (queue status, card status, any transfer).
  Every SD task in the core is aborted as for ``CMD43`` with abort-all. The tasks
  that the reset aborts in the core set ``ERROR`` when their status updates arrive.
- ``reg_rst_n`` ends any register access in flight without acknowledging it.
- A reset of either side of a crossing resets both sides of it. The far side sees
  the crossing empty and, once the reset has crossed to it, holds its port not ready
  until the release of the reset has been acknowledged through a synchronizer (for
  ``sdd_tx`` see SD data port). A crossing never replays or invents an entry.
- No port accepts a transfer while the logic behind it is in reset: every ready and
  valid output of a port is low from the fall of its domain's reset pin until the
  end of the first cycle after the reset ends. Each is masked by the synchronized
  reset, which asserts with the pin, so this holds with the clock stopped and from
  power-up. The registers clear on clock edges (the gated units one edge after the
  others, once the root clock gate has opened).

NVMe submission (west, ``core_clk``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``sq_valid``
     - in
     - beat valid
   * - ``sq_ready``
     - out
     - beat taken
   * - ``sq_data[127:0]``
     - in
     - beat payload

An entry is 64 bytes in four beats. Beat ``n`` carries bytes ``16n`` to ``16n+15``,
byte 0 in bits 7:0, so beat 0 bits 31:0 are dword 0. Beats are counted from the end
of the core reset; the engine holds no marker. The fields used:

.. list-table::
   :header-rows: 1

   * - field
     - where
     - use
   * - opcode
     - dword 0 bits 7:0
     - 0x01 write, 0x02 read; any other is an invalid opcode
   * - CID
     - dword 0 bits 31:16
     - returned in the completion
   * - NSID
     - dword 1
     - stored in the context
   * - PRP1
     - dwords 6 and 7
     - written to pointer index 0 of the tag
   * - PRP2
     - dwords 8 and 9
     - written to pointer index 1 of the tag
   * - SLBA
     - dwords 10 and 11
     - start block; bits 63:40 must be zero
   * - NLB
     - dword 12 bits 15:0
     - blocks minus one; at most 15

``sq_ready`` for beat 0 is high only when the engine is in PCIe mode, ``CTRL.ENABLE``
is set, an admission credit is free and a tag is free. Beats 1 to 3 of an entry
are taken without such a condition. Taking beat 0 consumes a credit. An entry takes
at least four cycles, so at most one task is admitted every four cycles.

An entry with an invalid opcode, NLB above 15 or SLBA bits 63:40 set is still given
a tag and an ordering entry, issues no flash request, waits on nothing and blocks
nothing, and completes at once with its status.

NVMe completion (west, ``core_clk``)
------------------------------------

``cq_valid`` (out), ``cq_ready`` (in), ``cq_data[127:0]`` (out). One beat per
completion, 16 bytes, dword 0 in bits 31:0.

.. list-table::
   :header-rows: 1

   * - field
     - bits of ``cq_data``
     - value
   * - dwords 0 to 2
     - 95:0
     - zero (the PCIe controller fills SQ head and SQ ID)
   * - CID
     - 111:96
     - from the entry
   * - phase
     - 112
     - zero (filled by the PCIe controller)
   * - status code
     - 120:113
     - see below
   * - status code type
     - 123:121
     - zero (generic)
   * - CRD, more
     - 126:124
     - zero
   * - DNR
     - 127
     - one for invalid opcode and invalid field

.. list-table::
   :header-rows: 1

   * - status code
     - meaning
   * - 0x00
     - success
   * - 0x01
     - invalid opcode
   * - 0x02
     - invalid field (NLB above 15, or SLBA above 40 bits)
   * - 0x04
     - data transfer error (a flash completion of the task had its error bit set)
   * - 0x07
     - command abort requested (the task was aborted before it finished)

An invalid opcode takes precedence over an invalid field.

Every admitted NVMe entry gets exactly one completion. A task that waits on another
completes after it, unless it is aborted. Other completions leave in any order. A
task that finished before an abort that names it keeps its own status. Completions
never wait on the SD side.

Pointer table port (west, ``core_clk``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ptr_rd_valid``, ``ptr_rd_ready``
     - in, out
     - read request
   * - ``ptr_rd_tag[7:0]``, ``ptr_rd_index[2:0]``
     - in
     - which pointer
   * - ``ptr_rsp_valid``, ``ptr_rsp_data[63:0]``
     - out
     - read data, no back-pressure
   * - ``ptr_wr_valid``, ``ptr_wr_ready``
     - in, out
     - write request
   * - ``ptr_wr_tag[7:0]``, ``ptr_wr_index[2:0]``, ``ptr_wr_data[63:0]``
     - in
     - pointer and value

Each tag has eight 64-bit pointers. Index 0 is PRP1 and index 1 is PRP2 of the NVMe
entry, written at admission. Indexes 2 to 7 are written only through the write
channel. The DMA neighbor loads there the entries of a PRP list that it has fetched
(and may overwrite index 1). For a task of more than eight pages the neighbor keeps
the rest of the list itself. The engine never reads pointers for its own use.

Each read accepted gets one ``ptr_rsp_valid`` beat, in the order accepted, five
cycles after the cycle in which it was accepted. ``ptr_rd_ready`` falls for one cycle
after a cycle in which a write had to wait for its bank. A read returns the value of the
last write to that tag and index accepted in an earlier cycle or in the same cycle,
so a write wins over a read that meets it. When the front end and the write channel
write the same tag and index in one cycle, the write channel's value is kept.

SD data port (west, ``core_clk``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``sdd_tx_valid``, ``sdd_tx_ready``, ``sdd_tx_data[63:0]``
     - in, out, in
     - data from the DMA neighbor to send to the host (SD read tasks)
   * - ``sdd_rx_valid``, ``sdd_rx_ready``, ``sdd_rx_data[63:0]``
     - out, in, out
     - data received from the host (SD write tasks)
   * - ``sdd_rx_error``
     - out
     - with the last beat of a 512-byte SD block: its CRC16 failed on some lane
   * - ``sdd_rx_abort``
     - out
     - the beat is filler for a transfer cut off by an abort or a mode switch

A beat holds eight bytes, byte 0 in bits 7:0. A 4 KiB block is 512 beats and eight
SD blocks of 512 bytes. Data of a task moves in block order. The flash request of
an SD write can be issued before its data; the DMA neighbor holds it until the data
arrive. The flash side completes a read request of an SD task only after the
request's data have been delivered on ``sdd_tx``.

Every SD write transfer gives exactly ``blocks`` x 512 beats on ``sdd_rx``. When the
transfer is cut off, the engine sends the rest of its beats with ``sdd_rx_abort``
high and data zero, so that each request can complete without programming. This
happens at once when the task is aborted (``CMD43``, register ``ABORT``, SD reset or
switch), and the data that the host still sends for the task are discarded. The
beats of the next write transfer follow and are never discarded.

An aborted SD read issues either all of its flash requests or none. Once one of
them has been issued the rest follow, and none is dropped in the port queues, so
every issued block's data can be delivered in block order. When the SD read task
whose data are in transfer is aborted, the engine takes and drops exactly the beats
of that task still to come (``blocks`` x 512 less the beats already taken), so no
data of it reach the host. If the task issued no request, the drop ends at its
status update. The beats of the next SD read are never dropped, and its execute
waits while the drop runs. During a switch to PCIe, and after a core reset
until ``CTRL.ENABLE`` is set, the engine takes and drops every ``sdd_tx`` beat.

A core reset or an SD reset empties the transmit crossing, which then goes through
its reset handshake. The core side learns of an SD reset only through the crossing,
so ``sdd_tx`` beats can still be taken for a short time after ``sd_rst_n`` falls.
With ``sd_clk`` running, the last of them is taken no later than 7 ``sd_clk`` cycles
plus 5 ``core_clk`` cycles after the fall (36 core cycles at 208 MHz). Such beats
can only belong to an SD read, which the reset aborts. The flush drops those in the
crossing and the abort drops the one left in the port register, so none of them
reaches the host. From the end of that window until the release of the reset has
been acknowledged, ``sdd_tx_ready`` is low while the port register holds a beat,
unless every beat is being taken and dropped for an aborted read, a switch or a
core reset as above. A DMA neighbor that keeps ``sdd_tx_valid`` high therefore has no beat taken
in that time, and one that raises it later can have one beat taken into the empty
register. While ``sd_clk`` is stopped the window stays open, and the eight entries
of the crossing and the port register bound the beats taken in it. The design takes
the last beat at most 3 ``sd_clk`` cycles plus 4 ``core_clk`` cycles after the fall,
when the fall comes just after the SD side has started to release an earlier reset,
and the resets run sees it on the 14th core cycle after the fall.

With ``sd_clk`` running, a DMA neighbor that holds ``sdd_tx_valid`` high from the
end of the reset has its second beat taken no later than 6 ``sd_clk`` cycles plus 6
``core_clk`` cycles after that end (the later end, when both domains were reset).
The first beat may be taken at once into the port register. At 208 MHz the bound is
32 core cycles. The design raises ``sdd_tx_ready`` about 4 ``sd_clk`` cycles plus 5
``core_clk`` cycles after the end of an SD reset, and the second beat is taken at
most 25 core cycles after the end of either reset.

A 4 KiB block that holds a beat flagged ``sdd_rx_error`` must not be programmed. The
DMA neighbor completes its flash request with the error bit set, so the task ends
with ``ERROR`` in the card status.

Flash ports (east, ``core_clk``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``fl_req_valid[3:0]``, ``fl_req_ready[3:0]``
     - out, in
     - request handshake of port ``p`` in bit ``p``
   * - ``fl_req_data[255:0]``
     - out
     - request of port ``p`` in bits ``64p+63:64p``
   * - ``fl_cpl_valid[3:0]``, ``fl_cpl_ready[3:0]``
     - in, out
     - completion handshake of port ``p``
   * - ``fl_cpl_data[63:0]``
     - in
     - completion of port ``p`` in bits ``16p+15:16p``

.. list-table:: Request word
   :header-rows: 1

   * - bits
     - field
   * - 39:0
     - block address; the port is bits 1:0 of it
   * - 40
     - write (program); zero for a read
   * - 41
     - SD: the data move over ``sdd_`` rather than by PCIe DMA
   * - 45:42
     - block index within the task (0 to 15)
   * - 47:46
     - zero
   * - 55:48
     - tag
   * - 61:56
     - ordering slot
   * - 63:62
     - zero

.. list-table:: Completion word
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - tag of the request
   * - 13:8
     - slot of the request
   * - 14
     - error
   * - 15
     - zero

A flash port answers each request exactly once, on the port that took it, in any
order. Requests leave each port in the order in which the engine queued them. A
completion whose slot is free or holds another tag is taken and dropped, and
counted in ``ERROR_COUNT``. ``fl_cpl_ready`` is high from the second cycle after
the core reset ends.

A task's blocks go to the ports by block address, so block ``a`` always leaves on
port ``a mod 4``. Up to one request per port per cycle leaves the engine.

Ordering
--------

A new task waits on every active task whose block range overlaps its own, unless
both are reads. It issues no flash request before every task it waits on has
finished (its last flash completion taken, or its abort retired). Tasks with no such
relation are dispatched in any order. The check and the allocation it gates take
two core cycles, so a task admitted four cycles later sees the earlier one.

Without contention (empty table, empty port queue, ready flash port), the first
flash request of an NVMe task is valid at most ten core cycles after the cycle in
which its last submission beat was taken (the design takes six).

Abort and mode switch
---------------------

An abort names a tag, or all tasks. It comes from the register ``ABORT`` (either
mode) or from ``CMD43`` (SD mode). For each active task it names, the engine:

1. stops splitting the task,
2. drops its requests still in the port queues when they reach the queue head,
3. waits for the flash completions of its requests already issued,
4. then frees its ordering entry and sends its completion with status 0x07 (NVMe),
   or its status update marked aborted (SD), and only then frees the tag.

An abort that names no active task has no effect. A task waiting on an aborted task
is released when the aborted task retires. An SD execute that the engine still holds
(before ``CTRL.ENABLE``, or while the beats of a cut read are dropped) is not yet an
active task. ``CMD43`` that names it, abort-all or an SD reset ends it. It never starts, and its
status update marked aborted follows once every execute held before it has started.
No data of a held read reach DAT, and a held write transfer is cut as described in
*SD data port*. The register ``ABORT`` does not reach a held execute. An abort and the last completion of the
same task in one cycle: the completion is taken first, so the task finishes with
its own status. The data transfer of an aborted SD task ends on the SD data port
as described in that section.

When the SD front end stops a write transfer early (on ``CMD43``, or on the status
update of a task aborted through ``ABORT``), it pads the rest of the transfer
internally at up to one beat per ``sd_clk`` cycle (8192 beats at most). A write
task executed before the padding is done finds DAT0 held low (busy) from E+5 of
its ``CMD47`` until it is, and the host must wait for DAT0 to go high before it
sends the first block. After an SD reset, a write task executed while the engine
still completes the write transfers that the reset cut on ``sdd_rx`` finds DAT0
busy in the same way until the engine is done.

Writing ``CTRL.PCIE`` starts the switch from SD bus to PCIe. The engine stops
taking SD commands from the crossing, drops SD status updates, aborts every SD task
as above, takes and drops ``sdd_tx`` beats, fills the rest of an SD write transfer
on ``sdd_rx`` with ``sdd_rx_abort``, and resets the SD crossings from the core side.
The switch finishes without ``sd_clk``. ``STATUS.SWITCH_DONE`` then rises and NVMe
entries are taken. The PHY's transmit enables are forced off from the start of the
switch on, from the fall of ``sd_rst_n`` until the SD reset has ended, and while
``scan_mode`` is high. The engine returns from PCIe to SD mode only through a core
reset, and the SD reset must be asserted with it so that the enables stay off.

Register port (north, ``reg_clk``)
----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``csr_req``
     - in
     - request, held high until ``csr_ack`` rises
   * - ``csr_write``
     - in
     - one for a write
   * - ``csr_addr[5:0]``
     - in
     - word address
   * - ``csr_wdata[31:0]``
     - in
     - write data
   * - ``csr_rdata[31:0]``
     - out
     - read data, valid while ``csr_ack`` is high
   * - ``csr_ack``
     - out
     - acknowledge

Each access is a four-phase handshake: firmware raises ``csr_req`` with write,
address and data stable; the engine raises ``csr_ack`` when the access is done;
firmware lowers ``csr_req``; the engine lowers ``csr_ack``. The next request starts
after ``csr_ack`` is low. The registers are in the core domain. An access made while
the core domain is in reset waits, and is done after the reset ends, as does an
access in flight when the reset falls, on the registers as they are after it. An
unknown address reads zero and ignores writes.

The context window lets firmware find the tag of a command, for example to abort an
NVMe command by its CID. A context holds these dwords:

.. list-table::
   :header-rows: 1

   * - dwords
     - NVMe task
     - SD task
   * - 0
     - CID (15:0), status code given at admission (0x00, 0x01 or 0x02) (23:16),
       opcode (31:24)
     - zero
   * - 1
     - NSID
     - zero
   * - 2, 3
     - start block (39:0), blocks (44:40), write (45), SD (46). For an invalid
       entry, blocks is zero and the other fields are taken from the entry as for a
       valid one.
     - the same, with the SD task number in 51:47
   * - 4, 5
     - SLBA (dwords 10 and 11 of the entry)
     - start block
   * - 6, 7
     - dwords 12 and 13 of the entry
     - blocks minus one in bits 15:0

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x43514531
   * - 0x01
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE``, bit 1 ``PCIE`` (writing 0 after 1 has no effect); both zero after core reset
   * - 0x02
     - ``STATUS``
     - RO
     - bit 0 ``SWITCH_DONE``, bit 1 ``SWITCHING``, bit 2 ``ABORT_BUSY``, bits 15:8
       active tasks, bits 23:16 free credits. ``ABORT_BUSY`` is high while an abort is
       under way, from the ``ABORT`` write, ``CMD43``, an SD reset or the start of the
       switch until every task it named has retired. A task that the abort meets
       before its ordering entry is allocated counts only from the allocation.
   * - 0x03
     - ``ABORT``
     - WO
     - bits 7:0 tag, bit 8 all; a write starts the abort, reads return zero
   * - 0x04
     - ``TASK_COUNT``
     - RO
     - tasks released from the ordering table since core reset, NVMe and SD,
       invalid and aborted ones included, wrapping
   * - 0x05
     - ``ERROR_COUNT``
     - RO
     - bits 15:0 flash completions with error, bits 31:16 dropped completions (free
       slot, other tag, or taken before ``CTRL.ENABLE``). Each half wraps. A dropped
       completion counts in bits 31:16 only, whatever its error bit.
   * - 0x06
     - ``CTX_SELECT``
     - RW
     - bits 7:0 tag, bits 10:8 dword; a write reads that context and is acknowledged once ``CTX_DATA`` holds the dword
   * - 0x07
     - ``CTX_DATA``
     - RO
     - dword of the context chosen by the last ``CTX_SELECT`` write; zero after core reset

Bits that no field names read zero and ignore writes.

SD bus (south, through the PHY)
-------------------------------

The pads ``sd_pad_clk``, ``sd_pad_cmd`` and ``sd_pad_dat[3:0]`` go straight to the
PHY ``u_phy`` (cell ``sdphy``). Between PHY and core, on ``sd_clk``:

.. list-table::
   :header-rows: 1

   * - PHY pin
     - direction at the PHY
     - timing at the PHY pin
   * - ``sd_clk``
     - out
     - the host clock
   * - ``rx_cmd``, ``rx_dat[3:0]``
     - out
     - valid 0.9 ns at most and 0 ns at least after the rising ``sd_clk`` edge
   * - ``tx_cmd``, ``tx_cmd_oe``, ``tx_dat[3:0]``, ``tx_dat_oe``
     - in
     - 0.5 ns setup and 0.2 ns hold to the rising ``sd_clk`` edge

Bits move one per ``sd_clk`` cycle, most significant first. Bus timing is given at
the pads and counted in rising ``sd_clk`` edges. A bit from the host counts at the
edge at which the PHY samples it, and a bit from the engine at the edge at which
the host samples it, which is the edge after the one at which the PHY registers it
from its transmit pins. E below is the edge at which the PHY samples the end bit
of a command or data block from the host.

A command is 48 bits: start 0, direction 1, index 6 bits, argument 32 bits, CRC7,
end 1. The engine answers a valid command with an R1 response of the same form
(direction 0, its own index, the card status as argument). CMD is released at E+1
to E+3 and the response's start bit is sampled at E+4, so NCR is 3 clocks (SD
allows 2 to 64). A command with a CRC7 error gets no response and sets
``COM_CRC_ERROR`` in the next response. An illegal command gets no response and
sets ``ILLEGAL_COMMAND`` in the next response.

.. list-table::
   :header-rows: 1

   * - command
     - argument
     - action
   * - CMD13
     - bit 15 QSR
     - R1 with card status, or with the queue status (bit ``t``: task ``t`` is ready to execute) when QSR is 1
   * - CMD43
     - bits 3:0 operation (1 abort all, 2 abort task), bits 20:16 task
     - abort
   * - CMD44
     - bit 30 direction (1 read), bits 20:16 task, bits 15:0 blocks (1 to 16)
     - first half of queueing a task
   * - CMD45
     - start block address
     - second half; the task is queued and its status bit rises
   * - CMD46
     - bits 20:16 task
     - execute a queued read task; its data follow on DAT
   * - CMD47
     - bits 20:16 task
     - execute a queued write task; the host sends its data on DAT

Card status bits: 23 ``COM_CRC_ERROR``, 22 ``ILLEGAL_COMMAND``, 19 ``ERROR`` (a
task ended with a flash error or was aborted), 12:9 current state (4), 8
``READY_FOR_DATA`` (no data transfer is active). Other bits are zero. Bits 23, 22
and 19 clear once sent. An index not listed, queueing a task number that is still
in use, executing one that is not queued or has the other direction, executing a
task while a data transfer is active (``READY_FOR_DATA`` 0), and CMD45 without CMD44
are illegal commands. Every other command with a good CRC is answered
at any time, also while earlier executes are held.

Data go in 512-byte SD blocks: start 0 on all four lines, 1024 four-bit nibbles
(byte 0 first, high nibble first), CRC16 of each lane, end 1. On a write the
engine answers each block on DAT0 with a CRC status token (start 0, 010 accepted or
101 CRC error, end 1). DAT0 is released at E+1 and E+2, and the token's start bit
is sampled at E+3, as in SD's "E Z Z S", and its end bit at E+7. From E+8 the
engine holds DAT0 low (busy) for as long as the last beat of the block waits for
room in the receive crossing, which is no clock when there is room, then drives
DAT0 high for one clock and releases it. The start bit of the first read block is
sampled two edges after the end bit of the R1 response at the earliest, and that of
each later read block four edges after the end bit of the one before at the
earliest. The receive crossing holds eight beats, so when
the DMA neighbor keeps ``sdd_rx_ready`` low for longer than a block can wait (about
600 ns at 208 MHz), the block loses data. The beats that found room in the
crossing are passed in order and the block is filled at its end with zero beats,
flagged with ``sdd_rx_error`` and answered with the 101 token. One data transfer
is active at a time. A task retires from the SD queue when its flash requests are
done, or when a core reset ends it (see Clocks and resets); its number may then be
queued again.

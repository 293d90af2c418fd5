RTL against the netlist
=======================

The sign-off ``rtl`` check on the globally routed database of the third pass failed on
7 outputs, 387 registers and 9 macro inputs (502 points). ``equiv`` proved that netlist
equal to the synthesised one, so the difference arose in synthesis.

Causes
------

- Equal registers merged. ``opt_merge`` joined 27 registers with an equal twin: the
  completion ready bits with the FIFOs' settle stages (so ``fl_cpl_ready[0,1,3]`` had no
  flop of their own), the SD side settle stages, the SRAM wrappers' input registers,
  the context's acknowledges with the first read-pipe stage, and bit 0 of the order
  table's group bounds. The check did not pair them, and every register that reads one
  of them could not be proved either (FIFO pointers, ``u_order.hits``, the context pipes).
- Registers loaded only with a constant. ``opt_dff`` replaced them with ties. The bits
  tied to 1 failed: the port number in LBA bits 1:0 of ``fl_req_data`` and of the port
  queues' write data, and bit 0 of the SD data unit's token shift register.
- ``memory_dff`` moved three registers into memory read ports, where ``memory_map``
  rebuilt them as unnamed flops, and ``opt_mem_widen`` joined pipeline stages into
  single words. The check copes with both, but the names were lost.

Fix
---

- The synthesis hook runs the memory passes one by one without ``memory_dff`` and
  ``opt_mem_widen``, and sets ``keep`` on the registers of the first cause.
- ``cqe_backend`` forces the port number into the request at the port instead of
  storing it, and ``cqe_sd_dat`` drops the constant bit of its token shift register.
  Port behaviour is unchanged.

Results
-------

Each candidate was synthesised and checked on a database written from its netlist
(``signoff run --only rtl``).

.. list-table::
   :header-rows: 1

   * - candidate
     - ``rtl``
     - points left
   * - third pass (globally routed)
     - fails
     - 7 outputs, 387 registers, 9 macro inputs
   * - keep on every flop, memory passes
     - fails
     - 4 outputs, 1 register, 4 macro inputs (constants)
   * - memory passes and RTL change
     - fails
     - 3 outputs, 314 registers, 5 macro inputs
   * - keep on the merged registers, memory passes and RTL change
     - passes
     - 3 undecided (``u_sdlink.current_tag[7:5]``, passed on random runs)

Synthesised area moved from 18,309 to 18,247 um2. Not yet run: the check on a placed,
scanned and routed database of the new netlist, which the next pass gives.

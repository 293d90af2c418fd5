Third full pass: clock trees, hold delay, routing and the first whole sign-off run
==================================================================================

The flow ran from synthesis on the RTL of commit 5606eb2 (unchanged since), with
the rows floorplan, scan stitching that pairs synchronizer stages by structure,
a hold margin of 10 ps, and the HB delay cells freed for hold work after the
tree. Threads: 8 (``NUM_CORES=8``). Logs: ``build/flow/logs/asap7/cqe/rows``.

Synthesis, floorplan and placement
----------------------------------

- Synthesis: 53,678 instances, 18,309 um2 of cells (``synth_stat.txt``).
- Floorplan: die 223.776 x 162.000 um (36,252 um2), core 219.456 x 157.680 um
  (34,604 um2) at the specification's 54% starting utilization, 1.39:1 with the
  long side south.
- Detailed placement (ideal clocks, slow corner)::

    detailed place report_wns
    wns max -56.69
    tns max -985.24

  5% of the period is -55.6 ps, so the placed WNS misses that goal by 1.1 ps. The
  worst path is again the dispatch pick of ``cqe_order`` into the splitter.

Clock tree and setup repair
---------------------------

The SRAM clock pins were held off the tree and hung on the register tree after
it; clock wires were estimated on M5. The tree builder balanced the gated and
free ``core_clk`` branches with ten delay buffers on the free branch, which puts
the flops 600 to 715 ps after the clock port at SS, and it balances the SD branch
with ``core_clk`` behind the test clock mux: the SD receive flops sit 186 ps (FF)
and 344 ps (SS) after the PHY's ``sd_clk`` pin. With the constraints read again,
setup repair (worst tenth of the endpoints) closed setup in 8 minutes::

  [INFO RSZ-0094] Found 88 endpoints with setup violations.
      final | ... |    0.082 |   -42517.3 |        0.0 |      0 | u_order.rel_status\[1\]$_SDFF_PP1_/D

Hold
----

Before hold work, 5,470 endpoints failed the 10 ps margin (worst -352.8 ps at the
SD receive bits, total -146.7 ns). The stock ``repair_timing -hold`` was run twice
and stopped both times as not converging: on the first try it left the receive
bits at -218.6 ps after 134 ps of added delay and ran on for 30 minutes; on the
second, with the receive bits already padded, it stayed at -59.4 ps on the port
flop ``u_nvme.opcode[6]`` (clocked 120 ps after the mean of the port registers)
with the total falling by about 10 ps a second. The project's own scripts replace it:

- ``flow/sd_receive_hold.tcl``: six HB4 cells before each of the five receive
  flops, 35 to 40 ps of hold slack at SS on placement parasitics.
- ``flow/hold_delay.tcl``: every other endpoint under the margin gets HB cells
  before its pin for its deficit at fast-corner delays, in sweeps; a cell that
  would take setup under 20 ps is taken out again. After the tree: 5,470
  endpoints, 11,026 cells in four sweeps (under a minute), 194 endpoints left.
  Before global routing: 1,561 endpoints under the margin again after detailed
  placement, 1,692 more cells, 192 left.

The endpoints left are the completion data registers of ``cqe_backend``
(``u_backend.cpl_in_data[*]``, -144 ps at worst) and others where setup has no
room for the delay: their launching and capturing clocks are far apart (the SRAM
clock pins hung on leaves of another branch), so setup and hold cannot both be
met by delay on the data path. This is a clock-tree fault, left for the next pass.

Global routing
--------------

The SD pad nets are set dont_touch first: the repair after global routing had
stopped on ``sd_pad_dat[3]`` (RSZ-0074, a pad net routed to two pins). Global
routing on M2 to M7 ended with no overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              625031        234717           37.55%             0 /  0 /  0
  M3              873484        351134           40.20%             0 /  0 /  0
  M4              671375        221699           33.02%             0 /  0 /  0
  M5              754512        155133           20.56%             0 /  0 /  0
  M6              578654        104824           18.12%             0 /  0 /  0
  M7              593192         35223            5.94%             0 /  0 /  0
  Total          4096248       1102730           26.92%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 759905 um

The stage's repair (hold margin 0 there, HB cells barred again) then met 98
setup endpoints (-74.0 ps) and 123 hold endpoints::

      final | ... |   -0.634 |   -42669.0 |       -0.6 |      1 | _89885_/ENA
      final |       0 |      42 |            0 |    +0.2% | -22.992 | -383.758 | u_backend.cpl_in_data[27]$_DFF_P_/D

and the stage report read -15.3 ps WNS and -58 ps TNS for setup. The hold misses
left are port input flops of the flash completion port (``fl_cpl_data`` into
``u_backend.cpl_in_data``): they are clocked well after the mean arrival that the
port budget counts from, so the input's 600 ps setup budget leaves no room for the
delay that hold asks. The cure is in the clock tree (port registers within 30 ps
of the mean, as the specification's clock section asks), not on the data path.

Detailed routing
----------------

Detailed routing started at 16:22 on 8 threads; its first iteration took 74
minutes (peak 27.6 GB), and it had begun the first optimization iteration when
this record was written;
the sign-off command shared the machine at the same time. GDS, the whole
sign-off run, the idle-power and drop scripts and the hand-off views wait for it.

Checks run on the globally routed database
------------------------------------------

The netlist does not change after global routing (detailed routing and fill add
no logic cell), so the logic checks of the sign-off command were run on
``5_1_grt.odb`` through a build-local copy of the configuration, with
``--only`` (a partial run, not a sign-off)::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    7 of 7 items passed
  FAIL  rtl          3 of 6 items passed
        fail outputs: 7 of 567 outputs differ from the RTL: fl_cpl_ready[0], fl_cpl_ready[1], fl_cpl_ready[3], fl_req_data[64], fl_req_data[129] and 2 more
        fail registers: 387 of 12960 registers' next states differ from the RTL: u_backend.cpl_in_valid, u_backend.cpl_in_data[0], ...
        fail macros: 9 of 1785 macro inputs differ from the RTL: u_context.g_bank[3].u_ram.u_macro/ce_in, ...
  FAIL  gatesim      0 of 24 items passed

The final netlist equals the synthesised one (``equiv``), so the ``rtl`` misses lie
between the RTL and synthesis; they are listed in ``signoff/pending`` with the
likely cause (constant-written and equal registers folded by synthesis), which is
not yet proved.

``gatesim`` runs the bench on both netlists from three random start states and
from all ones. Its first runs stopped in core cycle 0 and 1, before the power-up
reset had acted: the pointer-response and flash-request monitors judged power-up
values. The interface now says that every valid output is low from the fourth
clock edge of a reset (the bench's own quiet check already waited four cycles),
and those two monitors start with the first resets. The runs still fail from
seed 3 only, in core cycle 1, on the completion monitor, for the same reason.
Gating the completion and ``sdd_tx`` monitors as well changed the bench's random
stream (the ``sdd_tx`` monitor draws random data), and the RTL ``abort`` run then
failed at core cycle 5,409: "the abort sweep never dropped A's request from its
queue". That change was taken back so that the committed bench passes; the
failure is a finding in its own right (bench or design, not yet analysed) and is
listed in the README.

Own scripts on the globally routed database:

- ``make slvt``: SLVT share 5.3% of 72,082 cells (limit 32%).
- ``make scan-flush``: every chain of the netlist written from ``5_1_grt.odb``
  shifts (eight chains, 1,608 to 1,852 flops, 62 on the register-port chain).

Monitors and the abort run
--------------------------

The completion, ``sdd_tx`` and ``sdd_rx`` monitors now take beats only once the first
resets have acted, and every random draw still runs in every cycle, so the bench's
stream is unchanged. Gatesim on ``5_1_grt.odb`` then passed 24 of 24 items (96 runs,
three random starts and all ones), with coverage at 98.6% of lines and 98.3% of
branches.

The earlier ``abort`` failure was a design fault, not a bench fault. A seed sweep of
the run failed for 14 of 300 seeds on this RTL, and the cause and its fix are in the
record "Abort before allocation". The fix changes the RTL after freeze, so this
layout still carries the fault. The strengthened ``abort`` run fails on it.

Detailed routing
----------------

Detailed routing was restarted from ``5_1_grt.odb`` with eight threads. It was
stopped in its fourth iteration because it was not converging, at a rate that would
not reach a clean layout in the hours left. No GDS was written from this pass.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time (min)
   * - 0
     - 31,304
     - 75
   * - 1
     - 5,778
     - 113
   * - 2
     - 4,871
     - 87

After the third iteration (iteration 2) the violations lay mostly on M2 to M4::

  Viol/Layer      M2     M3     M4
  EOL            224     90    122
  Metal Spacing   93    726    197
  Short          243    185    149
  eolKeepOut    1065    316    576

Global routing had shown 37.6% of M2 in use and no overflow, and no 10 um bin of the
placement is above 89% cell area, so the difficulty is local pin access rather than
congestion. The layout holds 12,618 HB delay cells (17% of the cells) in 6,019 chains. The
last cell of 3,549 chains drives a scan input and of 1,224 a data input, so most of
them pad scan shift links against clock skew, which a tighter clock tree would save.
The fourth pass takes less of M2 and M3 in global routing.

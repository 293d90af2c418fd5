# cqe: SD Express command-queue engine

`cqe` is the command-queue engine of a removable-card flash controller. It takes
tasks from the host over the SD bus (through the SD bus PHY, a black box) or as NVMe
submission entries from the PCIe controller, keeps each task's context and host
pointers in SRAM, orders tasks whose block ranges overlap, splits them into 4 KiB
requests on four flash ports and reports each finished task as an NVMe completion
or an SD queue-status update. It is one flat block on ASAP7 at a 900 MHz core
clock, with 18 SRAM macros and about 50,000 standard cells.

![layout](runs/cqe_layout.png)

Placement of the third full pass after global routing (RTL of commit 5606eb2, flow
of commit f6f5d08): SRAM macros in blue in a north and a south row, the SD PHY in
orange on the south edge, standard cells in grey. Drawn by
`scripts/placement_boxes.tcl` and `scripts/layout_image.py`.

## Targets and results

Figures from the third full pass (run "rows, third full pass" of the run table: RTL
of commit 5606eb2, which is the RTL at freeze, flow of commit f6f5d08) unless a row
names the fourth pass (RTL and flow of commit d230667, run "rows, fourth full pass").
No figure here is from a whole sign-off run yet.

| target | limit | measured | where |
|---|---|---|---|
| setup and hold, SS and FF, 5% OCV, every mode | slack >= 0 | third pass after global routing (flow estimate): setup -15.3 ps, hold -23.0 ps on port-input flops. Fourth pass after the tree (repair log): setup +0.2 ps, hold -123.3 ps on 120 port-input flops | flow; sign-off timing not run on a routed layout yet |
| placed WNS within 5% of the period | >= -55.6 ps | fourth pass -29.7 ps (third pass -56.7 ps) | flow, detailed placement report |
| last submission beat to first flash request | <= 10 cycles | 6 | bench `latency` run (FIGURE latency_cycles) |
| one task every four cycles | <= 4 | 4.000 | bench `workload` run (FIGURE task_interval_cycles) |
| one request per cycle per port | <= 1 | 1.000 | bench `workload` run (FIGURE port_interval_cycles) |
| overlap check and allocation | within 2 cycles | holds | assertion in `cqe_order`, every bench run |
| SLVT share of cells | <= 32% | 5.3% of 72,082 cells (third pass, globally routed) | `make slvt` |
| idle standard-cell power | <= 15% of full load | not measured (needs the final layout) | `make idle-power` |
| static IR drop per rail, PHY VDD pins included | <= 2% (14 mV) | not measured (needs the final layout) | sign-off `ir`, `make phy-ir` |
| cells | about 50,000 | 50,315 logic cells at synthesis (53,685 with buffers), third pass | sign-off `size` |
| line and branch coverage | >= 90% | 98.6% lines, 98.3% branches (RTL and bench of commit 650f1f7) | sign-off `coverage`, in CI |
| mutants caught | 26 of 30, 14 of 20 control | 24 of 30, 19 of 20 (RTL of commit 650f1f7) | sign-off `mutants` (open item) |
| global routing | no overflow | 0 overflow, 759,905 um (third pass) | flow, global route |
| scan shift through every chain | every chain shifts | 8 of 8 chains (third pass, globally routed netlist) | `make scan-flush` |
| final netlist equal to the synthesised one | proved | 6 of 6 items (third pass, globally routed database) | sign-off `equiv` (partial run) |

## Status

The design is **not signed off**. The RTL was frozen at commit 5606eb2 (see the
specification, RTL freeze). The outline at freeze is a die of 223.776 x 162.000 um
and a core of 219.456 x 157.680 um (34,604 um2) at the 54% starting utilization.
Two RTL changes have been made since, each for a failing check:

- Abort before allocation (commit 7485780): a seed sweep of the `abort` run failed
  for 14 of 300 seeds, because `cqe_order` lost an abort that reached it in a
  task's descriptor cycle or first check cycle. Record "Abort before allocation".
- Constant request bits forced at the port, with a synthesis hook that keeps
  merged registers apart (commit e13f603): the sign-off `rtl` check failed on the
  third pass. Record "RTL against the netlist".

Closed so far: the specification, interface and review table; the two Murphi
models (`make model`); the RTL at full size with `ORDER_DEPTH` 35; the testbench
(all twelve runs pass in the sign-off command, and gatesim passes on the third
pass's globally routed netlist) with coverage in CI; the four-state check; the PHY
views and their test; constraints for both modes; the flow through clock trees,
hold delay and global routing on the rows floorplan, with scan chains, the power
grid up to M9, and the crossing and structure entries of the sign-off
configuration.

Open:

- Detailed routing, GDS, the whole sign-off run in both modes, idle power, IR drop,
  the drop at the PHY pins and the hand-off views (`make views`). Detailed routing
  of the third pass took 75 to 113 minutes an iteration and was stopped in its
  fourth iteration with 4,871 violations left, because it was not converging
  (record "Third full pass"). The third pass also carries the abort fault and the
  `rtl` misses, which the fourth pass removes.
- Fourth pass (RTL and flow of commit d230667): placed, clock trees built and
  globally routed with no overflow and a quarter less demand on M2, then stopped
  in the hold repair of global routing (176 port-input endpoints, record "Fourth
  full pass"). Scan chains are now put in clock-leaf order after the tree
  (commit e5407e2), which on the third pass's tree cut the scan inputs below
  10 ps of hold slack from 3,033 to 524, and with them most HB delay cells. The
  fifth pass (the fourth pass's placement, tree stage again) has its clock trees
  built with setup at +0.7 ps and 7,337 delay cells from the hold sweeps, against
  11,354 on the same placement before (record "Scan order by clock leaf"); global
  routing has not run on it.
- Clock tree (review row V8): port registers of the third pass sit from 45 ps
  before to 73 ps after the mean arrival (SS, globally routed) that port budgets
  count from, against 30 ps or 5% of the period, and port-input flops of the flash
  completion port and the pointer write channel keep hold misses (-123 ps after
  the tree of the fourth pass) because their setup budget leaves no room for
  delay. The port registers are to be balanced after the tree.
- The SD tree is balanced with `core_clk` behind the test clock mux (344 ps at SS),
  so each receive bit carries six HB4 delay cells (review row V7).
- Mutants: 24 of 30 over all modules are caught against 26 (listed in
  `signoff/pending` with the survivors' reasons); control logic passes.
- `rtl` misses of the third pass are listed in `signoff/pending` until a whole run
  on the fourth layout shows the fix.
- A tag abort that arrives between an SD execute and its decode leaves the task
  running, as the specification now states.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a
`SIGNOFF PASS` from it counts as signed off. The flow runs in
OpenROAD-flow-scripts with Yosys and OpenROAD; the testbench runs in Verilator,
the four-state check in Icarus Verilog, layout pictures in KLayout, and the
protocol models in the Murphi checker rumur (Debian package `rumur`, only for
`make model`).

## Building and testing

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | view test, four-state check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, `signoff run --early` on that database, and the floorplan and scan check (about 32 minutes on 8 cores on a fresh clone) |
| `make final` | the flow to GDS (`build/flow/results/asap7/cqe/rows/`) |
| `make signoff` | every stage to GDS, then the whole sign-off run and the project's own scripts |
| `make views` | hand-off views: GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC |
| `make model` | the two Murphi models (outside CI) |
| `make flow-adopt` | stamps the finished stages of a `build/` folder made before stages were stamped |

`build/` holds every result and is never committed; every result is rebuilt from
the committed files.

Each flow stage keeps a stamp beside its results (`stamps/` in the results
folder), a SHA-256 over the contents of its inputs and the stamp of the stage
before it. Before ORFS runs, the results of every stage whose stamp still
matches get the current date, so a `build/` folder kept from an earlier
checkout is reused as long as nothing in it changed. The first stage whose
inputs differ is removed with every later stage. A changed hook script thus
reruns its own stage, which ORFS alone would not notice. A `build/` folder made
before stamps existed is taken over once with `make flow-adopt`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `cqe.sv` is the top |
| `tb/` | self-checking testbench, reference model, four-state check |
| `views/` | SD PHY LEF, Liberty and model; models of the register-file macros |
| `flow/` | ORFS configuration, constraints by mode and the flow hooks |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `scripts/` | the project's own checks and the stage stamps |
| `model/` | Murphi models of the ordering protocol |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture |
| `tests/` | inputs of the project's own tests (`cases/`) and planted faults |

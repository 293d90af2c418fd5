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

Figures from the third full pass (run "rows, third full pass" of the run table:
RTL of commit 5606eb2, which is the RTL at freeze, flow of commit f6f5d08)
unless a row says otherwise. No figure here is from a whole sign-off run yet.

| target | limit | measured | where |
|---|---|---|---|
| setup and hold, SS and FF, 5% OCV, every mode | slack >= 0 | after global routing (flow estimate): setup -15.3 ps (stage report), hold -23.0 ps on port-input flops that repair left | flow; sign-off timing not run on the routed layout yet |
| placed WNS within 5% of the period | >= -55.6 ps | -56.7 ps (missed by 1.1 ps) | flow, detailed placement |
| last submission beat to first flash request | <= 10 cycles | 6 | bench `latency` run (FIGURE latency_cycles) |
| one task every four cycles | <= 4 | 4.000 | bench `workload` run (FIGURE task_interval_cycles) |
| one request per cycle per port | <= 1 | 1.000 | bench `workload` run (FIGURE port_interval_cycles) |
| overlap check and allocation | within 2 cycles | holds | assertion in `cqe_order`, every bench run |
| SLVT share of cells | <= 32% | 5.3% of 72,082 cells (globally routed) | `make slvt` |
| idle standard-cell power | <= 15% of full load | not measured (needs the final layout) | `make idle-power` |
| static IR drop per rail, PHY VDD pins included | <= 2% (14 mV) | not measured (needs the final layout) | sign-off `ir`, `make phy-ir` |
| cells | about 50,000 | 50,315 logic cells at synthesis (53,685 with buffers) | sign-off `size` |
| line and branch coverage | >= 90% | 98.1% lines, 97.7% branches | sign-off `coverage`, in CI |
| mutants caught | 26 of 30, 14 of 20 control | 24 of 30, 18 of 20 | sign-off `mutants` (open item) |
| global routing | no overflow | 0 overflow, 759,905 um | flow, global route |
| scan shift through every chain | every chain shifts | 8 of 8 chains (netlist of the globally routed database) | `make scan-flush` |
| final netlist equal to the synthesised one | proved | 6 of 6 items (globally routed database) | sign-off `equiv` (partial run) |

## Status

The design is **not signed off**. The RTL is frozen at commit 5606eb2 (see the
specification, RTL freeze); the outline at freeze is a die of 223.776 x 162.000 um
and a core of 219.456 x 157.680 um (34,604 um2) at the 54% starting utilization.

Closed so far: the specification, interface and review table; the two Murphi
models (`make model`); the RTL at full size with `ORDER_DEPTH` 35; the testbench
(all twelve runs pass in the sign-off command) with coverage in CI; the four-state
check; the PHY views and their test; constraints for both modes; the flow through
clock trees, hold delay and global routing on the rows floorplan, with scan chains
(the floorplan and scan check passes on the placed database), the power grid up to
M9, and the crossing and structure entries of the sign-off configuration (both
checks pass on the placed database).

Open:

- Detailed routing, GDS, the whole sign-off run in both modes, idle power, IR drop,
  the drop at the PHY pins and the hand-off views (`make views`): detailed routing
  of the third pass was in its first iteration when these figures were written, so
  none of these has run on a routed layout yet.
- `rtl` (sign-off, run on the globally routed database): 7 outputs, 387 registers
  and 9 macro inputs differ between the RTL and the netlist, which `equiv` proves
  equal to the synthesised one; listed in `signoff/pending` with the likely cause
  (registers written only with constants, and equal registers, folded by
  synthesis), not yet proved.
- `gatesim`: every run fails from random start seed 3 in core cycle 1, where the
  completion monitor judges the power-up value before the reset acts (listed in
  `signoff/pending`). Gating that monitor and the `sdd_tx` monitor to the first
  resets changed the bench's random stream, and the RTL `abort` run then failed at
  core cycle 5,409 ("the abort sweep never dropped A's request from its queue");
  that bench change is not committed, and the failure is not yet analysed.
- Clock tree: the tree builder balanced the gated and free `core_clk` branches with
  ten delay buffers, and port registers end up to 120 ps from the mean arrival
  that port budgets count from. Port-input flops of the flash completion port
  keep hold misses (-23 ps after global routing) because their setup budget leaves
  no room for delay; the port registers are to be balanced after the tree.
- The SD tree is balanced with `core_clk` behind the test clock mux (344 ps at SS),
  so each receive bit carries six HB4 delay cells (review row V7).
- The dispatch pick of `cqe_order` into the splitter is the worst setup path at
  every stage; placed WNS misses its goal by 1.1 ps.
- Mutants: 24 of 30 over all modules are caught against 26 (listed in
  `signoff/pending` with the survivors' reasons); control logic passes.
- Idle power, IR drop, the drop at the PHY pins, the SLVT share on the final
  layout, the scan flush on the final netlist and the hand-off views need the
  final database.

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

`build/` holds every result and is never committed; every result is rebuilt from
the committed files.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `cqe.sv` is the top |
| `tb/` | self-checking testbench, reference model, four-state check |
| `views/` | SD PHY LEF, Liberty and model; models of the register-file macros |
| `flow/` | ORFS configuration, constraints by mode and the flow hooks |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `scripts/` | the project's own checks |
| `model/` | Murphi models of the ordering protocol |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture |
| `tests/` | inputs of the project's own tests (`cases/`) and planted faults |

# cqe: SD Express command-queue engine

`cqe` is the command-queue engine of a removable-card flash controller. It takes
tasks from the host over the SD bus (through the SD bus PHY, a black box) or as NVMe
submission entries from the PCIe controller, keeps each task's context and host
pointers in SRAM, orders tasks whose block ranges overlap, splits them into 4 KiB
requests on four flash ports and reports each finished task as an NVMe completion
or an SD queue-status update. It is one flat block on ASAP7 at a 900 MHz core
clock, with 18 SRAM macros and about 50,000 standard cells.

![layout](runs/cqe_layout.png)

Placement of commit 5606eb2 (detailed placement, before the clock tree): SRAM macros in blue in a
north and a south row, the SD PHY in orange on the south edge, standard cells in grey.
Drawn by `scripts/placement_boxes.tcl` and `scripts/layout_image.py`.

## Targets and results

Figures from commit 5606eb2 (RTL as at the current commit), run "rows, second full
pass" of the run table, unless a row says otherwise. The layout is not routed yet,
so no timing or power figure here is a sign-off figure.

| target | limit | measured | where |
|---|---|---|---|
| setup and hold, SS and FF, 5% OCV, every mode | slack >= 0 | setup +0.2 ps after the clock tree and repair (flow estimate, slow corner); hold -317 ps when hold repair was stopped | flow; sign-off timing not run yet |
| placed WNS within 5% of the period | >= -56 ps | -54.5 ps | flow, detailed placement |
| last submission beat to first flash request | <= 10 cycles | 6 | bench `latency` run (FIGURE latency_cycles) |
| one task every four cycles | <= 4 | 4.000 | bench `workload` run (FIGURE task_interval_cycles) |
| one request per cycle per port | <= 1 | 1.000 | bench `workload` run (FIGURE port_interval_cycles) |
| overlap check and allocation | within 2 cycles | holds | assertion in `cqe_order`, every bench run |
| SLVT share of cells | <= 32% | 6.3% (placed) | `make slvt` |
| idle standard-cell power | <= 15% of full load | not measured (needs the routed layout) | `make idle-power` |
| static IR drop per rail, PHY VDD pins included | <= 2% (14 mV) | not measured (needs the routed layout) | sign-off `ir`, `make phy-ir` |
| cells | about 50,000 | 50,315 logic cells at synthesis (53,685 with buffers) | sign-off `size` |
| line and branch coverage | >= 90% | 98.1% lines, 97.7% branches | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 control | 24 of 30, 18 of 20 | sign-off `mutants` (open item) |


## Status

The design is **not signed off**. Closed so far: the specification, interface and
review table; the two Murphi models (`make model`); the RTL at full size with
`ORDER_DEPTH` 35; the testbench (all twelve runs pass in the sign-off command,
7 s together) with coverage; the four-state check; the PHY views and their test;
constraints for both modes, which pass the early sign-off run on the placed
database; the flow through placement on the rows floorplan, with scan chains and
the power grid up to M9.

Open:

- Clock-tree repair, routing, GDS and the whole sign-off run are still to be run
  on this commit. The hand-off views (`make views`) need the routed database.
- Mutants: 24 of 30 over all modules are caught against 26 (listed in
  `signoff/pending` with the survivors' reasons); control logic passes.
- The dispatch pick of `cqe_order` into the splitter is the worst path at placement
  (-54.5 ps) and after the tree (-161 ps before repair, closed by repair).
- Hold repair after the tree met 9,353 failing endpoints (scan shift links and
  the SD receive bits) and was stopped when it no longer converged; the flow bars
  the HB delay cells, which the next run frees for hold repair.
- Idle power, IR drop and the drop at the PHY pins have no figure yet.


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

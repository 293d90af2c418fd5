# cqe: SD Express command-queue engine

`cqe` is the command-queue engine of a removable-card flash controller. It takes
tasks from the host over the SD bus (through the SD bus PHY, a black box) or as NVMe
submission entries from the PCIe controller, keeps each task's context and host
pointers in SRAM, orders tasks whose block ranges overlap, splits them into 4 KiB
requests on four flash ports and reports each finished task as an NVMe completion
or an SD queue-status update. It is one flat block on ASAP7 at a 900 MHz core
clock, with 18 SRAM macros and about 50,000 standard cells.

![layout](runs/cqe_layout.png)

LAYOUT_CAPTION

## Targets and results

RESULTS_TABLE

## Status

STATUS_TEXT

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
| `make ci` | view test, four-state check, `signoff run --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` on that database, and the floorplan and scan check |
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

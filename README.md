# cqe: SD Express command-queue engine

`cqe` is the command-queue engine of a removable-card flash controller. It takes
tasks from the host over the SD bus (through the SD bus PHY, a black box) or as NVMe
submission entries from the PCIe controller, keeps each task's context and host
pointers in SRAM, orders tasks whose block ranges overlap, splits them into 4 KiB
requests on four flash ports and reports each finished task as an NVMe completion
or an SD queue-status update. It is one flat block on ASAP7 at a 900 MHz core
clock, with 18 SRAM macros and about 50,000 standard cells.

<img src="runs/cqe_layout.png" width="450" alt="layout">

Sixth pass, variant B (layout of commit f1e0ccd) after the first detailed-routing
iteration: SRAM macros in a north and a south row, named by role, the SD PHY with
its 5 um keep-out on the south edge, standard cells shaded by unit (grey: gates
that synthesis named, fill). Drawn by `make picture-layout` from `6_final.odb`.

## Targets and results

The design is **not signed off**, and release 1.0 has not been made. No whole
sign-off run has been made since the fifth pass. Each figure names its run:

- *5th*: whole sign-off run of the fifth pass (layout of commit 531338c,
  `runs/signoff.csv`, record "Fifth pass to GDS").
- *6B*: sixth pass, variant B (layout of commit f1e0ccd, RTL with the root clock
  gate before its review fixes), routed with one detailed-routing iteration, with
  sign-off's clocks, electrical, power and IR checks run on it (records "Sixth
  pass" and "Seventh pass"). These are estimates.
- *7th*: seventh pass (flow of commit 0f55ad0 on the RTL with the review fixes,
  routing rerun at commit aadd05d), the flow's own figures up to detailed routing
  (record "Seventh pass").
- *RTL*: the sign-off command's RTL groups on the bench of commit 5a42aa2.

| target | limit | measured | run | where |
|---|---|---|---|---|
| setup, SS, 5% OCV, every mode | slack >= 0 | 5th: -21.8 ps (func, 16 endpoints); shift met. 7th: +0.29 ps after the global-route stage's repair; -17.33 ps (TNS -89 ps) in the final stage's report on extracted parasitics (flow, no OCV) | 5th, 7th | sign-off `slack` (open) |
| hold, SS/TT/FF, every mode | slack >= 0 | 5th: func -134.9 / -100.0 / -73.5 ps; shift -656.1 / -463.7 / -351.2 ps. 7th after global routing: 15 endpoints under the 10 ps margin, worst -32.9 ps at `u_backend.g_port[2].o_valid` (flow) | 5th, 7th | sign-off `slack` (open) |
| port registers near the mean clock arrival | 55.6 ps (5%) | 5th: 87.4 ps at SS (34 over), shift 637.9 ps. 6B: 69.4 ps at SS (3 over), shift within its limit | 5th, 6B | sign-off `clocks` (open) |
| clock pin slew at TT | 60 ps | 6B: 153.7 ps (44 pins). Cause found (SRAM clock pins on register leaves) and fixed in the tree stage, not yet measured | 6B | sign-off `clocks` (open) |
| slew and capacitance | 320 ps, Liberty | 6B: 398 ps on delay-cell outputs, 137 pins over at SS; no capacitance item. Cause found (delay cells at macro origins) and fixed, not yet measured | 6B | sign-off `electrical` (open) |
| SD flops against core flops in shift mode | hold met | 6B: 6.6 ps between the means after the test clock tap (flow) | 6B | sign-off `slack` shift (open) |
| last submission beat to first flash request | <= 10 cycles | 6 | RTL | sign-off `bench` |
| one task every four cycles | <= 4 | 4 | RTL | sign-off `bench` |
| one request per cycle per port | <= 1 | 1 | RTL | sign-off `bench` |
| SLVT share of cells | <= 32% | 5.4% of 66,020 cells | 5th | `make slvt` |
| idle standard-cell power | <= 15% of full load | 6.8% (0.83 of 12.23 mW); fifth pass 23.3% | 6B | `make idle-power` |
| static IR drop per rail | <= 2% (14 mV) | VSS 1.91% (13.3 mV), VDD 1.72% with the bump pads that overlap the block's edges; 2.62% without them | 6B | sign-off `ir` |
| drop at the PHY's VDD and VSS pins | <= 14 mV | VDD 6.57 mV, VSS 5.93 mV; fifth pass 23.2 / 33.3 mV | 6B | `make phy-ir` |
| cells | about 50,000 | 53,046 at synthesis | 5th | sign-off `size` |
| line and branch coverage | >= 90% | 98.8% lines, 98.6% branches | RTL | sign-off `coverage`, in CI |
| mutants caught | 26 of 30, 14 of 20 control | 25 of 30, 18 of 20 control (two survivors change no output but stay undecided by the command's proof) | RTL | sign-off `mutants` (open, `tool:` row) |
| gate-level simulation | every run passes | 24 of 24 | 5th | sign-off `gatesim` |
| final netlist equal to the synthesised one and to the RTL | proved | equiv and rtl pass on the tree stage's database | 7th | sign-off `equiv`, `rtl` (`make equiv-tree`) |
| global routing | no overflow | 0 overflow, 700,135 um | 7th | flow, global route |
| detailed routing, DRC, LVS | clean | 7th: router 0 violations after 8 iterations (1 h 4 min, layout of commit aadd05d); the first run had stalled at 38 at one macro pin edge. Sign-off not yet run | 7th | flow; sign-off `routing`, `drc`, `lvs` (open) |
| scan shift through every chain | every chain shifts | 8 of 8 chains | 5th | `make scan-flush` |
| hand-off views read back | pins, arcs agree | 31 of 31 items on 6B's database; the check fails on each of its three damaged copies | 6B | `make check-handoff-faults` |

## Status

The RTL was frozen at commit 5606eb2 (see the specification, RTL freeze), with
the outline of a 223.776 x 162.000 um die (goal `die_area_um2`, at most 36,252
um2) and a 219.456 x 157.680 um core. RTL changes since, each for a failing check:

- Abort before allocation (commit 7485780): a seed sweep of the `abort` run.
- Constant request bits forced at the port (commit e13f603): the `rtl` check.
- Registered dispatch pick (commit 5c35f26): setup -21.8 ps on the dispatch path
  in the fifth pass's whole run. The `abort` run now sweeps an abort around the
  pick; the pipeline model has the held register.
- One core clock gate at the root (commits f1e0ccd and 0573d3a): idle power
  23.3% against 15% in the fifth pass, most of it clock power. A design review of
  the change found five faults (rows G1 to G5 of the design review), all fixed in
  the RTL and the plan, with bench cases for rows G1 and G2.

Closed: the specification, interface and review table; the two Murphi models
(`make model`); the RTL with the testbench (all runs pass) and coverage in CI; the
four-state check; the PHY views with their test and the note for the PHY's owner
(`doc/phy_views.rst`); constraints for both modes; the flow on the rows floorplan
with scan chains and the supply grid up to M9; netlist integrity through the tree
stage; the hand-off views by make with their own read-back check; the integration
notes with the bump positions that sign-off assumes.

Open, each with its figure in `signoff/pending` where a whole run measured it:

- The seventh pass is routed to the end with no router violation, after the fix at
  the macro pin edges. The ECO stage on it, its finishing stages and the whole
  sign-off run (`make signoff`) have not been made.
- Every sign-off figure of the seventh pass: the table above gives the flow's own
  or the sixth pass's estimates.
- Hold at the port inputs and outputs (review rows V7 and V8) and port skew:
  the flow leaves up to 15 endpoints under its margin, `o_valid` of the flash ports
  the worst, with no setup room for a delay cell on the port branch.
- Mutants: 25 of 30 against 26 (`tool:` row; every survivor is listed with its
  trace).
- Review row V9: the transmit crossing takes `sdd_tx` beats for about 12 core
  cycles after `sd_rst_n` falls, which the interface does not bound yet.
- The PHY owner's acceptance of the PHY views (`doc/phy_views.rst`), which lies
  outside this repository.
- Release 1.0 and its tag wait for a whole sign-off run on a layout routed to the
  end.
- A tag abort that arrives between an SD execute and its decode leaves the task
  running, as the specification states.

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
| `make ci` | view test, four-state check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on that database, and the floorplan and scan check (the PHY keep-out is held to legal placements only) |
| `make final` | the flow to GDS (`build/flow/results/asap7/cqe/rows/`) |
| `make signoff` | every stage to routing, the ECO stage and its finishing stages (variant `rows_eco`), then the whole sign-off run (`--record`), the project's own scripts and the hand-off views with their check |
| `make views`, `make write-views` | hand-off views in `build/views/`: GDS, LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC per mode; `write-views` takes `VIEW_DB`, `VIEW_GDS` and `VIEW_PARASITICS` (the sign-off run's SPEF folder) without running the flow |
| `make check-handoff`, `make check-handoff-faults` | the abstract and the SS timing model read back around a wrapper and held to the block; the second also damages copies of the views and expects the check to fail on each |
| `make risk-figures` | the figures of the specification's known risks from a sign-off run |
| `make eco`, `make eco-final` | ECO stage on the routed database into the variant `rows_eco`, then its finishing stages; `signoff run signoff/cqe.toml` judges that variant by default (`-D layout=rows` the routed one before it) |
| `make model` | the two Murphi models (outside CI) |
| `make equiv-tree` | `signoff run --only equiv,rtl` on the tree stage's database; `make route` runs it first |
| `make pictures` | layout, global-route congestion, router markers and IR map of the current layout (`build/pictures/`) |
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
| `doc/` | specification, interface, design review, integration notes, PHY view notes |
| `runs/` | run table, run records, layout picture |
| `tests/` | inputs of the project's own tests (`cases/`) and planted faults |

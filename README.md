# cqe: SD Express command-queue engine

`cqe` is the command-queue engine of a removable-card flash controller. It takes
tasks from the host over the SD bus (through the SD bus PHY, a black box) or as NVMe
submission entries from the PCIe controller, keeps each task's context and host
pointers in SRAM, orders tasks whose block ranges overlap, splits them into 4 KiB
requests on four flash ports and reports each finished task as an NVMe completion
or an SD queue-status update. It is one flat block on ASAP7 at a 900 MHz core
clock, with 18 SRAM macros and about 50,000 standard cells.

<img src="runs/cqe_layout.png" width="450" alt="layout">

Fourteenth pass, final layout of release 1.4 (variant `rows_eco_slew`, flow of
commit c103fdc): SRAM macros in a north and a south row, named by role, the SD PHY with its 5 um keep-out
on the south edge, standard cells shaded by unit (grey: gates that synthesis named,
fill). Drawn by `make picture-layout` from `6_final.odb`.

## Targets and results

The whole sign-off run of the final layout ends **SIGNOFF OPEN**, so the design is
**not signed off**. Every check passes but one: the mutant bar, where 25 of 30
mutants are caught against 26. That item is open under a pending row whose reason
starts with `tool:` (see Status). Setup, hold, clock trees, slew, routing, DRC,
LVS, IR drop and the goals all pass.

The figures below come from the fourteenth pass: `make signoff` at commit c103fdc
in the checkout of the twelfth pass, which kept the twelfth pass's routed database
(every stage's stamp matched) and ran the ECO stage and everything after it, the
whole sign-off run of the final layout of release 1.4 (variant `rows_eco_slew`,
record "Fourteenth pass", `runs/signoff.csv`), the project's own
scripts and the hand-off views on the same layout. The known-risk figures of the
specification come from the same sign-off run.

| target | limit | measured | check |
|---|---|---|---|
| setup, SS, 5% OCV, every mode | slack >= 0 | func +10.3 ps, shift +6.59 ns | sign-off `slack` |
| hold, SS/TT/FF, every mode | slack >= 0 | func +17.4 / +14.4 / +9.0 ps; shift +17.4 / +14.4 / +8.7 ps | sign-off `slack` |
| port registers near the mean clock arrival | 55.6 ps (5%) | 41.3 ps at SS, none over | sign-off `clocks` |
| clock pin slew at TT | 60 ps | 57.5 ps | sign-off `clocks` |
| slew and capacitance | 320 ps, Liberty | 306.0 ps at SS (281.9 ps at FF); capacitance 12.3 fF against 23.0 fF | sign-off `electrical` |
| last submission beat to first flash request | <= 10 cycles | 6 | sign-off `bench` |
| one task every four cycles | <= 4 | 4 | sign-off `bench` |
| one request per cycle per port | <= 1 | 1 | sign-off `bench` |
| SLVT share of cells | <= 32% | 5.8% of 69,601 cells | `make slvt` |
| idle standard-cell power | <= 15% of full load | 6.4% (0.77 of 12.07 mW, on the bench's idle run) | `make idle-power` |
| static IR drop per rail | <= 2% (14 mV) | VSS 1.95% (13.7 mV), VDD 1.85% (13.0 mV) | sign-off `ir` |
| drop at the PHY's VDD and VSS pins | <= 14 mV | VDD 6.16 mV, VSS 5.34 mV | `make phy-ir` |
| cells | about 50,000 | 50,194 logic cells at synthesis (53,495 with buffers and ties), 69,601 placed | sign-off `size` |
| die area | <= 36,252 um2 | 36,251.7 um2 (223.776 x 162.000 um) | sign-off `goals` |
| line and branch coverage | >= 90% | 99.1% lines, 99.0% branches | sign-off `coverage`, in CI |
| mutants caught | 26 of 30, 14 of 20 control | 25 of 30, 18 of 20 control | sign-off `mutants` (open, `tool:` row) |
| gate-level simulation | every run passes | 24 of 24 | sign-off `gatesim` |
| final netlist equal to the synthesised one and to the RTL | proved | pass | sign-off `equiv`, `rtl` |
| global routing | no overflow | 0 overflow | flow, global route |
| detailed routing, DRC, LVS | clean | 0 router violations (ECO stage: 7 iterations), 0 DRC markers, 0 shorts and 0 opens | sign-off `routing`, `drc`, `lvs` |
| scan shift through every chain | every chain shifts | 8 of 8 chains (SCAN FLUSH PASS) | `make scan-flush` |
| hand-off views read back | pins, arcs agree | 93 of 93 items on the final layout (31 at each of SS, TT and FF); the check fails on each of its four damaged copies | `make check-handoff-faults` |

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
- A core reset ends the SD tasks that the card holds (after release 1.1): a directed
  simulation of a core reset alone in SD mode (row V10 of the design review). The
  SD front end drops its tasks when the command FIFO's SD side takes the core's
  flush request, sets `ERROR`, stops the transfer without padding, and `sdd_tx`
  beats are dropped until `CTRL.ENABLE`. The interface (Clocks and resets) gives the
  rule, and the `sd_queue` run judges it. Release 1.2 is the first layout of this
  RTL.
- Faults found at the ports with the PHY model on the SD bus, each with a bench case
  that fails on the RTL before the repair (after release 1.4, commits 780583b and
  b57cb50):
  - the CRC status token started one clock late at the pads (E+4 against SD's E+3),
    because the PHY registers both directions;
  - an aborted SD read that had a block dropped at a port queue head never retired,
    since the DMA neighbor delivers SD read data in block order. An aborted SD read
    now issues all of its blocks or none;
  - after a cut SD read the next read lost its first beats, because every `sdd_tx`
    beat was dropped until the cut task retired. The drop is now counted to the
    cut read's own beats;
  - the overlap check did not wrap at the top of the 40-bit block space;
  - port readies and valids stayed high for up to four edges after a reset pin
    fell. Each is now masked with the synchronized reset.
- Faults read from the files, with no bench case (same commits): the transmit
  gate's force-off came from an OR of two flops that change on one edge (now the
  single flop `sd_stop`), and the crossing FIFOs' push and pop enables held the
  asynchronously asserted reset (now a blocked flag on the domain clock).
- The ordering table's empty held register loaded on every edge, also on edges
  that the root gate holds back. The gate-hold check found it on its first run. The
  load reloaded the value held, so nothing was lost. The register now waits on the
  registered `core_idle` while empty (commits 9b087e1 and 3c5aa5f, the first form put
  the candidate OR on the dispatch path).
- Two faults that the layout attempts of the repaired RTL showed (record
  "Seventeenth pass"): a CRC status token stage that synthesis made a constant, so
  the `rtl` check found no partner for it (commit acb3363), and `sdd_tx_valid` in
  the SD data port's busy flag and so in the root gate's enable (commit 30d1f57),
  which `make check-wake` now rules out.
- SD commands refused as illegal while the core held an execute (commit 83aaf22):
  an execute that waited for `CTRL.ENABLE`, or a read behind the drop of a cut read,
  stayed in the single command register of `cqe_sdlink`, the four-word command
  crossing filled, and the SD front end refused the sixth command after it. Executes
  now wait in a queue of their own, which queue and abort commands pass. The `abort`
  and `resets` runs queue eight tasks behind a held execute, and abort held reads and
  writes, and fail on the RTL before the repair at the sixth CMD45.
- The block count of an NVMe entry is registered as sent and masked by a registered
  bad flag after the register (commit 5c7130d): the path from `sq_data` through the
  count's range check into the count's own mux missed setup by 14.2 ps at SS in the
  nineteenth pass. Values at every port and cycle are unchanged; the bench, coverage,
  mutants, gate-hold and four-state checks pass on it.
- An SD reset ends the executes that the core holds (commits 967ae35 and 915498a). An
  execute held before `CTRL.ENABLE`, or a read held behind the drop of a cut read,
  used to start after `sd_rst_n` fell, so the old read issued its requests beside a
  new task on the same tag or never retired. The reset now cuts every held execute
  as abort-all does. The write transfers that it cut are filled on `sdd_rx` while the
  receive crossing stays in its flush, and the SD front end holds a write executed
  meanwhile busy on DAT0, since before this a new write's blocks overflowed the
  crossing during the fill. The `resets` run ends held reads and writes and an
  active 16-block write by `sd_rst_n` and runs the numbers again, and the `abort`
  run's SD reset sweep fails whenever the reset misses the held read. All of these
  fail on the RTL before the repair.

Closed: the specification, interface and review table; the two Murphi models
(`make model`); the RTL with the testbench (all runs pass) and coverage in CI; the
four-state check; the PHY views with their test and the note for the PHY's owner
(`doc/phy_views.rst`); constraints for both modes; the flow on the rows floorplan
with scan chains and the supply grid up to M9; the ECO stage and the slew step that
closed setup, hold, clock pin slew and signal slew on the release layout, with
delay cells planned after the SLVT swaps, with a 12 ps margin and the delays of a
cell at a pin, on a pin that every path under the window runs through, and SLVT
swaps that aim at 20 ps of setup after the clock and slew swaps (records "Thirteenth
pass" and "Fourteenth pass"); every sign-off check of the release
layout except the mutant bar; IR drop, the drop at the PHY's pins and idle
power; the hand-off views by make with their own read-back check at every corner; the integration
notes with the bump positions that sign-off assumes; review row V9 (the interface
bounds the `sdd_tx` beats taken after `sd_rst_n` falls, and the bench checks it);
review row V10 (a core reset ends the SD tasks, with its bench run and the layout of
releases 1.2 to 1.4); one unbroken `make signoff` from a clean checkout into an
empty `build/` (release 1.2).

Open:

- The RTL with every repair, the SD reset repair and the execute queue included, has
  no signed-off layout yet. Its layout from an empty `build/` with the core outline
  fixed at RTL freeze (record "Twenty-first pass": `make signoff NUM_CORES=14` at
  commit 915498a) was routed with no global-route overflow and one router marker,
  with setup at -19.5 ps on 12 endpoints and hold at -37.1 ps on 32 at FF in the
  sign-off timing check of the routed database, about what the ECO stage closed in the
  twentieth pass. Its ECO stage, slew step and whole sign-off run have not run to the
  end, so it is not signed off. The last layout run through every stage (record
  "Twentieth pass", commit 9bc6e3d) ended SIGNOFF FAIL on hold at FF on one write data
  pin of context bank 0 (-6.1 ps), the clock pin slew at TT on five read data flops of
  pointer bank 4 (90.6 ps against 60 ps) and the die (37,019 um2 against the
  `die_area_um2` goal of 36,252 um2, from a core that the floorplan script then sized
  from the cell area), with setup (+19.2 ps at SS) and the static IR drop (1.32% VDD,
  1.40% VSS) passing. Its RTL lacks the SD reset repair (commits 967ae35 and 915498a).
  The figures above, the picture and the releases are therefore all of release 1.4,
  whose RTL and grid lack the repairs listed under Status. Scripts of earlier stages
  that the current flow does not run stay in the tree outside `make signoff` and CI:
  the trial fix stage `flow/eco_fix.tcl` (`make eco-fix`, record "Eighteenth pass",
  run at commit f0e47d9 on that pass's layout), where the router, started on a routed
  database, flags about 2,000 spacing markers on kept wires (1,200 of them clock wires
  against the rails on M1 and M2) with guides for every net or only for the changed
  ones, and the floorplan trial `flow/trial_route.tcl` (record "Floorplan trial: rows
  against columns", run at commit 85a2bd4).
- Mutants meet the bar on the current RTL and testbench: 26 of 30 (bar 26) and 19
  of 20 in control logic, in a run of `lock,design,bench,coverage,mutants` at commit
  915498a (coverage 98.9% of lines, 98.7% of branches). The release layouts (1.0 to
  1.4) were judged with 25 of 30 under a `tool:` row that is gone since. Four of the
  five survivors are the ones traced on the RTL of commit 3c5aa5f against the
  unmutated design at every output port over all twelve runs: free-list bit 151 of
  the control set is never reached (traces equal), the root gate's wake register
  stuck at 1 only moves ready pulses by a few cycles that the interface leaves open,
  the transmit crossing's read-side state bit stuck in its reset branch takes 3
  instead of 6 beats inside a second SD reset, which the interface's bound allows,
  and the cut term of the receive drop flag stuck at 0 starts a drop one cycle later
  and changes no port (an RTL assertion fails on it, but the command removes
  assertions). The fifth is new in this set: the free-tag search's enable
  `search_dirty[0]` stuck at 1 (the earlier set had the search's term for tag 255
  instead). With it the search runs in every cycle on the same free list and finds
  the same groups. This was read from the RTL and not traced.
- The PHY owner's acceptance of the PHY views (`doc/phy_views.rst`), which lies
  outside this repository.
- A tag abort that arrives between an SD execute and its decode leaves the task
  running, as the specification states.
- No signed-off layout holds the 2.0 ns bound on the transmit gate's inputs. The
  constraints hold it from the `sd_rst_n` pin and from `sd_off` since commit e498fe3,
  after release 1.4, so the release layouts (1.0 to 1.4) were timed without it, and
  every layout timed with it (the eighteenth to twentieth passes) ended SIGNOFF FAIL.
  The bound on `scan_mode` is not checked at all: the input is static and set by case
  analysis in both modes, so sign-off times no path from it.
- Releases 1.0 to 1.4 are of the RTL before the repairs listed above. On their
  layouts the CRC status token starts at E+4, an aborted SD read with a block
  dropped at a queue head never retires, a read after a cut read loses its first
  beats, the overlap check does not wrap at the top of the block space, ports can
  take transfers in the first edges after a reset pin falls, and the PHY's VDDA pin
  lies under the VSS bump with no bump site of its own.
- Releases 1.0 and 1.1 are of the RTL before the core-reset change (row V10 of the
  design review). On their layouts a core reset alone in SD mode leaves the card's
  tasks in its queue status, lets a cut read put up to 9 old beats at the start of
  the next read and a cut write pass the host's remaining data on `sdd_rx`, after
  which a write cut by `sd_rst_n` leaves `ABORT_BUSY` at 1. With those layouts a
  core reset in SD mode should come with an SD reset. Releases 1.2 to 1.4 have the
  change, and its bench, gate-level simulation and equivalence checks pass on them.
- Setup margin after the ECO stage's reroute. The SLVT swaps aim at 20 ps of setup
  on the extracted parasitics; routing every net afresh then moved the tightest
  endpoint by -10.1 ps to +10.3 ps in release 1.4 (record "Fourteenth pass"), and by
  -4.3 ps to +17.2 ps on a database routed afresh (record "Fifteenth pass"). In the
  eighteenth pass the clock gate enable `_89955_/ENA` left at +10.0 ps by the swaps
  ended at +10.25 ps and the compare stage moved from +18.8 ps to +15.0 ps. Three
  routed databases are not enough to bound the move.
- The router's count is no proof of a clean database. The fifteenth pass, the
  current flow run from an empty `build/` at commit 00eadf1, ended SIGNOFF FAIL on
  one corner-spacing marker on M4 that the ECO stage's detailed routing left while it
  reported 0 violations (record "Fifteenth pass"). Everything else in that run
  passed but the mutant bar, with setup +17.2 ps and hold +9.0 ps at FF. The ECO
  stage does not yet check the whole die and repair what it finds, so a
  `make signoff` from an empty `build/` can end on such a marker. Release 1.4 is
  clean in the sign-off routing check. Two forms of a repair step that rerouted the
  nets named by the sign-off routing check's list were tried on that layout and
  taken out again (record "Sixteenth pass"): the router started on the database
  stopped on a pin without access point (DRT-1231) of a net it was not asked to
  route, and a router session that held every other wire as special wires turned
  the one marker into ten (corner spacing and end-of-line rules against the held
  wires), and into 58 when it also routed the named nets' 3,442 neighbours again. The detailed router does not repeat exactly at a fixed thread count
  (19,765 against 20,179 violations after the first iteration of two runs of the
  same flow), so whether a run from an empty `build/` meets such a marker varies.

The testbench follows each reset synchronizer from the fall of the pin to the third
clock edge after its rise, and judges every ready and valid output of a port from
1 ps after the fall of its reset pin.
Its resets run makes core and register reset pulses shorter than one clock cycle and
of one to three edges, at several phases, with traffic in flight and on a stopped
engine.

Weaknesses of the testbench, listed rather than fixed:

- The `sd_queue` run judges a core reset (a long pulse and one shorter than a
  `core_clk` cycle) while the card holds SD tasks queued, executed and held, or moving
  data on DAT, from the 4th `sd_clk` rise after the fall on: `ERROR` once, a clear
  queue status, a cut read that ends with its block in flight, a cut write that gets
  no `010` token and puts no beat on `sdd_rx`, and the aborted numbers queued again
  and run against the model after `CTRL.ENABLE`. It leaves unjudged the SD front end
  before that rise, the data of the read block in flight, the rest of the card's
  answer to a block of the cut write, and a core reset that falls while a command,
  a CRC status token or a busy signal is on the bus.
- A tag left marked as used after a core reset cannot be seen at the ports. Tags are
  judged only through the free credits in `STATUS` and through new traffic.
- The DMA neighbor model moves from an aborted SD read to the next executed read
  once no later block of the aborted read has been requested. A read executed while
  a block of an aborted read still waits in a port queue is therefore not judged.
- The gate-hold check watches the RTL as Yosys reads it: the load enables are the
  ones that Yosys infers, merged twin flops are watched once, and a hold that the
  inferrer does not see is compared D to Q instead. `we_in` of the pointer SRAMs is
  watched only together with `ce_in`.
- Testbench processes on the same `core_clk` edge share the task records and one
  random generator. The DMA neighbor and the flash ports run in one process in a
  fixed order, since a build without the RTL assertions ordered them the other way
  and started SD reads one cycle earlier. Builds with and without the assertions now
  give equal port traces in all twelve runs, but the other processes have not been
  checked for the same kind of order dependence.
- The cases of the held-execute queue abort a held execute by CMD43 only before
  `CTRL.ENABLE`; an SD reset ends held executes in both places. A CMD43 of a read held
  behind a drop, the register `ABORT` on a held execute and the order of the status
  updates of several cut executes are not judged. To keep a read held for eight queue pairs, the DMA neighbor pauses its
  read data while the host sends them.
- After each SD reset the bench leaves `ERROR` unchecked for three responses, so a
  late status update of an old task number that cleared the number queued again
  would show only as a missing response. The SD reset sweep of the `abort` run takes
  a read that ended with no request and no `TASK_COUNT` step as cut while held, in
  whichever bin it comes.
- The reference model allows at most two requests per port of a task after its
  abort, while an aborted SD read issues all of its blocks. A 16-block SD read aborted
  while its blocks wait in a port queue would fail the bench there; no run makes one.
- The RTL assertions are disabled by the synchronized resets, which take the pin's
  value only at the first clock edge. A run with random initial values
  (`+verilator+rand+reset+1`) therefore stops at 1 ns on `held_entry_waiting`. The
  bench runs from zero initial values.

## Releases

| release | commit | layout | sign-off |
|---|---|---|---|
| 1.0 | tag `v1.0`; its sign-off run at commit a1cfdc6 | `rows_eco_slew`, eighth pass | SIGNOFF OPEN: every check passes but the mutant bar (25 of 30, `tool:` row) |
| 1.1 | tag `v1.1`; its sign-off run at commit 1f01b64 | `rows_eco_slew`, eleventh pass | SIGNOFF OPEN: every check passes but the mutant bar (25 of 30, `tool:` row); hold at FF +2.2 ps against +0.1 ps in 1.0 |
| 1.2 | tag `v1.2`; `make signoff` from a clean checkout of commit 5fe624a | `rows_eco_slew`, twelfth pass | SIGNOFF OPEN: every check passes but the mutant bar (25 of 30, `tool:` row); first layout with the core-reset change, one unbroken run from an empty `build/` |
| 1.3 | tag `v1.3`; `make signoff` at commit 0fbaa7f on the twelfth pass's routed database | `rows_eco_slew`, thirteenth pass | SIGNOFF OPEN: every check passes but the mutant bar (25 of 30, `tool:` row); hold planned after the SLVT swaps with a 12 ps margin: +3.3 ps at FF (one endpoint), +11.7 ps at TT and +16.5 ps at SS, against +2.9 / +4.7 / +4.7 ps in 1.2 |
| 1.4 | tag `v1.4`; `make signoff` at commit c103fdc on the twelfth pass's routed database | `rows_eco_slew`, fourteenth pass | SIGNOFF OPEN: every check passes but the mutant bar (25 of 30, `tool:` row); delay cells on a pin that every path runs through and a 20 ps setup target for the SLVT swaps: hold +8.7 ps at FF (none under 8 ps), setup +10.3 ps, against +3.3 and +7.4 ps in 1.3 |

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
| `make ci` | view test, four-state check, `signoff run --only lock,design,bench,coverage,mutants`, the gate-hold check with the fault case of review row G1, the flow through global placement, `signoff run --early` on that database, the wake-input check with its fault case, and the floorplan and scan check (the PHY keep-out is held to legal placements only) |
| `make check-wake`, `make check-wake-faults` | STA search from every input port to the root gate's enable flop on the synthesized netlist, which must find no path; the second synthesizes a copy of the RTL with a port term put back into a busy flag and expects the check to fail |
| `make gate-check`, `make gate-check-faults` | every testbench run on the flattened RTL with the specification's clock-gating rule held for every flop and SRAM enable on the root gate's output at each edge that the gate holds back; the second plants a dropped `entry_open` wake term and a ready not loaded low while idle, and expects the check to fail on each |
| `make final` | the flow to GDS (`build/flow/results/asap7/cqe/rows/`) |
| `make signoff` | every stage to routing, the ECO stage and its finishing stages (variant `rows_eco`), the slew step and its finishing stages (variant `rows_eco_slew`), then the whole sign-off run (`--record`), the project's own scripts and the hand-off views with their check |
| `make views`, `make write-views` | hand-off views in `build/views/`: GDS, LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC per mode; `write-views` takes `VIEW_DB`, `VIEW_GDS` and `VIEW_PARASITICS` (the sign-off run's SPEF folder) without running the flow |
| `make check-handoff`, `make check-handoff-faults` | the abstract and the timing model of each corner (SS, TT, FF) read back around a wrapper and held to the block timed at that corner; the second also damages copies of the views and expects the check to fail on each |
| `make risk-figures` | the figures of the specification's known risks from a sign-off run |
| `make eco`, `make eco-final` | ECO stage on the routed database into the variant `rows_eco`, then its finishing stages |
| `make eco-slew-timing`, `make eco-slew`, `make eco-slew-final` | sign-off electrical check on `rows_eco`, the SLVT swap of drivers still over the slew limit into `rows_eco_slew`, then its finishing stages; `signoff run signoff/cqe.toml` judges that variant by default (`-D layout=rows` the routed one before the ECO stage) |
| `make eco-fix`, `make eco-fix-final` | trial stage, not part of `make signoff`: splits nets over the slew limit and gives hold misses under 5 ps delay cells on the slew step's layout, from the whole sign-off run's reports (`FIX_SIGNOFF`), routes only the changed nets into the variant `rows_eco_slew_fix`, then its finishing stages; its routing still leaves shorts (record "Eighteenth pass") |
| `make model` | the two Murphi models (outside CI) |
| `make equiv-tree` | `signoff run --only equiv,rtl` on the tree stage's database; `make route` runs it first |
| `make pictures` | layout, global-route congestion, router markers and IR map of the current layout (`build/pictures/`) |
| `make flow-adopt` | stamps the finished stages of a `build/` folder made before stages were stamped |

`bash .ci/run` (8 threads) last ran on a fresh clone of commit 715eeb5 with an empty
`HOME` and no other environment than `PATH` and `FLOW_HOME`, with nothing else
running, and passed in 34 min 33 s: view test, four-state check, bench 16 of 16,
coverage, mutants 26 of 30 (19 of 20 in control logic), the gate-hold check and its
fault case, the flow through global placement with the early sign-off run, the
wake-input check and its fault case, and the floorplan and scan check (60 of 60).
That is over the 20 minutes that CI aims at, though within its limit.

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

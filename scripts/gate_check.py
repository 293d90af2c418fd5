#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

GATE = "u_clocks.u_core_clock_gate.u_icg"
RESET = "rst_core_n"

# Enable pins of the SRAM macros, each with the pin that qualifies it. The single-port RAM
# reads its write enable only with its chip enable, and the register holding that enable
# keeps its last value while the RAM is idle.
SRAM_ENABLES = {
    "fakeram_256x64": {"ce_in": None, "we_in": "ce_in"},
    "fakeregfile_128x64": {"wen_in": None, "ren_in": None},
    "fakeregfile_64x64": {"wen_in": None, "ren_in": None},
}

# The gated side of an SD crossing may take a synchronizer change one edge late. Its words
# are loaded only by the gated unit's own push, so they stay under the rule.
CROSSINGS = ("u_cmd_fifo.", "u_rx_fifo.", "u_status_fifo.", "u_tx_fifo.")
CROSSING_WORDS = ".storage_q"

PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def fail(message):
    print(f"GATE CHECK FAIL {message}")
    sys.exit(1)


def identifier(name):
    return name if PLAIN.match(name) else f"\\{name} "


class Netlist:
    def __init__(self, path, top):
        design = json.loads(Path(path).read_text())
        if top not in design["modules"]:
            fail(f"no module {top} in {path}")
        self.module = design["modules"][top]
        self.cells = self.module["cells"]
        self.places = {}
        self.names = {}
        self.owners = {}
        for name, net in self.module["netnames"].items():
            bits = net["bits"]
            self.names[name] = bits
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.owners.setdefault(bit, []).append(name)
                    place = (name, index, len(bits), net.get("offset", 0), net.get("upto", 0))
                    best = self.places.get(bit)
                    if best is None or (best[4], len(best[0])) > (place[4], len(name)):
                        self.places[bit] = place

    def bit_text(self, bit):
        if not isinstance(bit, int):
            return {"0": "1'b0", "1": "1'b1"}.get(bit, "1'bx")
        name, index, width, offset, upto = self.places[bit]
        if width == 1:
            return identifier(name)
        position = offset + (width - 1 - index if upto else index)
        return f"{identifier(name)}[{position}]"

    def signal(self, bits):
        """Verilog text of a signal, runs of one wire written as slices."""
        parts = []
        for bit in reversed(bits):
            place = self.places.get(bit) if isinstance(bit, int) else None
            if parts and place and not place[4] and place[2] > 1:
                last = parts[-1]
                if last[0] == place[0] and last[2] == place[1] + 1:
                    parts[-1] = (last[0], last[1], place[1])
                    continue
            if place and not place[4] and place[2] > 1:
                parts.append((place[0], place[1], place[1]))
            else:
                parts.append((None, self.bit_text(bit), None))
        texts = []
        for name, high, low in parts:
            if name is None:
                texts.append(high)
                continue
            offset = self.places[self.names[name][low]][3]
            if high == low:
                texts.append(f"{identifier(name)}[{high + offset}]")
            else:
                texts.append(f"{identifier(name)}[{high + offset}:{low + offset}]")
        return texts[0] if len(texts) == 1 else "{" + ", ".join(texts) + "}"

    def flop_name(self, q_bits):
        """Name of the register that a flop's output drives, the most local one first."""
        wanted = set(b for b in q_bits if isinstance(b, int))
        best = None
        for name in set(place for bit in wanted for place in self.owners.get(bit, ())):
            bits = self.names[name]
            covers = wanted <= set(bits)
            score = (not covers, not name.endswith("_q"), -name.count("."), len(name), name)
            if best is None or score < best[0]:
                best = (score, name, bits)
        if best is None:
            return "unnamed"
        name, bits = best[1], best[2]
        if list(bits) == list(q_bits):
            return name
        indices = [bits.index(b) for b in q_bits if b in bits]
        low, high = min(indices), max(indices)
        return f"{name}[{high}:{low}]" if high != low else f"{name}[{low}]"


def active(netlist, cell, port, polarity_parameter):
    bits = cell["connections"][port]
    level = int(cell["parameters"].get(polarity_parameter, "1"), 2)
    text = netlist.signal(bits)
    return text if level else f"!{text}"


def instrument(args):
    netlist = Netlist(args.netlist_json, args.top)
    if args.gate not in netlist.cells:
        fail(f"no clock gate {args.gate} in the netlist")
    gate = netlist.cells[args.gate]["connections"]
    gated = gate["GCLK"][0]
    if args.reset not in netlist.names:
        fail(f"no core reset net {args.reset} in the netlist")

    watched = []       # (rule, name, width, condition)
    crossing = []
    pins = []          # (macro, pin, condition)
    problems = []
    for cell_name, cell in sorted(netlist.cells.items()):
        kind = cell["type"]
        connections = cell["connections"]
        if kind.startswith("$") and "CLK" in connections:
            if connections["CLK"] != [gated]:
                continue
            if not int(cell["parameters"].get("CLK_POLARITY", "1"), 2):
                problems.append(f"falling-edge flop {netlist.flop_name(connections['Q'])}")
                continue
            q = connections["Q"]
            name = netlist.flop_name(q)
            if kind in ("$dff", "$adff"):
                condition = f"{netlist.signal(connections['D'])} != {netlist.signal(q)}"
                rule = "D differs from Q"
            elif kind in ("$dffe", "$adffe"):
                condition = active(netlist, cell, "EN", "EN_POLARITY")
                rule = "load enable high"
            else:
                problems.append(f"flop type {kind} of {name} not handled")
                continue
            if kind.startswith("$adff"):
                condition = f"{active(netlist, cell, 'ARST', 'ARST_POLARITY')} || ({condition})"
            entry = (rule, name, len(q), condition)
            if name.startswith(CROSSINGS) and CROSSING_WORDS not in name:
                crossing.append(entry)
            else:
                watched.append(entry)
        elif not kind.startswith("$") and cell_name != args.gate:
            if gated not in [b for bits in connections.values() for b in bits]:
                continue
            enables = SRAM_ENABLES.get(kind)
            if enables is None:
                problems.append(f"macro {cell_name} ({kind}) on the gated clock has no known enable pins")
                continue
            for pin, qualifier in enables.items():
                condition = netlist.signal(connections[pin])
                if qualifier:
                    condition = f"{netlist.signal(connections[qualifier])} && {condition}"
                pins.append((cell_name, pin, condition))

    if problems:
        for problem in problems:
            print(f"GATE CHECK FAIL {problem}")
        sys.exit(1)
    if not watched:
        fail(f"no flop found on the output of {args.gate}")

    clock = netlist.signal(gate["CLK"])
    enable = f"{netlist.signal(gate['ENA'])} || {netlist.signal(gate['SE'])}"
    reset = identifier(args.reset)
    flop_bits = sum(entry[2] for entry in watched)
    lines = [
        "",
        "  // GATE HOLD CHECK",
        "  integer gate_held_edges = 0;",
        "  integer gate_passed_edges = 0;",
        "  integer gate_free_edges = 0;",
        "  integer gate_crossing_loads = 0;",
        f"  logic [{len(watched) + len(pins) - 1}:0] gate_reported = '0;  // each flop and pin reports once",
        f"  wire gate_held = {reset} && !({enable});",
        "",
        f"  always @(posedge {clock}) begin",
        f"    if ({reset}) gate_free_edges = gate_free_edges + 1;",
        "    if (gate_held) begin",
        "      gate_held_edges = gate_held_edges + 1;",
    ]
    checks = [(f"flop {name}: {rule}", condition) for rule, name, width, condition in watched]
    checks += [(f"SRAM pin {macro}.{pin} high", condition) for macro, pin, condition in pins]
    for number, (what, condition) in enumerate(checks):
        lines.append(f"      gate_check_{number}: assert (gate_reported[{number}] || !({condition})) else begin")
        lines.append(f"        gate_reported[{number}] = 1'b1;")
        lines.append(f"        $error(\"GATE HOLD at %0.3f ns {what} on a held edge\", $realtime);")
        lines.append("      end")
    if crossing:
        condition = " || ".join(f"({entry[3]})" for entry in crossing)
        lines.append(f"      if ({condition}) gate_crossing_loads = gate_crossing_loads + 1;")
    lines += [
        "    end",
        "  end",
        "",
        f"  always @(posedge {netlist.signal([gated])}) if ({reset}) gate_passed_edges = gate_passed_edges + 1;",
        "",
        "  // The gate model's own edges must match the held edges counted above.",
        "  final begin",
        f"    $display(\"GATE HOLD watched {len(watched)} flops ({flop_bits} bits) and {len(pins)} SRAM pins;"
        " %0d held edges, %0d passed, %0d free edges after reset; %0d held edges with a crossing load\","
        " gate_held_edges, gate_passed_edges, gate_free_edges, gate_crossing_loads);",
        "    gate_edges: assert (gate_free_edges == gate_held_edges + gate_passed_edges)",
        "      else $error(\"GATE HOLD edge counts differ from the gate output\");",
        "  end",
    ]

    text = Path(args.netlist_verilog).read_text()
    start = text.find(f"module {args.top}(")
    end = text.find("\nendmodule", start)
    if start < 0 or end < 0:
        fail(f"no module {args.top} in {args.netlist_verilog}")
    Path(args.out).write_text(text[:end] + "\n".join(lines) + text[end:])

    with open(args.watch_list, "w") as listing:
        listing.write(f"flops {len(watched)} {flop_bits}\npins {len(pins)}\ncrossing {len(crossing)}\n")
        for rule, name, width, _ in watched:
            listing.write(f"flop {name} {width} {rule.replace(' ', '_')}\n")
        for macro, pin, _ in pins:
            listing.write(f"pin {macro}.{pin}\n")
        for rule, name, width, _ in crossing:
            listing.write(f"crossing {name} {width}\n")
    print(f"gate check watches {len(watched)} flops ({flop_bits} bits) and {len(pins)} SRAM pins on "
          f"{args.gate}; {len(crossing)} crossing flops are counted only")


def runs(args):
    design = json.loads(Path(args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    for plusargs in design["bench"]["plusargs"]:
        print(f"{plusargs} +period_ns={period}")


SUMMARY = re.compile(r"GATE HOLD watched (\d+) flops \((\d+) bits\) and (\d+) SRAM pins; (\d+) held edges, "
                     r"(\d+) passed, (\d+) free edges after reset; (\d+) held edges with a crossing load")


HOLD = re.compile(r"GATE HOLD at ([0-9.]+) ns (.*) on a held edge")


def report(args):
    design = json.loads(Path(args.design).read_text())
    names = [",".join(p.lstrip("+") for p in plusargs.split()) for plusargs in design["bench"]["plusargs"]]
    failed = []
    broken = {}
    print(f"{'run':<20} {'bench':<6} {'rule':<6} {'held edges':>10} {'passed':>8} {'crossing':>8} {'broken':>6}")
    for name in names:
        log = Path(args.folder) / f"{name}.log"
        if not log.exists():
            failed.append(f"{name}: no log")
            print(f"{name:<20} missing")
            continue
        lines = log.read_text(errors="replace").splitlines()
        holds = [HOLD.search(line) for line in lines if HOLD.search(line)]
        summaries = [SUMMARY.search(line) for line in lines if SUMMARY.search(line)]
        bench = [line.strip() for line in lines if line.startswith("BENCH ")]
        errors = [line.strip() for line in lines if "%Error" in line and "GATE HOLD" not in line]
        for hold in holds:
            broken.setdefault(hold.group(2), (name, hold.group(1)))
        passed_bench = bench[-1:] == ["BENCH PASS"] and not errors and "BENCH FAIL" not in " ".join(bench)
        if not passed_bench:
            reason = [line for line in bench if line.startswith("BENCH FAIL")] + errors + bench + ["no BENCH line"]
            failed.append(f"{name}: the testbench did not pass ({reason[0]})")
        if not summaries:
            failed.append(f"{name}: no gate-hold summary, the run stopped early ({lines[-1].strip() if lines else 'empty log'})")
        result = f"{'pass' if passed_bench else 'FAIL':<6} {'FAIL' if holds else 'pass' if summaries else '?':<6}"
        if summaries:
            flops, bits, pins, held, passed, free, crossing = (int(x) for x in summaries[-1].groups())
            print(f"{name:<20} {result} {held:>10} {passed:>8} {crossing:>8} {len(holds):>6}")
            if flops == 0:
                failed.append(f"{name}: no flop watched")
            if held == 0:
                print(f"NOTE {name}: no held edge, so the rule is not exercised in this run")
        else:
            print(f"{name:<20} {result} {'':>10} {'':>8} {'':>8} {len(holds):>6}")
    listing = Path(args.folder) / "watched.txt"
    if listing.exists():
        counts = dict(line.split(" ", 1) for line in listing.read_text().splitlines()[:3])
        print(f"watched: {counts['flops'].split()[0]} flops ({counts['flops'].split()[1]} bits), {counts['pins']} SRAM pins, "
              f"{counts['crossing']} crossing flops counted only")
    for what, (name, time) in sorted(broken.items(), key=lambda item: float(item[1][1])):
        failed.append(f"{what} on a held edge, first in {name} at {time} ns")
    if failed:
        for line in failed:
            print(f"GATE CHECK FAIL {line}")
        sys.exit(1)
    print(f"GATE CHECK PASS {len(names)} runs")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("instrument")
    step.add_argument("netlist_json")
    step.add_argument("netlist_verilog")
    step.add_argument("out")
    step.add_argument("watch_list")
    step.add_argument("--top", default="cqe")
    step.add_argument("--gate", default=GATE)
    step.add_argument("--reset", default=RESET)
    step.set_defaults(run=instrument)
    step = commands.add_parser("runs")
    step.add_argument("design")
    step.set_defaults(run=runs)
    step = commands.add_parser("report")
    step.add_argument("design")
    step.add_argument("folder")
    step.set_defaults(run=report)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()

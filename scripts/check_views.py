#!/usr/bin/env python3
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
MAKE_TRACKS = os.path.join(PLATFORM, "openRoad", "make_tracks.tcl")

CELL = "sdphy"
WIDTH_UM = 40.0
HEIGHT_UM = 20.0
CORE_SIDE = ["sd_clk", "rx_cmd", "rx_dat", "tx_cmd", "tx_cmd_oe", "tx_dat", "tx_dat_oe"]
PADS = ["pad_clk", "pad_cmd", "pad_dat"]
RECEIVE = ["rx_cmd", "rx_dat"]
TRANSMIT = ["tx_cmd", "tx_cmd_oe", "tx_dat", "tx_dat_oe"]
RECEIVE_MAX_NS = 0.9
RECEIVE_MIN_NS = 0.0
SETUP_NS = 0.5
HOLD_NS = 0.2
AREA_UM2 = 800.0
POWER_TT_MW = 6.0
EPS = 1e-6

passed = []
failed = []


def check(ok, what):
    (passed if ok else failed).append(what)
    print(("PASS " if ok else "FAIL ") + what)


# LEF

def read_lef_macro(path, name):
    text = open(path).read()
    match = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError("no MACRO %s in %s" % (name, path))
    body = match.group(1)
    macro = {"pins": {}, "obs": {}}
    macro["class"] = re.search(r"^\s*CLASS\s+(\w+)", body, re.M).group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    macro["size"] = (float(size.group(1)), float(size.group(2)))
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name_, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        macro["pins"][name_] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": shapes(pin_body),
        }
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        for layer, rect in shapes(obs.group(1)):
            macro["obs"].setdefault(layer, []).append(rect)
    return macro


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            found.append((layer, tuple(float(v) for v in words[1:5])))
    return found


def tech_layers(path):
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.S | re.M):
        body = match.group(2)
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        layers[match.group(1)] = {
            "pitch": float(pitch.group(1)),
            "width": float(width.group(1)),
            "direction": direction.group(1),
        }
    return layers


def track_offsets(path):
    # the router's tracks come from the platform's make_tracks script, on top of the LEF pitch
    offsets = {}
    for line in open(path):
        words = line.split()
        if len(words) > 2 and words[0] == "make_tracks":
            args = dict(zip(words[2::2], words[3::2]))
            offsets[words[1]] = (float(args["-x_offset"]), float(args["-x_pitch"]),
                                 float(args["-y_offset"]), float(args["-y_pitch"]))
    return offsets


def on_grid(value, offset, pitch):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-3


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    edges = []
    if abs(y1 - height) < EPS:
        edges.append("north")
    if abs(y0) < EPS:
        edges.append("south")
    if abs(x0) < EPS:
        edges.append("west")
    if abs(x1 - width) < EPS:
        edges.append("east")
    return edges


def bit_names(base, msb, lsb):
    if msb is None:
        return [base]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (base, i) for i in range(msb, lsb + step, step)]


def base_of(pin):
    return pin.split("[")[0]


# LIBERTY

def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        node = {"attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = tokens[position].strip('"')
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                node["attrs"][name] = value
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["type"], child["args"] = name, args
                    node["groups"].append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attrs"].setdefault(name, args)
            else:
                position += 1
        return node

    top = group()
    return top["groups"][0]


def children(node, kind):
    return [g for g in node["groups"] if g["type"] == kind]


def unit_scale(text, base):
    match = re.match(r"1(\w*?)%s$" % base, text.strip('"'))
    prefix = match.group(1) if match else ""
    return {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}[prefix]


def table_values(group):
    values = group["attrs"].get("values")
    if isinstance(values, list):
        values = ",".join(values)
    return [float(v) for v in re.split(r"[,\s]+", values.strip()) if v]


def liberty_pins(cell, library):
    pins = {}
    bus_types = {g["args"][0]: g for g in children(library, "type")}
    for node in cell["groups"]:
        if node["type"] == "pin":
            pins[node["args"][0]] = (node["attrs"].get("direction"), node)
        elif node["type"] == "bus":
            bus_type = bus_types[node["attrs"]["bus_type"]]["attrs"]
            for bit in bit_names(node["args"][0], int(bus_type["bit_from"]), int(bus_type["bit_to"])):
                pins[bit] = (node["attrs"].get("direction"), node)
    return pins


# VERILOG

def verilog_ports(path):
    text = re.sub(r"//.*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % CELL, text, re.S)
    if not header:
        raise ValueError("no module %s in %s" % (CELL, path))
    ports = {}
    for declaration in header.group(1).split(","):
        words = declaration.strip()
        match = re.match(r"(input|output|inout)\s+(?:wire|logic|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)$", words)
        if match:
            direction, msb, lsb, name = match.groups()
            last = (direction, msb, lsb)
        else:
            name = words
            direction, msb, lsb = last
        for bit in bit_names(name, None if msb is None else int(msb), None if lsb is None else int(lsb)):
            ports[bit] = direction
    return ports


def main():
    views = os.path.join(ROOT, "views")
    lef = read_lef_macro(os.path.join(views, "sdphy.lef"), CELL)
    layers = tech_layers(TECH_LEF)
    tracks = track_offsets(MAKE_TRACKS)
    width, height = lef["size"]

    # SIZE AND CLASS
    check(abs(width - WIDTH_UM) < EPS and abs(height - HEIGHT_UM) < EPS,
          "lef size %.3f x %.3f um is %.1f x %.1f" % (width, height, WIDTH_UM, HEIGHT_UM))
    check(lef["class"] == "BLOCK", "lef class %s is BLOCK" % lef["class"])

    # SIGNAL PINS ON THE BOUNDARY AND ON TRACKS
    signals = {n: p for n, p in lef["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signals.items()):
        problems = []
        sides = set()
        for layer, rect in pin["shapes"]:
            if layer not in ("M4", "M5"):
                problems.append("on %s, not M4 or M5" % layer)
                continue
            edges = edge_of(rect, width, height)
            if not edges:
                problems.append("%s shape %s off the boundary" % (layer, rect))
            sides.update(edges)
            info = layers[layer]
            x_offset, x_pitch, y_offset, y_pitch = tracks[layer]
            if info["direction"] == "VERTICAL":
                centre, size, offset, pitch = (rect[0] + rect[2]) / 2, rect[2] - rect[0], x_offset, x_pitch
            else:
                centre, size, offset, pitch = (rect[1] + rect[3]) / 2, rect[3] - rect[1], y_offset, y_pitch
            if abs(pitch - info["pitch"]) > EPS:
                problems.append("%s track pitch %.3f differs from the LEF's %.3f" % (layer, pitch, info["pitch"]))
            if not on_grid(centre, offset, pitch):
                problems.append("%s centre %.3f off the track grid (offset %.3f, pitch %.3f)" % (layer, centre, offset, pitch))
            if abs(size - info["width"]) > EPS:
                problems.append("%s width %.3f is not the layer's %.3f" % (layer, size, info["width"]))
        wanted = "north" if base_of(name) in CORE_SIDE else None
        if wanted and wanted not in sides:
            problems.append("not on the north edge")
        if base_of(name) in PADS and not sides:
            problems.append("pad pin not on any edge")
        check(not problems and pin["shapes"], "lef pin %s %s" % (name, "; ".join(problems) or "on the boundary and on tracks"))

    # SUPPLIES AND OBSTRUCTIONS
    for name, layer in (("VDD", "M6"), ("VSS", "M6"), ("VDDA", "M9")):
        pin = lef["pins"].get(name)
        check(pin is not None and pin["shapes"] and all(s[0] == layer for s in pin["shapes"]),
              "lef supply %s on %s" % (name, layer))
    for name in ("VDD", "VSS"):
        pin = lef["pins"].get(name) or {"shapes": []}
        spans = [r for _, r in pin["shapes"] if r[0] <= EPS and r[2] >= width - EPS]
        check(len(spans) > 0, "lef supply %s crosses the whole width" % name)
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        rects = lef["obs"].get(layer, [])
        covered = any(r[0] <= EPS and r[1] <= EPS and r[2] >= width - EPS and r[3] >= height - EPS for r in rects)
        check(covered, "lef obstruction on %s over the whole area" % layer)

    # PINS AND DIRECTIONS ACROSS THE VIEWS
    lef_pins = {n: p["direction"] for n, p in signals.items()}
    sources = {
        "stub rtl/sdphy.sv": os.path.join(ROOT, "rtl", "sdphy.sv"),
        "model views/sdphy_model.sv": os.path.join(views, "sdphy_model.sv"),
    }
    for label, path in sources.items():
        if not os.path.exists(path):
            check(False, "%s missing" % label)
            continue
        ports = verilog_ports(path)
        differ = sorted(set(ports.items()) ^ set(lef_pins.items()))
        check(not differ, "%s pins and directions equal the lef's%s" % (label, (": differ " + str(differ)) if differ else ""))

    for corner in ("ss", "tt", "ff"):
        path = os.path.join(views, "sdphy_%s.lib" % corner)
        library = parse_liberty(path)
        cells = [g for g in children(library, "cell") if g["args"][0] == CELL]
        if not cells:
            check(False, "%s has no cell %s" % (path, CELL))
            continue
        cell = cells[0]
        to_ns = unit_scale(library["attrs"]["time_unit"], "s") / 1e-9
        to_mw = unit_scale(library["attrs"]["leakage_power_unit"], "W") / 1e-3
        pins = liberty_pins(cell, library)
        lib_dirs = {n: d for n, (d, _) in pins.items()}
        differ = sorted(set(lib_dirs.items()) ^ set(lef_pins.items()))
        check(not differ, "%s pins and directions equal the lef's%s" % (corner, (": differ " + str(differ)) if differ else ""))
        check(abs(float(cell["attrs"].get("area", -1)) - AREA_UM2) < EPS, "%s area is %.0f um2" % (corner, AREA_UM2))

        # SPECIFICATION FIGURES
        for name, (direction, node) in sorted(pins.items()):
            arcs = children(node, "timing")
            base = base_of(name)
            if base in RECEIVE:
                delays = []
                for arc in arcs:
                    if arc["attrs"].get("related_pin") == "sd_clk" and arc["attrs"].get("timing_type") == "rising_edge":
                        for table in arc["groups"]:
                            if table["type"] in ("cell_rise", "cell_fall"):
                                delays += [v * to_ns for v in table_values(table)]
                ok = delays and abs(max(delays) - RECEIVE_MAX_NS) < 1e-4 and abs(min(delays) - RECEIVE_MIN_NS) < 1e-4
                check(bool(ok), "%s %s valid %.1f ns at most and %.1f ns at least after rising sd_clk (found %s)"
                      % (corner, name, RECEIVE_MAX_NS, RECEIVE_MIN_NS,
                         "%.3f..%.3f" % (min(delays), max(delays)) if delays else "no arc"))
            elif base in TRANSMIT:
                for kind, figure in (("setup_rising", SETUP_NS), ("hold_rising", HOLD_NS)):
                    values = []
                    for arc in arcs:
                        if arc["attrs"].get("related_pin") == "sd_clk" and arc["attrs"].get("timing_type") == kind:
                            for table in arc["groups"]:
                                if table["type"] in ("rise_constraint", "fall_constraint"):
                                    values += [v * to_ns for v in table_values(table)]
                    ok = values and all(abs(v - figure) < 1e-4 for v in values)
                    check(bool(ok), "%s %s %s %.1f ns to sd_clk (found %s)" % (corner, name, kind, figure, values or "no arc"))
            elif arcs:
                check(False, "%s %s has timing arcs, expected none" % (corner, name))
        if corner == "tt":
            leakage = float(cell["attrs"].get("cell_leakage_power", 0)) * to_mw
            check(abs(leakage - POWER_TT_MW) < 1e-6, "tt power %.3f mW is %.1f mW" % (leakage, POWER_TT_MW))

    print("%d passed, %d failed" % (len(passed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

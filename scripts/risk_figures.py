#!/usr/bin/env python3
import re
import statistics
import sys


def read_table(path):
    rows = []
    with open(path) as table:
        for line in table:
            rows.append(line.rstrip("\n").split("\t"))
    return rows


def slacks(rows, check, start=None, end=None):
    found = []
    for row in rows:
        if row[0] != "slack" or row[2] != check:
            continue
        slack, endpoint, startpoint = float(row[4]), row[5], row[6]
        if endpoint.endswith("/SI"):
            continue
        if start and not re.search(start, startpoint):
            continue
        if end and not re.search(end, endpoint):
            continue
        found.append((slack, startpoint, endpoint))
    if not found:
        raise SystemExit("risk_figures: no %s path from %s to %s" % (check, start, end))
    return sorted(found)


def show(label, paths):
    slack, startpoint, endpoint = paths[0]
    print("%-44s %8.1f ps  %s -> %s (%d paths)" % (label, slack * 1000, startpoint, endpoint, len(paths)))


def phy_box(def_path):
    # The PHY's outline from its placement in the DEF and its size in the project's LEF.
    with open(def_path) as design:
        text = design.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"- u_phy sdphy \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not match:
        raise SystemExit("risk_figures: u_phy not placed in %s" % def_path)
    if match.group(3) != "N":
        raise SystemExit("risk_figures: u_phy in orientation %s" % match.group(3))
    with open("views/sdphy.lef") as lef:
        width, height = (float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read()).groups())
    x, y = int(match.group(1)) / units, int(match.group(2)) / units
    return [x, y, x + width, y + height]


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: risk_figures.py SIGNOFF_RUN_DIR ROUTE_DRC_REPORT FINAL_DEF")
    run, drc_report, box = sys.argv[1], sys.argv[2], phy_box(sys.argv[3])
    tables = {}
    for corner in ("SS", "FF"):
        tables[corner] = read_table("%s/timing/func/%s/sta.tsv" % (run, corner))
    slow, fast = tables["SS"], tables["FF"]

    # OVERLAP COMPARE AND CONTEXT READ
    show("compare stage, setup SS", slacks(slow, "setup", end=r"^u_order\."))
    show("bank outputs to the SD descriptor, setup SS", slacks(slow, "setup", start=r"^u_context\.g_bank", end=r"^u_context\.sd_desc"))
    show("into the port queues, setup SS", slacks(slow, "setup", end=r"^u_backend\.g_port\[\d\]\.u_queue"))
    show("context macro read, setup SS", slacks(slow, "setup", start=r"^u_context\.g_bank\[\d\]\.u_ram\.u_macro/"))

    # SD CLOCK AND PHY WINDOWS
    for corner, rows in tables.items():
        arrivals = [float(row[3]) for row in rows if row[0] == "sink" and row[1] == "sd_clk"]
        if not arrivals:
            raise SystemExit("risk_figures: no sd_clk sink at %s" % corner)
        print("%-44s %8.1f ps mean, %.1f to %.1f ps (%d sinks)" % (
            "sd_clk insertion delay %s" % corner, statistics.mean(arrivals) * 1000,
            min(arrivals) * 1000, max(arrivals) * 1000, len(arrivals)))
    show("PHY receive, setup SS", slacks(slow, "setup", start=r"^u_phy/rx_"))
    show("PHY receive, hold FF", slacks(fast, "hold", start=r"^u_phy/rx_"))
    show("PHY receive, hold SS", slacks(slow, "hold", start=r"^u_phy/rx_"))
    show("PHY transmit, setup SS", slacks(slow, "setup", end=r"^u_phy/tx_"))
    show("PHY transmit, hold FF", slacks(fast, "hold", end=r"^u_phy/tx_"))

    # PHY PIN ACCESS
    markers = 0
    near = 0
    with open(drc_report) as report:
        for line in report:
            match = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)", line)
            if not match:
                continue
            markers += 1
            x0, y0, x1, y1 = (float(v) for v in match.groups())
            if x1 >= box[0] - 5 and x0 <= box[2] + 5 and y1 >= box[1] - 5 and y0 <= box[3] + 5:
                near += 1
    print("%-44s %d of %d router markers within 5 um of the PHY" % ("PHY pin access", near, markers))


if __name__ == "__main__":
    main()

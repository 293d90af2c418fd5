#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 15.0
SUBTRACTED = ("macro_power_mw", "pad_power_mw")


class Unmeasured(Exception):
    pass


def measure(folder, run):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Unmeasured(f"no report at {path}")
    report = json.loads(path.read_text())
    power = report.get("checks", {}).get("power")
    if not power:
        raise Unmeasured(f"{path} has no power check")
    if power.get("status") != "pass":
        problems = [f"{item.get('name')}: {item.get('text')}" for item in power.get("items", []) if item.get("status") != "pass"]
        raise Unmeasured(f"the power check in {path} did not pass ({'; '.join(problems) or power.get('status')})")

    # The run is named in the check's total item, so a report of the wrong run is caught here.
    stated = [found[1] for item in power.get("items", []) if item.get("name") == "total"
              if (found := re.search(r"on the run (.+?), mode ", item.get("text", "")))]
    if stated != [run]:
        raise Unmeasured(f"{path} is not a power run of {run} (it states {stated or 'no run'})")

    figures = report.get("figures", {})
    missing = [name for name in ("power_mw",) + SUBTRACTED if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Unmeasured(f"{path} lacks {', '.join(missing)}")
    standard = figures["power_mw"] - sum(figures[name] for name in SUBTRACTED)
    return standard, figures


def main():
    idle_folder = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/power_idle"
    workload_folder = sys.argv[2] if len(sys.argv) > 2 else "build/signoff/power_workload"
    try:
        idle, idle_figures = measure(idle_folder, "test=idle")
        workload, workload_figures = measure(workload_folder, "test=workload")
    except Unmeasured as problem:
        print(f"FAIL idle ratio not measured: {problem}")
        return 1
    if workload <= 0:
        print(f"FAIL workload standard-cell power is {workload:.4g} mW")
        return 1

    # TABLE
    # Standard-cell power is power_mw less macro_power_mw and pad_power_mw.
    labels = {"power_mw": "power", "macro_power_mw": "macro", "pad_power_mw": "pad", "clock_power_mw": "clock",
              "sequential_power_mw": "sequential", "combinational_power_mw": "combinational"}
    print(f"{'mW':10}" + "".join(f"{label:>15}" for label in labels.values()) + f"{'standard cells':>16}")
    for run, standard, figures in (("idle", idle, idle_figures), ("workload", workload, workload_figures)):
        values = "".join(f"{figures[name]:>15.4g}" if name in figures else f"{'-':>15}" for name in labels)
        print(f"{run:10}{values}{standard:>16.4g}")

    ratio = 100 * idle / workload
    print(f"idle ratio {ratio:.1f}% (limit {LIMIT_PCT:g}%)")
    if ratio > LIMIT_PCT:
        print("FAIL idle standard-cell power above the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

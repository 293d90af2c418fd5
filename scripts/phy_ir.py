#!/usr/bin/env python3
import csv
import sys
import tomllib
from pathlib import Path

PHY = "u_phy"
SUPPLY_V = 0.7                 # TT corner, where sign-off judges the drop
RAILS = {"VDD": "POWER", "VSS": "GROUND"}


def worst_drop(path, rail):
    """The worst drop in volts over the PHY's nodes, the worst over all nodes, and the row of each."""
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    drops = []
    for row in rows:
        voltage = float(row["Voltage"])
        drop = SUPPLY_V - voltage if RAILS[rail] == "POWER" else voltage
        drops.append((drop, row))
    if not drops:
        raise ValueError(f"{path} has no nodes")

    # The solver writes one node for each supply pin of an instance, at the pin's centre. The PHY's
    # nodes lie on the middle one of the three M6 stripes of each rail.
    at_phy = [(drop, row) for drop, row in drops if row["Instance"].replace("\\", "") == PHY and row["Terminal"] == rail]
    return max(at_phy, key=lambda entry: entry[0], default=None), max(drops, key=lambda entry: entry[0])


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/cqe")
    limits = tomllib.loads((Path(__file__).resolve().parents[1] / "signoff/cqe.limits.toml").read_text())
    limit_pct = limits["limits"]["ir_drop_pct"]
    limit_mv = 10 * limit_pct * SUPPLY_V

    failed = False
    print(f"{'rail':6}{'PHY mV':>10}{'PHY %':>8}{'grid mV':>10}  node")
    for rail in RAILS:
        path = folder / "ir" / f"{rail}.voltage.csv"
        try:
            phy, grid = worst_drop(path, rail)
        except (OSError, KeyError, ValueError) as problem:
            print(f"FAIL {rail}: {problem}")
            failed = True
            continue
        if phy is None:
            print(f"FAIL {rail}: no node of {PHY} in {path}")
            failed = True
            continue
        drop, row = phy
        place = f"{PHY}/{rail} {row['Layer']} ({float(row['X location']):g}, {float(row['Y location']):g})"
        print(f"{rail:6}{1e3 * drop:>10.2f}{100 * drop / SUPPLY_V:>8.2f}{1e3 * grid[0]:>10.2f}  {place}")
        print(f"{rail} drop at the PHY pins {1e3 * drop:.2f} mV, {100 * drop / SUPPLY_V:.2f}% (limit {limit_mv:g} mV)")
        if 1e3 * drop > limit_mv:
            print(f"FAIL {rail} drop at the PHY pins above the limit")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

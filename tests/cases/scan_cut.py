#!/usr/bin/env python3
# Bad input for scripts/scan_flush.sh: a copy of a netlist with the scan input of one chained flop tied low.
import re
import sys
from pathlib import Path

netlist, copy = Path(sys.argv[1]), Path(sys.argv[2])
if len(sys.argv) > 3:
    flop = sys.argv[3]
else:
    # last flop of the first traced chain, from the table beside the netlist
    flop = (netlist.parent / "chains.txt").read_text().split("\n")[0].split()[5]
flop = flop.replace("\\", "")

text = netlist.read_text()
instance = re.compile(r"(\n\s*SDF\w+\s+\\?" + re.escape(flop) + r"\s+\(.*?)\.SI\([^)]*\)", re.S)
text, cuts = instance.subn(r"\1.SI(1'b0)", text, count=1)
if cuts != 1:
    sys.exit(f"scan_cut: no scan flop {flop} in {netlist}")
copy.write_text(text)
print(f"scan_cut: SI of {flop} tied low in {copy}")

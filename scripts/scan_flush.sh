#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
database=${1:-build/flow/results/asap7/cqe/rows/6_final.odb}
netlist=${2:-}
build=build/own/scan
threads=4
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$build"
rm -f "$build/cqe.v" "$build/chains.txt" "$build/run.log"

if [ ! -f "$database" ]; then
  echo "SCAN FLUSH FAIL: no database at $database"
  exit 1
fi

# CHAINS AND NETLIST
# The chains are traced on the database, and the netlist written from it is simulated unless
# another netlist is given.
status=0
SCAN_DB=$database SCAN_NETLIST=$build/cqe.v SCAN_CHAINS=$build/chains.txt \
  openroad -no_init -exit -threads $threads tb/scan/scan_chains.tcl > "$build/chains.log" 2>&1 || status=1
grep -E '^(chain|FAIL)' "$build/chains.log"
if [ ! -s "$build/chains.txt" ]; then
  echo "SCAN FLUSH FAIL: no chain traced in $database (see $build/chains.log)"
  exit 1
fi
netlist=${netlist:-$build/cqe.v}

# CELL MODELS
# Models come from the TT Liberty functions of the three Vt flavours. Liberty gives no function
# for the clock gates, so each one used gets a copy of the testbench's own model.
libraries=()
for flavour in RVT LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libraries+=("$(ls "$liberty"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* | sort | tail -1)")
  done
done
yosys -q -l "$build/models.log" \
  -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${libraries[@]}") write_verilog -noattr $build/cells.v" || exit 1
for cell in $(grep -o '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u); do
  sed "s/ICG_CELL/$cell/" tb/scan/icg_cell.v
done > "$build/clock_gates.v"

# BUILD
verilator --binary --timing -j $threads -O1 --top-module scan_flush_tb -Mdir "$build/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  "$build/cells.v" "$build/clock_gates.v" \
  views/fakeram_256x64.v views/fakeregfile_128x64.v views/fakeregfile_64x64.v \
  tb/sd_host_pkg.sv views/sdphy_model.sv \
  "$netlist" tb/scan/scan_flush_tb.sv > "$build/verilator.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 -E '%Error' "$build/verilator.log"
  echo "SCAN FLUSH FAIL: the netlist did not build (see $build/verilator.log)"
  exit 1
fi

# SHIFT
plusargs=$(awk '{ printf "+chain%s=%s,%s,%s ", $1, $2, $3, $4 }' "$build/chains.txt")
"$build/obj/Vscan_flush_tb" $plusargs > "$build/run.log" 2>&1
grep -E '^(chain|SCAN)' "$build/run.log"
if [ "$(grep -E '^SCAN FLUSH' "$build/run.log" | tail -1)" != "SCAN FLUSH PASS" ]; then
  status=1
fi
if [ $status -ne 0 ]; then
  echo "scan_flush: FAIL on $netlist"
else
  echo "scan_flush: every chain of $netlist shifts"
fi
exit $status

#!/bin/bash
# Four-state simulation of cqe in Icarus: no control output may be unknown after reset.
# Usage: scripts/xcheck.sh [design files]   (default: the RTL in rtl/)
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/xcheck
mkdir -p "$build"

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
if [ $# -gt 0 ]; then
  design=("$@")
else
  design=(rtl/cqe_pkg.sv)
  for file in rtl/*.sv; do
    case "$file" in
      rtl/cqe_pkg.sv|rtl/sdphy.sv) ;;
      *) design+=("$file") ;;
    esac
  done
fi
# Kit models without their specify blocks, which Icarus can't read. The SRAM model
# ORs a write into the old word, so it is changed to a plain write here.
sed -e '/specify/,/endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
  "$kit"/verilog/fakeram_256x64.v > "$build/fakeram_256x64.v"
awk '/^primitive altos_latch \(/,/^endprimitive/ {print} /^module ICGx1_ASAP7_75t_R/,/^endmodule/ {print}' \
  "$kit"/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v |
  sed -e '/specify/,/endspecify/d' -e 's/delayed_//g' > "$build/icg_cell.v"
grep -q "module ICGx1_ASAP7_75t_R" "$build/icg_cell.v"

models=(views/sdphy_model.sv "$build/fakeram_256x64.v" "$build/icg_cell.v")
for file in views/fakeregfile_*.v; do
  [ -e "$file" ] && models+=("$file")
done

iverilog -g2012 -o "$build/xcheck.vvp" -s cqe_xcheck_tb \
  tb/sd_host_pkg.sv "${design[@]}" "${models[@]}" tb/cqe_xcheck_tb.sv
vvp -n "$build/xcheck.vvp" | tee "$build/xcheck.log"
grep -q "^XCHECK PASS" "$build/xcheck.log"

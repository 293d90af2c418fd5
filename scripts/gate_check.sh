#!/bin/bash
# Gate-hold check: every testbench run on the flattened RTL with a monitor of the core clock gate.
# Usage: scripts/gate_check.sh [output folder] [RTL folder]   (default: build/gate_check, rtl)
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=$(mkdir -p "${1:-build/gate_check}" && cd "${1:-build/gate_check}" && pwd)
rtl=${2:-rtl}
jobs=${GATE_CHECK_JOBS:-4}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
rm -rf "$out/obj" "$out/runs"
mkdir -p "$out/runs"

# FLATTENED NETLIST
# Macros and the clock-gate cell stay black boxes. No sync reset is inferred, so every
# flop is a $dff, or a $dffe whose enable is the load enable of the RTL.
cat > "$out/black_boxes.v" <<'EOV'
(* blackbox *) module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeregfile_128x64 (input wclk, input rclk, input wen_in, input ren_in, input [6:0] waddr_in, input [6:0] raddr_in, input [63:0] wdata_in, input [63:0] wmask_in, output [63:0] rdata_out); endmodule
(* blackbox *) module fakeregfile_64x64 (input wclk, input rclk, input wen_in, input ren_in, input [5:0] waddr_in, input [5:0] raddr_in, input [63:0] wdata_in, input [63:0] wmask_in, output [63:0] rdata_out); endmodule
(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule
EOV
sources=$(ls "$rtl"/*.sv | grep -v -e '/cqe_pkg.sv$' | tr '\n' ' ')
yosys -q -l "$out/yosys.log" -p "read_slang --allow-use-before-declare $rtl/cqe_pkg.sv $sources $out/black_boxes.v --top cqe; \
  hierarchy -top cqe; proc; flatten; opt_clean; memory -nomap; memory_map; opt -nosdff; bwmuxmap; opt_clean; \
  rename -enumerate; write_json $out/cqe.json; write_verilog -noattr $out/cqe_flat.v"

# MONITOR
python3 -B scripts/gate_check.py instrument "$out/cqe.json" "$out/cqe_flat.v" "$out/cqe_gate.v" "$out/watched.txt"

# Kit cell model without its specify block, whose delayed copies of the inputs Verilator never drives
awk '/^primitive altos_latch \(/,/^endprimitive/ {print} /^module ICGx1_ASAP7_75t_R/,/^endmodule/ {print}' \
  "$kit"/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v |
  sed -e '/specify/,/endspecify/d' -e 's/delayed_//g' > "$out/icg_cell.v"
grep -q "module ICGx1_ASAP7_75t_R" "$out/icg_cell.v"

# TESTBENCH
models=(views/fakeram_256x64.v views/fakeregfile_128x64.v views/fakeregfile_64x64.v views/sdphy_model.sv "$out/icg_cell.v")
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$jobs" \
  --top-module cqe_tb -Mdir "$out/obj" -o gate_tb \
  "$rtl/cqe_pkg.sv" tb/sd_host_pkg.sv tb/cqe_ref_model.sv tb/cqe_tb.sv "$out/cqe_gate.v" "${models[@]}" \
  > "$out/verilator.log" 2>&1 || { tail -n 20 "$out/verilator.log"; echo "GATE CHECK FAIL testbench build"; exit 1; }

# RUNS
# Every run of the testbench, four at a time. A run reports each flop once and carries on.
cp "$out/watched.txt" "$out/runs/watched.txt"
python3 -B scripts/gate_check.py runs design.json |
  while read -r plusargs; do
    name=$(echo "${plusargs% +period_ns=*}" | sed -e 's/^+//' -e 's/ +/,/g')
    echo "$name|$plusargs"
  done |
  xargs -P "$jobs" -I {} bash -c 'entry="{}"; name=${entry%%|*}; plusargs=${entry#*|};
    timeout 300 "$0/obj/gate_tb" $plusargs +verilator+error+limit+1000000 > "$0/runs/$name.log" 2>&1 || true' "$out"

python3 -B scripts/gate_check.py report design.json "$out/runs"

#!/bin/bash
# Four-state simulation of cqe in Icarus: no control output may be unknown after reset.
# Usage: scripts/xcheck.sh [design files]   (default: the RTL in rtl/)
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/xcheck
mkdir -p "$build"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Icarus can't elaborate some of the RTL's SystemVerilog, so the RTL is first written out
# as plain Verilog by Yosys, with the macros and the clock-gate cell left as black boxes.
if [ $# -gt 0 ]; then
  design=("$@")
else
  cat > "$build/black_boxes.v" <<'EOV'
(* blackbox *) module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeregfile_128x64 (input wclk, input rclk, input wen_in, input ren_in, input [6:0] waddr_in, input [6:0] raddr_in, input [63:0] wdata_in, input [63:0] wmask_in, output [63:0] rdata_out); endmodule
(* blackbox *) module fakeregfile_64x64 (input wclk, input rclk, input wen_in, input ren_in, input [5:0] waddr_in, input [5:0] raddr_in, input [63:0] wdata_in, input [63:0] wmask_in, output [63:0] rdata_out); endmodule
(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule
EOV
  sources=$(ls rtl/*.sv | grep -v -e '^rtl/cqe_pkg.sv$' | tr '\n' ' ')
  yosys -q -l "$build/yosys.log" -p "read_slang --allow-use-before-declare rtl/cqe_pkg.sv $sources $build/black_boxes.v --top cqe; hierarchy -top cqe; proc; bwmuxmap; opt_clean; write_verilog -noattr $build/cqe_rtl.v"
  design=("$build/cqe_rtl.v")
fi

# Kit cell model without its specify block, which Icarus can't read
awk '/^primitive altos_latch \(/,/^endprimitive/ {print} /^module ICGx1_ASAP7_75t_R/,/^endmodule/ {print}' \
  "$kit"/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v |
  sed -e '/specify/,/endspecify/d' -e 's/delayed_//g' > "$build/icg_cell.v"
grep -q "module ICGx1_ASAP7_75t_R" "$build/icg_cell.v"

models=(views/sdphy_model.sv views/fakeram_256x64.v views/fakeregfile_128x64.v views/fakeregfile_64x64.v "$build/icg_cell.v")
iverilog -g2012 -gsupported-assertions -o "$build/xcheck.vvp" -s cqe_xcheck_tb \
  tb/sd_host_pkg.sv "${design[@]}" "${models[@]}" tb/cqe_xcheck_tb.sv
timeout 120 vvp -n "$build/xcheck.vvp" | tee "$build/xcheck.log" || true
grep -q "^XCHECK PASS" "$build/xcheck.log"

include = ["signoff/cqe.limits.toml", "signoff/cqe_bumps.toml"]
design = "design.json"
patience = 4

[vars]
power_run = "test=workload"    # the idle-power script runs power again with -D power_run=test=idle

[files]
synth = "build/flow/results/asap7/cqe/rows/1_2_yosys.v"
odb = "build/flow/results/asap7/cqe/rows/6_final.odb"
gds = "build/flow/results/asap7/cqe/rows/6_final.gds"

# POWER
[power]
workload = "$power_run"

# MODES
[[mode]]
name = "func"
sdc = ["flow/cqe.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cqe_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]

[[macro]]
name = "sdphy"
lef = "views/sdphy.lef"
lib = { slow = "views/sdphy_ss.lib", typical = "views/sdphy_tt.lib", fast = "views/sdphy_ff.lib" }
model = ["tb/sd_host_pkg.sv", "views/sdphy_model.sv"]

# PORTS
# Every input is driven by a BUFx4 and every output sees 10 fF (the specification's
# interface section); in shift mode the functional ports keep their budgets and the
# scan ports have 3 ns of the 10 ns shift period.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.analog_port]]
name = ["sd_pad_clk", "sd_pad_cmd", "sd_pad_dat*"]
reason = "pads of the SD bus PHY, wired straight to its analog pad pins"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# FAULTS
[[fault]]
patch = "tests/faults/sdphy_pin_off_edge.patch"
command = "make check-views"
says = "off the boundary"

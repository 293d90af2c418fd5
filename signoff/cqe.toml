include = ["signoff/cqe.limits.toml", "signoff/cqe_bumps.toml"]
design = "design.json"
patience = 4

[vars]
power_run = "test=workload"    # the idle-power script runs power again with -D power_run=test=idle
layout = "rows_eco_slew"       # flow variant of the layout, the slew step's after the ECO stage; -D layout=rows reads the routed one
stage = "6_final"              # database of the layout; -D stage=4_cts reads the tree stage's

[files]
synth = "build/flow/results/asap7/cqe/rows/1_2_yosys.v"
odb = "build/flow/results/asap7/cqe/$layout/$stage.odb"
gds = "build/flow/results/asap7/cqe/$layout/6_final.gds"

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["fl_req_data[0]", "fl_req_data[1]", "fl_req_data[46]", "fl_req_data[47]", "fl_req_data[62]", "fl_req_data[63]",
         "fl_req_data[64]", "fl_req_data[65]", "fl_req_data[110]", "fl_req_data[111]", "fl_req_data[126]", "fl_req_data[127]",
         "fl_req_data[128]", "fl_req_data[129]", "fl_req_data[174]", "fl_req_data[175]", "fl_req_data[190]", "fl_req_data[191]",
         "fl_req_data[192]", "fl_req_data[193]", "fl_req_data[238]", "fl_req_data[239]", "fl_req_data[254]", "fl_req_data[255]"]
reason = "request word (interface, flash ports): bits 1:0 of the block address are the port's own number, and bits 47:46 and 63:62 are zero"

[[allow]]
what = "unread_input"
names = ["csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]",
         "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]",
         "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "register map (interface, register port): no writable field lies above bit 10"

[[allow]]
what = "unread_input"
names = ["fl_cpl_data[15]", "fl_cpl_data[31]", "fl_cpl_data[47]", "fl_cpl_data[63]"]
reason = "completion word (interface, flash ports): bit 15 is zero"

# CROSSINGS
# Specification, clocks and crossings: four asynchronous FIFOs between the SD front end and the core,
# and a four-phase handshake between the register port and the core.
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.rd_ack_q", "u_cmd_fifo.rd_gray_q", "u_cmd_fifo.rd_state_q[1]", "u_cmd_fifo.wr_ack_q", "u_cmd_fifo.wr_gray_q", "u_cmd_fifo.wr_state_q[1]",
        "u_rx_fifo.rd_ack_q", "u_rx_fifo.rd_gray_q", "u_rx_fifo.rd_state_q[1]", "u_rx_fifo.wr_ack_q", "u_rx_fifo.wr_gray_q", "u_rx_fifo.wr_state_q[1]",
        "u_status_fifo.rd_ack_q", "u_status_fifo.rd_gray_q", "u_status_fifo.rd_state_q[1]", "u_status_fifo.wr_ack_q", "u_status_fifo.wr_gray_q", "u_status_fifo.wr_state_q[1]",
        "u_tx_fifo.rd_ack_q", "u_tx_fifo.rd_gray_q", "u_tx_fifo.rd_state_q[1]", "u_tx_fifo.wr_ack_q", "u_tx_fifo.wr_gray_q", "u_tx_fifo.wr_state_q[1]"]
reason = "Gray pointers, flush requests and their acknowledges of the four FIFOs, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_request_q", "u_regs.core_busy_q", "u_regs.core_done_q"]
reason = "request and acknowledge of the register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "sd_rst_n", "reg_rst_n"]
reason = "each reset pin reaches only its own domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.storage_q", "u_rx_fifo.storage_q", "u_tx_fifo.storage_q", "u_status_fifo.storage_q"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_addr", "u_regs.reg_wdata", "u_regs.reg_write", "u_mode.reg_rdata"]
reason = "handshake data, held stable from before the request until the acknowledge is synchronized"

# FAULTS
[[fault]]
patch = "tests/faults/sdphy_pin_off_edge.patch"
command = "make check-views"
says = "off the boundary"

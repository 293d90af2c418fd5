# OWN CHECKS
OWN_THREADS := 4
OWN_PYTHON ?= python3

.PHONY: slvt idle-power phy-ir risk-figures scan-flush pictures picture-layout picture-congestion picture-markers picture-ir

# SLVT SHARE
SLVT_DB ?= $(FLOW_RESULTS)/6_final.odb

slvt:
	SLVT_DB=$(SLVT_DB) openroad -no_init -exit -threads $(OWN_THREADS) scripts/slvt_share.tcl

# IDLE POWER
# The power check runs once on the idle run and once on the workload run, each into its own folder.
# Its failure is left to the script, which then finds no figures.
POWER_IDLE := build/signoff/power_idle
POWER_WORKLOAD := build/signoff/power_workload
POWER_LAYOUT ?= $(SLEW_VARIANT)

idle-power:
	-signoff run $(CONFIG) --only power -D power_run=test=idle -D layout=$(POWER_LAYOUT) -j $(OWN_THREADS) --out $(POWER_IDLE)
	-signoff run $(CONFIG) --only power -D power_run=test=workload -D layout=$(POWER_LAYOUT) -j $(OWN_THREADS) --out $(POWER_WORKLOAD)
	$(OWN_PYTHON) scripts/idle_power.py $(POWER_IDLE) $(POWER_WORKLOAD)

# IR DROP AT THE PHY
PHY_IR_RUN ?= build/signoff/cqe

phy-ir:
	$(OWN_PYTHON) scripts/phy_ir.py $(PHY_IR_RUN)

# FIGURES OF THE KNOWN RISKS
# Read from the sign-off run's timing tables and the router's last report.
# The signed-off layout's wiring is the ECO stage's, so its router report is read by default.
RISK_RUN ?= build/signoff/cqe
RISK_ROUTE_REPORT ?= $(FLOW_BUILD)/reports/asap7/cqe/$(ECO_VARIANT)/5_route_drc.rpt

risk-figures:
	$(OWN_PYTHON) scripts/risk_figures.py $(RISK_RUN) $(RISK_ROUTE_REPORT) \
	  $(RISK_RUN)/layout/final.def

# SCAN FLUSH
SCAN_DB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_NETLIST ?=

scan-flush:
	scripts/scan_flush.sh $(SCAN_DB) $(SCAN_NETLIST)

# LAYOUT PICTURES
# One command a picture, each on a database of the flow. Marker files may be router reports (.rpt)
# and KLayout marker databases (.lyrdb), several at once.
PICTURE_DIR ?= build/pictures
PICTURE_THREADS := 2
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/cqe/$(FLOW_VARIANT)

LAYOUT_DB ?= $(FLOW_RESULTS)/6_final.odb
LAYOUT_PNG ?= $(PICTURE_DIR)/layout.png
CONGESTION_DB ?= $(FLOW_RESULTS)/5_1_grt.odb
CONGESTION_PNG ?= $(PICTURE_DIR)/congestion.png
MARKER_DB ?= $(FLOW_RESULTS)/5_2_route.odb
MARKER_FILES ?= $(FLOW_REPORTS)/5_route_drc.rpt
MARKER_BY ?= layer
MARKER_PNG ?= $(PICTURE_DIR)/markers.png
IR_DB ?= $(FLOW_RESULTS)/6_final.odb
IR_CSV ?= build/signoff/cqe/ir/VDD.voltage.csv
IR_PNG ?= $(PICTURE_DIR)/ir_$(firstword $(subst ., ,$(notdir $(IR_CSV)))).png

pictures: picture-layout picture-congestion picture-markers picture-ir

picture-layout:
	$(OWN_PYTHON) -B scripts/layout_picture.py $(LAYOUT_DB) $(LAYOUT_PNG) --threads $(PICTURE_THREADS)

picture-congestion:
	$(OWN_PYTHON) -B scripts/congestion_picture.py $(CONGESTION_DB) $(CONGESTION_PNG) --threads $(PICTURE_THREADS)

picture-markers:
	$(OWN_PYTHON) -B scripts/marker_picture.py $(MARKER_DB) $(MARKER_PNG) $(MARKER_FILES) --by $(MARKER_BY) \
	  --threads $(PICTURE_THREADS)

picture-ir:
	$(OWN_PYTHON) -B scripts/ir_picture.py $(IR_DB) $(IR_CSV) $(IR_PNG) --threads $(PICTURE_THREADS)

include scripts/gate_check.mk

# OWN CHECKS
OWN_THREADS := 4
OWN_PYTHON ?= python3

.PHONY: slvt idle-power phy-ir scan-flush

# SLVT SHARE
SLVT_DB ?= $(FLOW_RESULTS)/6_final.odb

slvt:
	SLVT_DB=$(SLVT_DB) openroad -no_init -exit -threads $(OWN_THREADS) scripts/slvt_share.tcl

# IDLE POWER
# The power check runs once on the idle run and once on the workload run, each into its own folder.
# Its failure is left to the script, which then finds no figures.
POWER_IDLE := build/signoff/power_idle
POWER_WORKLOAD := build/signoff/power_workload

idle-power:
	-signoff run $(CONFIG) --only power -D power_run=test=idle -j $(OWN_THREADS) --out $(POWER_IDLE)
	-signoff run $(CONFIG) --only power -D power_run=test=workload -j $(OWN_THREADS) --out $(POWER_WORKLOAD)
	$(OWN_PYTHON) scripts/idle_power.py $(POWER_IDLE) $(POWER_WORKLOAD)

# IR DROP AT THE PHY
PHY_IR_RUN ?= build/signoff/cqe

phy-ir:
	$(OWN_PYTHON) scripts/phy_ir.py $(PHY_IR_RUN)

# SCAN FLUSH
SCAN_DB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_NETLIST ?=

scan-flush:
	scripts/scan_flush.sh $(SCAN_DB) $(SCAN_NETLIST)

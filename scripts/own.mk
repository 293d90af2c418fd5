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

# WAKE ENABLE INPUTS
# No input port may reach the enable flop of the root core gate within one cycle. The fault cases
# are synthesized by the flow's own synthesis in a folder of their own, from a copy of the RTL.
WAKE_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
WAKE_CHECK ?= build/wake_check
WAKE_LOG ?= $(WAKE_CHECK)/check.log
WAKE_FAULTS ?= wake_port_term

.PHONY: check-wake check-wake-faults

# The script prints its PASS or FAIL lines among the library warnings, so they are picked from the log.
check-wake: $(FLOW_LIB_STAMP)
	mkdir -p $(dir $(WAKE_LOG))
	WAKE_NETLIST=$(WAKE_NETLIST) WAKE_LIB_DIR=$(FLOW_LIB_DIR) sta -no_init -exit scripts/check_wake_inputs.tcl \
	  > $(WAKE_LOG) 2>&1; status=$$?; \
	grep '^WAKE CHECK' $(WAKE_LOG); \
	if [ $$status -ne 0 ] || ! grep -q '^WAKE CHECK PASS' $(WAKE_LOG); then \
	  grep -q '^WAKE CHECK FAIL' $(WAKE_LOG) || { echo "WAKE CHECK FAIL no result from STA (status $$status)"; tail -n 5 $(WAKE_LOG); }; \
	  exit 1; \
	fi

# Each case is a sed script on one RTL file, named by its line '# file:'. The check must fail on the
# synthesized copy and name the input of its line '# says:'.
# VERILOG_FILES on the command line overrides the list of flow/config.mk, so the copy's list must be
# built the same way (the package first, without the PHY model).
check-wake-faults: $(FLOW_LIB_STAMP)
	for fault in $(WAKE_FAULTS); do \
	  file=$$(sed -n 's/^# file: //p' tests/cases/$$fault.sed); \
	  says=$$(sed -n 's/^# says: //p' tests/cases/$$fault.sed); \
	  if [ -z "$$file" ] || [ -z "$$says" ]; then echo "FAIL $$fault gives no '# file:' or '# says:' line"; exit 1; fi; \
	  copy=$$(realpath -m $(WAKE_CHECK)/faults/$$fault); \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/rtl || exit 1; \
	  sed -f tests/cases/$$fault.sed rtl/$$file > $$copy/rtl/$$file || exit 1; \
	  if cmp -s rtl/$$file $$copy/rtl/$$file; then echo "FAIL $$fault changes nothing in rtl/$$file"; exit 1; fi; \
	  sources="$$copy/rtl/cqe_pkg.sv $$(ls $$copy/rtl/*.sv | grep -v -e /cqe_pkg.sv -e /sdphy.sv | tr "\n" " ")"; \
	  netlist=$$copy/flow/results/asap7/cqe/$(FLOW_VARIANT)/1_2_yosys.v; \
	  $(ORFS_MAKE) WORK_HOME=$$copy/flow VERILOG_FILES="$$sources" $$netlist > $$copy/synth.log 2>&1 || \
	    { echo "FAIL synthesis of $$fault, see $$copy/synth.log"; tail -n 5 $$copy/synth.log; exit 1; }; \
	  if $(MAKE) --no-print-directory check-wake WAKE_NETLIST=$$netlist WAKE_LOG=$$copy/check.log > /dev/null 2>&1; then \
	    echo "FAIL check-wake passed on $$fault"; exit 1; \
	  fi; \
	  grep -q -- "^WAKE CHECK FAIL input $$says " $$copy/check.log || \
	    { echo "FAIL check-wake on $$fault did not name $$says"; grep '^WAKE CHECK' $$copy/check.log; exit 1; }; \
	  echo "PASS check-wake fails on $$fault: $$(grep -m 1 -- "^WAKE CHECK FAIL input $$says " $$copy/check.log)"; \
	done

include scripts/gate_check.mk

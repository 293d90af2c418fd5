# Build, check and sign-off targets of the cqe block.
SHELL := /bin/bash
export TMPDIR ?= /tmp
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CONFIG := signoff/cqe.toml
JOBS ?= 8
KIT := $(FLOW_HOME)/platforms/asap7

RTL := rtl/cqe_pkg.sv $(filter-out rtl/cqe_pkg.sv,$(wildcard rtl/*.sv))
SIM_MODELS := views/fakeram_256x64.v views/fakeregfile_128x64.v views/fakeregfile_64x64.v \
  $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

include flow/flow.mk
include flow/eco.mk
include model/model.mk

.PHONY: all lint bench xcheck ci ci-flow early views write-views check-handoff check-handoff-corner handoff-block check-handoff-faults signoff clean

all: ci

include scripts/own.mk

# RTL
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module cqe $(RTL) $(SIM_MODELS)

bench:
	signoff run $(CONFIG) --only design,bench -j $(JOBS) --out build/signoff/bench

xcheck:
	scripts/xcheck.sh

# CONTINUOUS INTEGRATION
# Lock, design, bench, coverage and mutants, the gate-hold check with the fault that review row G1
# found, the flow through global placement with the early sign-off run on that database, and the
# project's own checks. Global placement still leaves cells inside the PHY keep-out, so the floorplan
# check holds them to it only on a legal placement.
ci: check-views xcheck
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/ci
	$(MAKE) gate-check
	$(MAKE) gate-check-faults GATE_FAULTS=gate_entry_open_dropped
	$(MAKE) ci-flow

ci-flow: $(FLOW_RESULTS)/3_3_place_gp.odb
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/signoff/early
	$(MAKE) check-wake
	$(MAKE) check-wake-faults
	$(MAKE) check-floorplan CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_GLOBAL=1

# HAND-OFF VIEWS
# One session a corner, so that each timing model keeps its own corner's delays, and one a mode for the
# constraints. write-views builds them from given files without the flow: VIEW_DB and VIEW_GDS name the
# routed block, VIEW_PARASITICS the folder of its SS.spef, TT.spef and FF.spef.
VIEWS ?= build/views
VIEW_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEW_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEW_PARASITICS ?= build/signoff/cqe/parasitics
VIEW_THREADS = $(NUM_CORES)
VIEW_SESSION = VIEW_LIB_DIR=$(FLOW_LIB_DIR) VIEW_DB=$(VIEW_DB) VIEW_OUT=$(VIEWS) openroad -no_init -exit -threads $(VIEW_THREADS)

views: final
	$(MAKE) write-views

write-views: $(FLOW_LIB_STAMP)
	mkdir -p $(VIEWS)/logs
	rm -f $(VIEWS)/cqe* $(VIEWS)/logs/*
	cp $(VIEW_GDS) $(VIEWS)/cqe.gds
	for corner in SS TT FF; do \
	  name=cqe_$${corner,,}; \
	  cp $(VIEW_PARASITICS)/$$corner.spef $(VIEWS)/$$name.spef || exit 1; \
	  VIEW_CORNER=$$corner VIEW_SPEF=$(VIEW_PARASITICS)/$$corner.spef $(VIEW_SESSION) scripts/write_views.tcl \
	    > $(VIEWS)/logs/$$name.log 2>&1 || { tail -n 5 $(VIEWS)/logs/$$name.log; exit 1; }; \
	done
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode VIEW_CORNER=SS VIEW_SPEF=$(VIEW_PARASITICS)/SS.spef $(VIEW_SESSION) scripts/write_view_sdc.tcl \
	    > $(VIEWS)/logs/cqe_$$mode.log 2>&1 || { tail -n 5 $(VIEWS)/logs/cqe_$$mode.log; exit 1; }; \
	done
	ls -l $(VIEWS)

# HAND-OFF CHECK
# The abstract and each corner's timing model are read back around a wrapper and held to the block
# itself, timed at that corner with the same constraints. The block is timed afresh on every run,
# because VIEW_DB may name another database than last time.
HANDOFF_CORNERS := SS TT FF
HANDOFF_CORNER ?= SS
HANDOFF = build/handoff/$(HANDOFF_CORNER)
HANDOFF_LEF ?= $(VIEWS)/cqe.lef
HANDOFF_LIB ?= $(VIEWS)/cqe_$(shell echo $(HANDOFF_CORNER) | tr A-Z a-z).lib
HANDOFF_CHECK = HANDOFF_FACTS=$(HANDOFF) openroad -no_init -exit scripts/check_handoff.tcl

check-handoff:
	for corner in $(HANDOFF_CORNERS); do \
	  $(MAKE) --no-print-directory check-handoff-corner HANDOFF_CORNER=$$corner || exit 1; \
	done

check-handoff-corner: handoff-block
	HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_LIB=$(HANDOFF_LIB) $(HANDOFF_CHECK)

handoff-block: $(FLOW_LIB_STAMP)
	mkdir -p $(HANDOFF)
	VIEW_LIB_DIR=$(FLOW_LIB_DIR) VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_PARASITICS)/$(HANDOFF_CORNER).spef VIEW_CORNER=$(HANDOFF_CORNER) HANDOFF_OUT=$(HANDOFF) \
	  openroad -no_init -exit -threads $(VIEW_THREADS) scripts/handoff_block.tcl > $(HANDOFF)/block.log 2>&1 \
	  || { tail -n 5 $(HANDOFF)/block.log; exit 1; }

# Each case damages a copy of one corner's views, and its lines '# corner:' and '# says:' give that
# corner and what the check must then print. The case finds the views' folder in VIEWS. The clean
# views of every corner must pass first.
HANDOFF_FAULTS := handoff_pin_off_edge handoff_direction_flipped handoff_arc_shifted handoff_fast_view_slow

check-handoff-faults: check-handoff
	for fault in $(HANDOFF_FAULTS); do \
	  corner=$$(sed -n 's/^# corner: //p' tests/cases/$$fault.tcl); \
	  says=$$(sed -n 's/^# says: //p' tests/cases/$$fault.tcl); \
	  if [ -z "$$corner" ] || [ -z "$$says" ]; then echo "FAIL $$fault gives no '# corner:' or '# says:' line"; exit 1; fi; \
	  facts=build/handoff/$$corner; \
	  copy=$$facts/faults/$$fault; \
	  rm -rf $$copy && mkdir -p $$copy && cp $(HANDOFF_LEF) $$copy/cqe.lef && cp $(VIEWS)/cqe_$${corner,,}.lib $$copy/cqe.lib || exit 1; \
	  VIEWS=$(VIEWS) tclsh tests/cases/$$fault.tcl $$copy || exit 1; \
	  if HANDOFF_FACTS=$$facts HANDOFF_LEF=$$copy/cqe.lef HANDOFF_LIB=$$copy/cqe.lib openroad -no_init -exit scripts/check_handoff.tcl > $$copy/check.log 2>&1; then \
	    echo "FAIL check-handoff passed on $$fault"; exit 1; \
	  fi; \
	  grep -q -- "$$says" $$copy/check.log || { echo "FAIL check-handoff on $$fault did not say '$$says'"; exit 1; }; \
	  echo "PASS check-handoff fails on $$fault at $$corner: $$(grep -m 1 -- "$$says" $$copy/check.log)"; \
	done

# SIGN-OFF
# Every stage to GDS, then the whole command and the project's own scripts.
# The signed-off layout is the slew step's after the ECO stage, whose finishing stages write 6_final of
# its own variant.
SIGNOFF_RESULTS = $(SLEW_RESULTS)

signoff: route
	$(MAKE) eco-timing
	$(MAKE) eco eco-final
	$(MAKE) eco-slew-timing
	$(MAKE) eco-slew eco-slew-final
	BUMP_DB=$(SIGNOFF_RESULTS)/6_final.odb BUMP_OUT=signoff/cqe_bumps.toml openroad -no_init -exit scripts/bump_sources.tcl
	signoff run $(CONFIG) --record -j $(JOBS)
	$(MAKE) slvt scan-flush idle-power phy-ir SLVT_DB=$(SIGNOFF_RESULTS)/6_final.odb SCAN_DB=$(SIGNOFF_RESULTS)/6_final.odb
	$(MAKE) write-views check-handoff-faults VIEW_DB=$(SIGNOFF_RESULTS)/6_final.odb VIEW_GDS=$(SIGNOFF_RESULTS)/6_final.gds

clean:
	rm -rf build/*

# ORFS flow of cqe, included by the top Makefile.
FLOW_BUILD ?= build/flow
FLOW_VARIANT ?= $(FLOORPLAN_CANDIDATE)
FLOORPLAN_CANDIDATE ?= rows
NUM_CORES ?= 4

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  FLOORPLAN_CANDIDATE=$(FLOORPLAN_CANDIDATE) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/cqe/$(FLOW_VARIANT)

.PHONY: synth floorplan place cts route final check-views check-floorplan flow-clean

synth:
	$(ORFS_MAKE) synth

floorplan:
	$(ORFS_MAKE) floorplan

place:
	$(ORFS_MAKE) place

cts:
	$(ORFS_MAKE) cts

route:
	$(ORFS_MAKE) route

final:
	$(ORFS_MAKE) finish

check-views:
	python3 scripts/check_views.py

$(FLOW_RESULTS)/3_3_place_gp.odb:
	$(ORFS_MAKE) $(abspath $@)

CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	CHECK_DB=$(CHECK_DB) FLOORPLAN_CANDIDATE=$(FLOORPLAN_CANDIDATE) \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

flow-clean:
	$(ORFS_MAKE) clean_all

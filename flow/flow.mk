# ORFS flow of cqe, included by the top Makefile.
FLOW_BUILD ?= build/flow
FLOW_VARIANT ?= $(FLOORPLAN_CANDIDATE)
FLOORPLAN_CANDIDATE ?= rows
NUM_CORES ?= 4
# Last iteration of detailed routing, counted from 0 (flow/drt_pre.tcl). Empty keeps the router's own
# limit, as the sign-off flow must; 0 gives the first iteration alone, which judges a placement.
CQE_DRT_END_ITERATION ?=

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# KIT LIBERTY
# The flow reads the kit's libraries from a folder of links, with copies of the sequential ones
# (scripts/flow_libs.sh).
FLOW_LIB_DIR = $(abspath $(FLOW_BUILD))/lib
FLOW_LIB_STAMP = $(FLOW_LIB_DIR)/flow_libs.done

$(FLOW_LIB_STAMP): scripts/flow_libs.sh
	scripts/flow_libs.sh $(FLOW_HOME)/platforms/asap7/lib/NLDM $(FLOW_LIB_DIR)
	touch $@

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  LIB_DIR=$(FLOW_LIB_DIR) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  FLOORPLAN_CANDIDATE=$(FLOORPLAN_CANDIDATE) \
  NUM_CORES=$(NUM_CORES) \
  CQE_DRT_END_ITERATION=$(CQE_DRT_END_ITERATION) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/cqe/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/cqe/$(FLOW_VARIANT)

# STAGE STAMPS
# ORFS judges a stage by file dates, which every fresh checkout renews. Stages whose inputs
# hash the same as their stamp get new result dates before ORFS runs, and the first stage that
# differs is removed with every later one. NUM_CORES is left out, as it changes run time only.
FLOW_STAMPS = python3 scripts/flow_stamps.py --config flow/config.mk --results $(FLOW_RESULTS) --logs $(FLOW_LOGS) \
  --setting DONT_USE_CELLS="$(FLOW_DONT_USE)" --setting FLOORPLAN_CANDIDATE=$(FLOORPLAN_CANDIDATE) \
  --setting CQE_DRT_END_ITERATION=$(CQE_DRT_END_ITERATION)

# Stamps are also written after a failed run, so that the stages it finished are kept.
define orfs_stamped
$(FLOW_STAMPS) check
$(ORFS_MAKE) $(1); status=$$?; $(FLOW_STAMPS) write || exit 1; exit $$status
endef

.PHONY: synth floorplan place cts equiv-tree route final flow-adopt check-views check-floorplan flow-clean

synth: $(FLOW_LIB_STAMP)
	$(call orfs_stamped,synth)

floorplan: $(FLOW_LIB_STAMP)
	$(call orfs_stamped,floorplan)

place: $(FLOW_LIB_STAMP)
	$(call orfs_stamped,place)

cts: $(FLOW_LIB_STAMP)
	$(call orfs_stamped,cts)

# The tree stage's database must match the synthesized netlist and the RTL before routing starts: its scan
# restitch and repairs are the last steps that rewire logic.
equiv-tree:
	signoff run $(CONFIG) --only equiv,rtl -D stage=4_cts -D layout=$(FLOW_VARIANT) -j $(NUM_CORES) --out build/signoff/equiv_tree

route: cts $(FLOW_LIB_STAMP)
	$(MAKE) equiv-tree
	$(call orfs_stamped,route)

final: route $(FLOW_LIB_STAMP)
	$(call orfs_stamped,finish)

# Only for a cache built before stages were stamped, whose finished stages are trusted as they are.
flow-adopt:
	$(FLOW_STAMPS) adopt

check-views:
	python3 scripts/check_views.py

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_LIB_STAMP)
	$(call orfs_stamped,$(abspath $@))

CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	CHECK_DB=$(CHECK_DB) CHECK_GLOBAL=$(CHECK_GLOBAL) FLOORPLAN_CANDIDATE=$(FLOORPLAN_CANDIDATE) \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

flow-clean:
	$(ORFS_MAKE) clean_all
	rm -rf $(FLOW_RESULTS)/stamps

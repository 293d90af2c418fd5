# ECO ON THE ROUTED DATABASE
# flow/eco.tcl reads the routed database of the flow variant (5_route.odb), makes its edits, routes
# every signal net again and writes 5_route.odb of its own variant, on which the finishing stages then
# run alone (ORFS do- targets, which check no earlier stage). Kept out of flow.mk, whose content
# stamps the synthesis stage. The ECO has no stamp of its own and runs again each time.
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/cqe/$(ECO_VARIANT)
ECO_ORFS_MAKE = $(ORFS_MAKE) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco eco-final eco-timing

# The sign-off command's timing check on the routed database, whose per-endpoint hold slacks the ECO
# stage reads (flow/eco_signoff_hold.tcl). Misses are what it is for, so its FAIL verdict (exit 1)
# goes on; any other failure stops, and the ECO stage stops on a missing or unreadable slack file.
ECO_TIMING_OUT = build/signoff/route_timing
ECO_SIGNOFF_TIMING ?= $(abspath $(ECO_TIMING_OUT))/timing
eco-timing:
	test -f $(FLOW_RESULTS)/5_route.odb
	signoff run $(CONFIG) --only slack -D layout=$(FLOW_VARIANT) -D stage=5_route --out $(ECO_TIMING_OUT) -j $(JOBS) || test $$? -eq 1

eco: $(FLOW_LIB_STAMP)
	test -f $(FLOW_RESULTS)/5_route.odb
	test -d $(ECO_SIGNOFF_TIMING)
	mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE=$(abspath $(FLOW_RESULTS)/5_route.odb) \
	  ECO_SIGNOFF_TIMING=$(ECO_SIGNOFF_TIMING)

eco-final: $(FLOW_LIB_STAMP)
	test -f $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS_MAKE) do-finish
	$(ECO_ORFS_MAKE) do-gds

# SLEW AFTER THE ECO STAGE
# The sign-off command's electrical check on the ECO stage's layout gives its parasitics to
# flow/eco_slew.tcl, which swaps the drivers of nets still over the slew limit to their SLVT variant
# in place and writes 5_route.odb of its own variant; its finishing stages then run alone.
SLEW_VARIANT ?= $(ECO_VARIANT)_slew
SLEW_RESULTS = $(FLOW_BUILD)/results/asap7/cqe/$(SLEW_VARIANT)
SLEW_TIMING_OUT = build/signoff/eco_electrical
SLEW_ORFS_MAKE = $(ORFS_MAKE) FLOW_VARIANT=$(SLEW_VARIANT)

.PHONY: eco-slew-timing eco-slew eco-slew-final

eco-slew-timing:
	test -f $(ECO_RESULTS)/6_final.odb
	signoff run $(CONFIG) --only electrical -D layout=$(ECO_VARIANT) --out $(SLEW_TIMING_OUT) -j $(JOBS) || test $$? -eq 1

eco-slew: $(FLOW_LIB_STAMP)
	test -f $(ECO_RESULTS)/5_route.odb
	test -f $(SLEW_TIMING_OUT)/parasitics/SS.spef
	mkdir -p $(SLEW_RESULTS)
	$(SLEW_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/eco_slew.tcl) RUN_LOG_NAME_STEM=5_5_eco_slew \
	  ECO_SOURCE=$(abspath $(ECO_RESULTS)/5_route.odb) \
	  ECO_SIGNOFF_PARASITICS=$(abspath $(SLEW_TIMING_OUT))/parasitics

eco-slew-final: $(FLOW_LIB_STAMP)
	test -f $(SLEW_RESULTS)/5_route.odb
	$(SLEW_ORFS_MAKE) do-finish
	$(SLEW_ORFS_MAKE) do-gds

# FIX ON THE FINAL LAYOUT
# flow/eco_fix.tcl reads the slew step's layout with the whole sign-off run's parasitics, slacks and
# slew reports, splits the nets still over the slew limit, gives the hold misses under 5 ps their
# delay cells, and routes only the nets that it changed into 5_route.odb of its own variant.
# ECO_FIX_NETS names a file of pins whose nets are routed again as well.
FIX_VARIANT ?= $(SLEW_VARIANT)_fix
FIX_RESULTS = $(FLOW_BUILD)/results/asap7/cqe/$(FIX_VARIANT)
FIX_SIGNOFF ?= build/signoff/cqe
FIX_ORFS_MAKE = $(ORFS_MAKE) FLOW_VARIANT=$(FIX_VARIANT)
ECO_FIX_NETS ?=
ECO_FIX_END_ITERATION ?=

.PHONY: eco-fix eco-fix-final

eco-fix: $(FLOW_LIB_STAMP)
	test -f $(SLEW_RESULTS)/5_route.odb
	test -f $(FIX_SIGNOFF)/parasitics/SS.spef
	test -d $(FIX_SIGNOFF)/timing
	mkdir -p $(FIX_RESULTS)
	$(FIX_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/eco_fix.tcl) RUN_LOG_NAME_STEM=5_6_eco_fix \
	  ECO_SOURCE=$(abspath $(SLEW_RESULTS)/5_route.odb) \
	  ECO_FIX_SIGNOFF=$(abspath $(FIX_SIGNOFF)) ECO_FIX_NETS=$(ECO_FIX_NETS) \
	  ECO_FIX_END_ITERATION=$(ECO_FIX_END_ITERATION)

eco-fix-final: $(FLOW_LIB_STAMP)
	test -f $(FIX_RESULTS)/5_route.odb
	$(FIX_ORFS_MAKE) do-finish
	$(FIX_ORFS_MAKE) do-gds

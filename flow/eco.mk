# ECO ON THE ROUTED DATABASE
# flow/eco.tcl reads the routed database of the flow variant (5_route.odb), makes its edits, routes
# the changed nets and writes 5_route.odb of its own variant, on which the finishing stages then
# run alone (ORFS do- targets, which check no earlier stage). Kept out of flow.mk, whose content
# stamps the synthesis stage. The ECO has no stamp of its own and runs again each time.
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/cqe/$(ECO_VARIANT)
ECO_ORFS_MAKE = $(ORFS_MAKE) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco eco-final

eco: $(FLOW_LIB_STAMP)
	test -f $(FLOW_RESULTS)/5_route.odb
	test -f $(FLOW_BUILD)/reports/asap7/cqe/$(FLOW_VARIANT)/5_route_drc.rpt
	mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE=$(abspath $(FLOW_RESULTS)/5_route.odb) \
	  ECO_DRC_REPORT=$(abspath $(FLOW_BUILD)/reports/asap7/cqe/$(FLOW_VARIANT)/5_route_drc.rpt)

eco-final: $(FLOW_LIB_STAMP)
	test -f $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS_MAKE) do-finish
	$(ECO_ORFS_MAKE) do-gds

# top past placement
# the tree reads the engine's slow view for its insertion delay. Detailed routing refuses a global route with
# overflow, which the congestion report lists.
.PHONY: top-cts top-grt top-route
top-cts: $(BUILD)/cce_top/cts.odb
top-grt: $(BUILD)/cce_top/global_route.odb
top-route: $(BUILD)/cce_top/route.odb

$(BUILD)/cce_top/cts.odb: $(BUILD)/cce_top/place.odb $(SEQ_LIBS) $(BUILD)/cce_engine/cce_engine_slow.lib $(FLOW_DIR)/cce_top_cts.tcl \
	$(FLOW_DIR)/cce_top_settings.tcl $(FLOW_DIR)/leaf_moves.tcl $(FLOW_DIR)/port_buffers.tcl $(FLOW_DIR)/hold_repair.tcl
	$(call STAGE,cce_top,cce_top_cts)

$(BUILD)/cce_top/global_route.odb: $(BUILD)/cce_top/cts.odb $(FLOW_DIR)/cce_top_grt.tcl $(FLOW_DIR)/hold_repair.tcl
	$(call STAGE,cce_top,cce_top_grt)

$(BUILD)/cce_top/route.odb: $(BUILD)/cce_top/global_route.odb $(FLOW_DIR)/cce_top_route.tcl $(FLOW_DIR)/via_rules.tcl $(FLOW_DIR)/via_supply.tcl
	$(call STAGE,cce_top,cce_top_route)

# the top's ECO reads its hold margin from the top's settings, and runs the top's own last step on extracted wires
$(BUILD)/cce_top/eco.odb: $(FLOW_DIR)/cce_top_settings.tcl $(wildcard $(FLOW_DIR)/cce_top_eco_tail.tcl)

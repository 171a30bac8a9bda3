# FLOORPLAN PICTURE
# Macros, window channels, cell density, pin groups and the supply taps of the
# final layout, without signal routing.
.PHONY: floorplan-picture
floorplan-picture: $(BUILD)/final.def flow/floorplan_image.py signoff/$(DESIGN)_power.toml
	python3 flow/floorplan_image.py $(BUILD)/final.def signoff/$(DESIGN)_power.toml $(BUILD)/floorplan.png \
	$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

# CONGESTION PICTURE
# Cell density, macros and the gcell edges that the last global route left
# over capacity. The router writes no report when there are none, which the
# overflow check has confirmed from its log before global_route.def is made.
.PHONY: congestion-picture
congestion-picture: $(BUILD)/global_route.def flow/congestion_map.py
	report=$(FLOW_REPORTS)/congestion_post_recover_power.rpt; [ -f $$report ] || report=/dev/null; \
	python3 flow/congestion_map.py $(BUILD)/global_route.def $(LEF_FILES) $$report $(BUILD)/congestion.png

# FLOORPLAN PICTURE
# Macros, window channels, cell density, pin groups and the supply taps of the
# final layout, without signal routing.
.PHONY: floorplan-picture
floorplan-picture: $(BUILD)/final.def flow/floorplan_image.py signoff/$(DESIGN)_power.toml
	python3 flow/floorplan_image.py $(BUILD)/final.def signoff/$(DESIGN)_power.toml $(BUILD)/floorplan.png \
	$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

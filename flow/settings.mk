# ----------------------------------------------------------------------------
# settings.mk
# Flow settings written out for the checks and reports
# ----------------------------------------------------------------------------

WRITTEN_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                   FLOORPLAN_UTILIZATION FLOORPLAN_SPINE_WIDTH FLOORPLAN_BAND_HEIGHT \
                   FLOORPLAN_CHANNEL_HEIGHT FLOORPLAN_CHANNEL_DENSITY \
                   SPINE_VIA_CLEARANCE MOUTH_VIA_CLEARANCE BAND_VIA_CLEARANCE \
                   PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES FLOW_SDC

.PHONY: settings
settings:
	mkdir -p $(OBJECTS_DIR)
	printf '' > $(OBJECTS_DIR)/settings.tcl
	$(foreach name,$(WRITTEN_SETTINGS),printf 'set env(%s) {%s}\n' '$(name)' '$(strip $($(name)))' >> $(OBJECTS_DIR)/settings.tcl;)

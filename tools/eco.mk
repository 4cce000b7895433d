# the ECO stage of release 1.1 on release 1.0's final database
# Makefile includes this file in the ECO configuration, after tools.mk.

$(FINAL_DB) $(FINAL_DEF) $(FINAL_DIR)/$(DESIGN).v $(FINAL_SPEF) &: $(FINAL_DIR)/inputs.sha
	@mkdir -p $(@D)
	ECO_START_DB=$(RELEASE_DB) ECO_CONES=$(ECO_CONES) ECO_DIR=$(FINAL_DIR) \
	  $(call layout,eco1,$(FLOW_BLOCK)/eco1.tcl) || { tail -30 $(@D)/eco1.log; exit 1; }
	@grep -v '^\(clock\|scan\|moved\) ' $(@D)/eco.rpt; cat $(@D)/eco1.time

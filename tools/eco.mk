# release 1.1's reference netlist and ECO stage
# Makefile includes this file in the ECO configuration, after tools.mk.

# how the released synthesis built each operator, from a second run of it
# that must give the released netlist byte for byte
$(RELEASE_CHOICES): $(RELEASE_BUILD)/synth/$(DESIGN).v tools/eco_choices.tcl tools/synth.tcl
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) RTL_FILES="$(sort $(wildcard rtl/*.sv))" $(GATESYN) tools/eco_choices.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@cmp -s $(@D)/$(DESIGN).v $(RELEASE_BUILD)/synth/$(DESIGN).v \
	  || { echo "the second run of the released synthesis gave another netlist"; rm -f $@; exit 1; }
	@wc -l < $@

$(FINAL_DB) $(FINAL_DEF) $(FINAL_DIR)/$(DESIGN).v $(FINAL_SPEF) &: $(FINAL_DIR)/inputs.sha
	@mkdir -p $(@D)
	ECO_START_DB=$(RELEASE_DB) ECO_CONES=$(ECO_CONES) ECO_DIR=$(FINAL_DIR) \
	  $(call layout,eco1,$(FLOW_BLOCK)/eco1.tcl) || { tail -30 $(@D)/eco1.log; exit 1; }
	@grep -v '^\(clock\|scan\|moved\) ' $(@D)/eco.rpt; cat $(@D)/eco1.time

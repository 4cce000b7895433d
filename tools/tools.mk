# tool invocations of the block's flow
# Makefile includes this file after it has set the stage paths and stamps.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
SYNTH_SCRIPT ?= tools/synth.tcl

export FLOW_HOOKS := tools/hooks

timed = /usr/bin/time -f '%e s elapsed, %M kB peak' -o $(@D)/$(1).time
layout = $(call timed,$(1)) $(LAYPNR) -threads $(THREADS) -no_splash -no_init -exit -log $(@D)/$(1).log $(2) > /dev/null

# synthesis
$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(@D)
	$(call timed,synth) $(GATESYN) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log | tail -3; cat $(@D)/synth.time

# floorplan, power grid and scan flops
$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha
	@mkdir -p $(@D)
	$(call layout,floorplan,$(FLOW_BLOCK)/floorplan.tcl) || { tail -30 $(@D)/floorplan.log; exit 1; }
	@cat $(@D)/floorplan.time

# placement, scan stitch and timing repair
$(PLACE_DB) $(PLACE_DEF) &: $(PLACE_DIR)/inputs.sha
	@mkdir -p $(@D)
	$(call layout,place,$(FLOW_BLOCK)/place.tcl) || { tail -30 $(@D)/place.log; exit 1; }
	@cat $(@D)/timing_summary.rpt $(@D)/place.time

$(CLOCK_DB): $(CLOCK_DIR)/inputs.sha
	@mkdir -p $(@D)
	$(call layout,clock,$(FLOW_BLOCK)/clock.tcl) || { tail -30 $(@D)/clock.log; exit 1; }
	@cat $(@D)/timing_summary.rpt $(@D)/clock.time

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha
	@mkdir -p $(@D)
	$(call layout,route,$(FLOW_BLOCK)/route.tcl) || { tail -30 $(@D)/route.log; exit 1; }
	@cat $(@D)/timing_summary.rpt $(@D)/route.time

# hold repair on the extraction, and the final database, DEF, netlist and parasitics
$(FINAL_DB) $(FINAL_DEF) $(FINAL_DIR)/$(DESIGN).v $(FINAL_SPEF) &: $(FINAL_DIR)/inputs.sha
	@mkdir -p $(@D)
	$(call layout,final,$(FLOW_BLOCK)/eco.tcl) || { tail -30 $(@D)/final.log; exit 1; }
	@cat $(@D)/final.time

# early static drop, fed at the bump sites
$(IR_DIR)/ir.rpt: $(IR_DIR)/inputs.sha
	@mkdir -p $(@D)
	$(call layout,ir,scripts/ir_estimate.tcl) || { tail -30 $(@D)/ir.log; exit 1; }
	@cat $@

# project checks on the placed design, or on CHECK_DB
CHECK_DB ?= $(PLACE_DB)
export CHECK_DB
check-floorplan: $(CHECK_DB)
	@mkdir -p $(BUILD)/checks
	@$(LAYPNR) -threads $(THREADS) -no_splash -no_init -exit -log $(BUILD)/checks/floorplan.log scripts/check_floorplan.tcl > /dev/null || { tail -40 $(BUILD)/checks/floorplan.log; exit 1; }
	@cat $(BUILD)/checks/floorplan.rpt

timing: $(PLACE_DB)
	@mkdir -p $(BUILD)/checks
	@STAGE_DB=$(PLACE_DB) $(LAYPNR) -threads $(THREADS) -no_splash -no_init -exit -log $(BUILD)/checks/timing.log scripts/timing_summary.tcl > /dev/null
	@cat $(BUILD)/checks/timing_summary.rpt

# bump feed points of the final layout for the static drop analysis
$(FINAL_DIR)/bumps.toml: $(FINAL_DB) scripts/bump_sources.tcl
	STAGE_DB=$(FINAL_DB) BUMPS_FILE=$@ $(LAYPNR) -threads $(THREADS) -no_splash -no_init -exit \
	  -log $(FINAL_DIR)/bumps.log scripts/bump_sources.tcl > /dev/null || { tail -20 $(FINAL_DIR)/bumps.log; exit 1; }
	@grep -c '"M9"' $@

# router violations, unrouted nets and extracted slack of the final routed design
check-route: $(FINAL_DB)
	@mkdir -p $(CHECKS_DIR)
	@$(LAYPNR) -threads $(THREADS) -no_splash -no_init -exit -log $(CHECKS_DIR)/route.log scripts/check_route.tcl > /dev/null || { tail -30 $(CHECKS_DIR)/route.log; exit 1; }
	@cat $(CHECKS_DIR)/route.rpt

# four-state reset simulation; the script appends its file list
SIM4 ?= $(POPPY) sim --threads 2 --timescale 1ps/1ps -F
export SIM4

# clock-pin slew by clock net at the typical corner, slew and load limits at
# the slow corner, each in a session of its own; the clock stage by default
SLEW_DB ?= $(CLOCK_DB)
SLEW_SPEF ?=
SLEW_DIR ?= $(CHECKS_DIR)
.PHONY: clock-slew
clock-slew:
	@mkdir -p $(SLEW_DIR)
	@for corner in typical slow; do \
	  SLEW_CORNER=$$corner STAGE_DB=$(SLEW_DB) STAGE_SPEF=$(SLEW_SPEF) SLEW_DIR=$(SLEW_DIR) $(LAYPNR) -threads $(THREADS) \
	    -no_splash -no_init -exit -log $(SLEW_DIR)/clock_slew_$$corner.log scripts/clock_slew.tcl > /dev/null \
	    || { tail -20 $(SLEW_DIR)/clock_slew_$$corner.log; exit 1; }; \
	done
	@head -4 $(SLEW_DIR)/clock_slew_typical.rpt; tail -1 $(SLEW_DIR)/clock_slew_slow.rpt

DESIGN ?= moira_fde
THREADS ?= 8

# release 1.3: the whole flow again from the RTL, on release 1.0's outline and pins
RELEASE := 1.4

RTL_DIR ?= rtl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC_FUNC ?= constraints/$(DESIGN)_func.sdc
SDC_SHIFT ?= constraints/$(DESIGN)_shift.sdc
SDC_FLOW ?= flow/$(DESIGN)/flow.sdc
SIGNOFF_SDC_DIR ?= /opt/signoff

BUILD ?= build/$(DESIGN)
PICTURE ?= doc/images/$(DESIGN)_placed.png
ROUTED_PICTURE ?= doc/images/$(DESIGN)_routed.png

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_LIB := flow/lib
FLOW_BLOCK := flow/$(DESIGN)

export DESIGN THREADS RTL_FILES SDC_FUNC SDC_SHIFT SDC_FLOW SIGNOFF_SDC_DIR PLATFORM_DIR FLOW_LIB FLOW_BLOCK

# libraries
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_GROUPS := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
cell_libs = $(foreach group,$(CELL_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(1)_$(2)_nldm,$(group)))
MACROS := fakeregfile_64x64 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# synthesis sees RVT and LVT only; layout may add SLVT where a path needs it
SYNTH_CELL_LIBS := $(call cell_libs,RVT,SS) $(call cell_libs,LVT,SS)
SLOW_LIBS := $(SYNTH_CELL_LIBS) $(call cell_libs,SLVT,SS)
TYPICAL_LIBS := $(call cell_libs,RVT,TT) $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT)
FAST_LIBS := $(call cell_libs,RVT,FF) $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF)
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx*DC* DFFHQx4* DFFLQx4* DFFASRHQN*
# Release 1.1's function drew the synthesized cells anew and came out 2.2% larger
# at medium effort, 64.2% of the frozen core at the start; high effort keeps the
# better of two builds and gives 62.6%.
SYNTH_EFFORT ?= high

export SYNTH_CELL_LIBS SLOW_LIBS TYPICAL_LIBS FAST_LIBS TECH_LEF CELL_LEFS MACRO_LIBS MACRO_LEFS DONT_USE_CELLS SYNTH_EFFORT
export SYNTH_MACRO_LIBS := $(MACRO_LIBS)
export SYNTH_CELL_LEFS := $(CELL_LEFS)

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
CLOCK_DIR := $(BUILD)/clock
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
IR_DIR := $(BUILD)/ir
VIEWS_DIR := $(BUILD)/views
CHECKS_DIR := $(BUILD)/checks
export SYNTH_DIR FLOORPLAN_DIR PLACE_DIR CLOCK_DIR ROUTE_DIR FINAL_DIR IR_DIR VIEWS_DIR CHECKS_DIR

NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(DESIGN).odb
PLACE_DB := $(PLACE_DIR)/$(DESIGN).odb
PLACE_DEF := $(PLACE_DIR)/$(DESIGN).def
CLOCK_DB := $(CLOCK_DIR)/$(DESIGN).odb
ROUTE_DB := $(ROUTE_DIR)/$(DESIGN).odb
FINAL_DB := $(FINAL_DIR)/$(DESIGN).odb
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
export NETLIST FLOORPLAN_DB PLACE_DB PLACE_DEF CLOCK_DB ROUTE_DB FINAL_DB FINAL_DEF

# hand-off views: the abstract, and a timing model and each mode's constraints for each corner
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEWS_SDC := $(VIEWS_DIR)/$(DESIGN)_views.sdc
FINAL_SPEF := $(FINAL_DIR)/$(DESIGN).spef
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner)_arrival.txt)
VIEW_CONSTRAINTS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEWS := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_supply.v $(VIEW_MODELS) $(VIEW_CONSTRAINTS)
export VIEWS_SDC FINAL_SPEF

# sign-off
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_DIR := build/signoff/$(DESIGN)
EARLY_DIR := build/signoff/$(DESIGN).early
SIGNOFF_CORES ?= 8

# every layout stage reads the setup, the library and the layout tool's hooks
BLOCK_SETUP := $(FLOW_BLOCK)/setup.tcl $(SDC_FLOW) $(wildcard $(FLOW_LIB)/*.tcl) $(wildcard tools/hooks/*.tcl)

.PHONY: all synth floorplan place clock route final gds views handoff check-views bumps picture picture-routed ir \
  check-floorplan check-route ci-flow timing signoff signoff-layouts frozen-start early reset-x ci clean FORCE
all: place

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
clock: $(CLOCK_DB)
route: $(ROUTE_DB)
final: $(FINAL_DB) $(FINAL_GDS)
gds: $(FINAL_GDS)
views: $(VIEWS)
bumps: $(FINAL_DIR)/bumps.toml
picture: $(PICTURE)
picture-routed: $(ROUTED_PICTURE)
ir: $(IR_DIR)/ir.rpt

# content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# runs again on new content and never on a new date alone.
# The new stamp is written under the shell's own number and moved into place,
# so that two make runs that check one stage at once cannot clash.
define stamp
@mkdir -p $(@D)
@new=$@.$$$$.new; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "stage input changed: $@"; fi
endef

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(MACRO_LIBS),$(DESIGN) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(THREADS))

$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SDC_FUNC) $(BLOCK_SETUP) $(FLOW_BLOCK)/floorplan.tcl $(FLOW_BLOCK)/pins.tcl $(FLOW_BLOCK)/power.tcl $(FLOW_BLOCK)/scan.tcl tools/tools.mk,$(DESIGN) $(THREADS))

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(SDC_FUNC) $(BLOCK_SETUP) $(FLOW_BLOCK)/place.tcl $(FLOW_BLOCK)/scan.tcl $(FLOW_BLOCK)/spare.tcl scripts/timing_summary.tcl tools/tools.mk,$(DESIGN) $(THREADS))

$(CLOCK_DIR)/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(SDC_FUNC) $(BLOCK_SETUP) $(FLOW_BLOCK)/clock.tcl tools/tools.mk,$(DESIGN) $(THREADS))

$(ROUTE_DIR)/inputs.sha: $(CLOCK_DB) FORCE
	$(call stamp,$(CLOCK_DB) $(SDC_FUNC) $(BLOCK_SETUP) $(FLOW_BLOCK)/route.tcl tools/tools.mk,$(DESIGN) $(THREADS))

$(FINAL_DIR)/inputs.sha: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(SDC_FUNC) $(BLOCK_SETUP) $(FLOW_BLOCK)/eco.tcl tools/tools.mk,$(DESIGN) $(THREADS))

$(IR_DIR)/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(SDC_FUNC) $(BLOCK_SETUP) scripts/ir_estimate.tcl tools/tools.mk,$(DESIGN) $(THREADS))

include tools/tools.mk
include tools/checks.mk
include tools/equiv.mk
include tools/targets.mk
include tools/handoff.mk

# GDS of the final layout, the cells' own layouts merged in
# The register files ship no layout, so their cells stay empty.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_.*
$(FINAL_GDS): $(FINAL_DB) scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def=$(FINAL_DEF) -rd gds=$@ -rd top=$(DESIGN) \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cells="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(FINAL_DIR)/gds.log 2>&1 || { tail -5 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log

# the timing models' constraints leave the port drivers to the level above
$(VIEWS_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# hand-off folder for chip integration
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(DESIGN).lef $(DESIGN)_supply.v $(notdir $(VIEW_MODELS)))
HANDOFF_SDC := $(addprefix $(HANDOFF_DIR)/,$(notdir $(VIEW_CONSTRAINTS)))
HANDOFF_MODEL_FILES := $(notdir $(wildcard model/mfmodel/*.py))
HANDOFF_MODEL := $(addprefix $(HANDOFF_DIR)/model/mfmodel/,$(HANDOFF_MODEL_FILES))
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(DESIGN).gds $(DESIGN).v $(DESIGN).spef spare_cells.txt README.txt) \
  $(HANDOFF_VIEWS) $(HANDOFF_SDC) $(HANDOFF_MODEL)
# this release's folder; make release-1.1 RELEASE_GOALS=handoff builds an earlier release's
.PHONY: handoff-folder
handoff handoff-folder: $(HANDOFF_DIR)/MANIFEST.txt

$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef: $(HANDOFF_DIR)/%: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$* $@

# spare cells for a metal-only change, listed at placement and fixed from there on
$(HANDOFF_DIR)/spare_cells.txt: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(PLACE_DIR)/spare_cells.txt $@

$(HANDOFF_VIEWS): $(HANDOFF_DIR)/%: $(VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_MODEL): $(HANDOFF_DIR)/model/mfmodel/%: model/mfmodel/%
	@mkdir -p $(@D)
	cp $< $@

# each SDC is read back in the layout tool on the routed netlist, and any message fails it
$(HANDOFF_SDC): $(HANDOFF_DIR)/%: $(VIEWS_DIR)/% $(HANDOFF_DIR)/$(DESIGN).v scripts/sdc_readback.tcl
	READBACK_SDC=$< READBACK_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v READBACK_CORNER=$(lastword $(subst _, ,$(basename $*))) \
	  $(SDC_READBACK) scripts/sdc_readback.tcl > $(VIEWS_DIR)/readback_$(basename $*).log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/readback_$(basename $*).log; exit 1; }
	@if sed -n '/^readback start/,/^readback end/p' $(VIEWS_DIR)/readback_$(basename $*).log | grep -E 'WARNING|ERROR|Error'; then \
	  echo "$<: messages while reading back"; exit 1; fi
	cp $< $@

$(HANDOFF_DIR)/README.txt: $(addprefix $(HANDOFF_DIR)/,$(notdir $(filter %_arrival.txt,$(VIEW_MODELS)))) scripts/handoff_readme.py
	python3 scripts/handoff_readme.py --folder $(HANDOFF_DIR) --design $(DESIGN) --corners $(VIEW_CORNERS) --release $(RELEASE) > $@

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --database $(FINAL_DB) --release $(RELEASE) \
	  $(HANDOFF_FILES:$(HANDOFF_DIR)/%=%) > $@.new
	mv $@.new $@

# the hand-off folder as it stands, against the floorplan and the port budgets of the limits
check-views:
	python3 scripts/check_views.py --handoff $(HANDOFF_DIR) --design $(DESIGN) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) \
	  --limits signoff/$(DESIGN).limits.toml --setup $(FLOW_BLOCK)/setup.tcl --driver-libs \
	  $(foreach lib,$(call cell_libs,RVT,SS),slow=$(lib)) $(foreach lib,$(call cell_libs,RVT,TT),typical=$(lib)) \
	  $(foreach lib,$(call cell_libs,RVT,FF),fast=$(lib))

# past releases, each built from its release commit (doc/release_notes.rst) in
# a worktree of its own under build/releases: make release-1.1 signs both
# releases off again and gives their power at SS and FF, and make release-1.2
# and make release-1.3 build those releases' final layouts, which make
# check-targets can time with TARGETS_DB, TARGETS_SPEF and TARGETS_DIR set to
# them
# A release builds with its own Makefile's settings alone, from an
# environment that holds only the tools' paths and the thread counts
# (scripts/build_release.sh).
RELEASE_COMMIT_1.0 := 1074a3c
RELEASE_COMMIT_1.1 := 232a391
RELEASE_COMMIT_1.2 := c4620ea
RELEASE_COMMIT_1.3 := d3a1cc3
RELEASE_GOALS_1.0 := final
RELEASE_GOALS_1.1 := signoff power-corners "ECO=eco1 power-corners"
RELEASE_GOALS_1.2 := final
RELEASE_GOALS_1.3 := final
.PHONY: release-1.0 release-1.1 release-1.2 release-1.3
release-1.0 release-1.1 release-1.2 release-1.3: release-%:
	@echo "scripts/build_release.sh $* $(RELEASE_COMMIT_$*) $(or $(RELEASE_GOALS),$(RELEASE_GOALS_$*)) (THREADS=$(THREADS))"
	@THREADS=$(THREADS) SIGNOFF_CORES=$(SIGNOFF_CORES) scripts/build_release.sh $* $(RELEASE_COMMIT_$*) \
	  $(or $(RELEASE_GOALS),$(RELEASE_GOALS_$*))

# release 1.0's final layout, whose outline, pins and pin order this release keeps
FROZEN_START := build/releases/1.0/build/$(DESIGN)/final/$(DESIGN).def
frozen-start:
	$(MAKE) release-1.0 RELEASE_GOALS=final
	@test -s $(FROZEN_START) || { echo "release 1.0's build left no $(FROZEN_START)"; exit 1; }

# release 1.0's pin places, which the floorplan keeps: make pin-table writes
# them again from the frozen start into the committed flow/moira_fde/pins.tcl
.PHONY: pin-table
pin-table: frozen-start
	python3 scripts/pin_table.py --def $(FROZEN_START) --source "release 1.0's final DEF (make pin-table)" \
	  --out $(FLOW_BLOCK)/pins.tcl

# sign-off on the final layout, and its early checks on the placed one
# make signoff builds release 1.0's frozen start and this release to GDS side
# by side, and fails if either build fails. The command and then every
# project check run with -k, so each check runs whatever the verdict before
# it, and the target fails if any of them fails. SIGNOFF_FLAGS=--record
# renews the recorded figures.
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := reset-x equiv check-targets hold-classes handoff-folder check-views scan-shift check-floorplan power-corners
.PHONY: signoff-run
signoff:
	$(MAKE) -j2 -k signoff-layouts
	$(MAKE) -j1 -k signoff-run $(SIGNOFF_CHECKS)

signoff-layouts: frozen-start final

signoff-run: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS)

# hold buffers of this release at the fast corner: the macro class and all of them
HOLD_LIMIT_MACRO := 100
HOLD_LIMIT_TOTAL := 1300

# power of the final layout at the slow and fast corners, with the same
# workload, against release 1.1's
# release 1.1's figures in mW, from the sign-off power item in its rebuild by
# make release-1.1 (run r22)
POWER_LIMIT_SS := 150.14
POWER_LIMIT_FF := 173.99
.PHONY: power-corners power-SS power-FF power-limit-SS power-limit-FF
power-corners: power-SS power-FF
power-SS power-FF: power-%:
	@mkdir -p $(dir $(SIGNOFF_DIR))
	signoff run $(SIGNOFF_CONFIG) -j 4 --only power -D power_corner=$* --out $(SIGNOFF_DIR).power_$* \
	  > $(SIGNOFF_DIR).power_$*.log 2>&1 || { tail -5 $(SIGNOFF_DIR).power_$*.log; exit 1; }
	$(MAKE) --no-print-directory power-limit-$*

# the figure of a corner's power item, from its log, against the limit; a
# log without the figure fails
power-limit-SS power-limit-FF: power-limit-%:
	@log=$(SIGNOFF_DIR).power_$*.log; \
	grep -E '^(PASS|FAIL) +power' $$log; \
	figure=$$(sed -n 's/^figures:.* power_mw=\([^ ]*\).*/\1/p' $$log | tail -n 1); \
	if ! echo "$$figure" | grep -Eq '^[0-9]+(\.[0-9]+)?([eE][+-]?[0-9]+)?$$'; then \
	  echo "FAIL power at $*: no power_mw figure in $$log"; exit 1; \
	fi; \
	if awk -v figure=$$figure -v limit=$(POWER_LIMIT_$*) 'BEGIN { exit !(figure > limit) }'; then \
	  echo "FAIL power at $*: $$figure mW, over release 1.1's $(POWER_LIMIT_$*) mW"; exit 1; \
	fi; \
	echo "pass power at $*: $$figure mW, within release 1.1's $(POWER_LIMIT_$*) mW"

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACE_DEF) --out $(EARLY_DIR)

# what CI runs: the flow through detailed routing and the final stage, with
# the floorplan and scan check on the placed design and the route check
ci-flow: check-floorplan check-route

# four-state simulation of the control outputs after each reset
reset-x:
	BUILD_DIR=$(BUILD)/reset_x tests/reset/run.sh

# unit benches and the scan shift of the routed netlist in the simulator, each
# in the build folder; UNIT_OPTIONS=--corrupt runs a bench on its bad input,
# which must fail (UNIT_OPTIONS="--regport FILE" for the register port bench)
.PHONY: unit-fft unit-frontend unit-band unit-lanes unit-sram unit-regport scan-shift
unit-fft:
	$(MAKE) -f tests/unit/fft/Makefile test OUT=$(abspath $(BUILD))/unit/fft
unit-frontend unit-band unit-lanes unit-sram unit-regport:
	BUILD_DIR=$(abspath $(BUILD))/unit/$(@:unit-%=%) sh tests/unit/$(@:unit-%=%)/run.sh $(UNIT_OPTIONS)
scan-shift: $(FINAL_DB)
	SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN).v SCAN_BUILD=$(BUILD)/scan_shift sh tests/scan/run.sh

# every CI step, as the README gives it
ci:
	sh scripts/ci.sh

# picture of the placed design
$(PICTURE): $(PLACE_DEF) scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE=$@ openroad -exit -no_splash -no_init scripts/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

# picture of the final layout, cells coloured by unit
$(ROUTED_PICTURE): $(FINAL_DB) scripts/picture_routed.py
	@mkdir -p $(@D)
	klayout -zz -r scripts/picture_routed.py -rd def=$(FINAL_DEF) -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" -rd picture=$@

clean:
	rm -rf $(BUILD)

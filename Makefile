DESIGN ?= moira_fde
THREADS ?= 8

# Release 1.1 is a functional ECO on release 1.0's routed database, in a
# build folder of its own: ECO=eco1 selects it. Without ECO, make builds and
# signs off release 1.0.
ECO ?=
RELEASE_BUILD := build/$(DESIGN)
RELEASE_DB := $(RELEASE_BUILD)/final/$(DESIGN).odb
ifeq ($(ECO),eco1)
RELEASE := 1.1
BUILD := build/$(DESIGN)_eco1
ECO_SRC := $(BUILD)/src
RTL_DIR := $(ECO_SRC)/rtl
# the project's checks on the ECO layout: the patched reset simulation, and
# the floorplan check against release 1.0's starting outline
RESET_X_LIST = $(ECO_SRC)/tests/reset/reset_x.f
CHECK_DB = $(FINAL_DB)
CHECK_OUTLINE = $(RELEASE_BUILD)/floorplan/outline.rpt
export RESET_X_LIST CHECK_OUTLINE
# the equivalence check goes through the reference netlist
EQUIV_VIA_REFERENCE := 1
# the reference netlist: the patched RTL through the unchanged synthesis
# script, its operators built as the release built them
SYNTH_SCRIPT := tools/eco_synth.tcl
RELEASE_CHOICES := $(BUILD)/like/choices.txt
SYNTH_EXTRA_INPUTS := tools/eco_synth.tcl $(RELEASE_CHOICES)
export SYNTH_LIKE := $(RELEASE_CHOICES)
else ifeq ($(ECO),)
RELEASE := 1.0
else
$(error ECO is eco1 or empty)
endif
export RELEASE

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
SYNTH_EFFORT ?= medium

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
SIGNOFF_NAME := $(DESIGN)$(if $(ECO),_$(ECO))
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_DIR := build/signoff/$(SIGNOFF_NAME)
EARLY_DIR := build/signoff/$(DESIGN).early
SIGNOFF_CORES ?= 8

BLOCK_SETUP := $(FLOW_BLOCK)/setup.tcl $(SDC_FLOW) $(wildcard $(FLOW_LIB)/*.tcl)

.PHONY: all synth floorplan place clock route final gds views handoff check-views bumps picture picture-routed ir \
  check-floorplan check-route ci-flow timing signoff early reset-x ci clean FORCE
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
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_EXTRA_INPUTS),$(DESIGN) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(THREADS))

ifeq ($(ECO),)
$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SDC_FUNC) $(BLOCK_SETUP) $(FLOW_BLOCK)/floorplan.tcl $(FLOW_BLOCK)/power.tcl $(FLOW_BLOCK)/scan.tcl tools/tools.mk,$(DESIGN) $(THREADS))

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(SDC_FUNC) $(BLOCK_SETUP) $(FLOW_BLOCK)/place.tcl $(FLOW_BLOCK)/scan.tcl scripts/timing_summary.tcl tools/tools.mk,$(DESIGN) $(THREADS))

$(CLOCK_DIR)/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(SDC_FUNC) $(BLOCK_SETUP) $(FLOW_BLOCK)/clock.tcl tools/tools.mk,$(DESIGN) $(THREADS))

$(ROUTE_DIR)/inputs.sha: $(CLOCK_DB) FORCE
	$(call stamp,$(CLOCK_DB) $(SDC_FUNC) $(BLOCK_SETUP) $(FLOW_BLOCK)/route.tcl tools/tools.mk,$(DESIGN) $(THREADS))

$(FINAL_DIR)/inputs.sha: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(SDC_FUNC) $(BLOCK_SETUP) $(FLOW_BLOCK)/eco.tcl tools/tools.mk,$(DESIGN) $(THREADS))
endif

$(IR_DIR)/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(SDC_FUNC) $(BLOCK_SETUP) scripts/ir_estimate.tcl tools/tools.mk,$(DESIGN) $(THREADS))

include tools/tools.mk
include tools/checks.mk
include tools/equiv.mk
include tools/targets.mk
include tools/handoff.mk

# release 1.1: the patched copy of the sources, the registers that the change
# touches, their cones in the reference netlist, and the ECO stage
ifeq ($(ECO),eco1)
ECO_PATCH := eco/$(DESIGN)_eco1.patch
RELEASE_SOURCES = $(shell git ls-files rtl tb model tests) design.json
ECO_DIFF := $(BUILD)/diff/unproven.txt
ECO_CONES := $(BUILD)/cones/cones.tcl
export ECO_SRC

$(BUILD)/src.sha: FORCE
	$(call stamp,$(ECO_PATCH) $(RELEASE_SOURCES) scripts/eco_design.py,$(DESIGN))

$(ECO_SRC)/applied: $(BUILD)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@tar cf - $(RELEASE_SOURCES) | tar xf - -C $(ECO_SRC)
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $(BUILD)/design.json
	touch $@

$(SYNTH_DIR)/inputs.sha: $(ECO_SRC)/applied $(RELEASE_CHOICES)

# the released netlist and database, from release 1.0's own build
.PHONY: release-synth release-final eco-source
release-synth:
	$(MAKE) ECO= synth
release-final:
	$(MAKE) ECO= final
$(RELEASE_BUILD)/synth/$(DESIGN).v: release-synth ;
$(RELEASE_DB): release-final ;

eco-source: $(ECO_SRC)/applied

$(BUILD)/diff/inputs.sha: $(ECO_SRC)/applied FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) scripts/eco_rtl_diff.tcl $(MACRO_LIBS),$(DESIGN))

$(ECO_DIFF): $(BUILD)/diff/inputs.sha
	@mkdir -p $(@D)
	DIFF_OLD_RTL="$(sort $(wildcard rtl/*.sv))" DIFF_NEW_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" \
	  DIFF_BLACK_BOXES="$(MACRO_LIBS) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib" DIFF_REPORT=$@.new \
	  yosys -q -l $(@D)/diff.log -c scripts/eco_rtl_diff.tcl > /dev/null || { tail -20 $(@D)/diff.log; exit 1; }
	mv $@.new $@
	@grep -E 'unproven|proven and' $@

$(ECO_CONES): $(NETLIST) $(ECO_DIFF) $(RELEASE_BUILD)/synth/$(DESIGN).v scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --reference $(NETLIST) --released $(RELEASE_BUILD)/synth/$(DESIGN).v \
	  --unproven $(ECO_DIFF) --lef $(CELL_LEFS) $(MACRO_LEFS) --tcl $@ --summary $(@D)/cones.txt
	@head -4 $(@D)/cones.txt

$(FINAL_DIR)/inputs.sha: $(ECO_CONES) $(RELEASE_DB) FORCE
	$(call stamp,$(ECO_CONES) $(RELEASE_DB) $(SDC_FUNC) $(BLOCK_SETUP) $(FLOW_BLOCK)/eco1.tcl tools/eco.mk,$(DESIGN) $(THREADS))

include tools/eco.mk

# clock-pin slew of the ECO layout: the new registers hang on leaves of the
# release's tree, which no repair may touch, so their slew is checked here
.PHONY: eco-clock-slew
eco-clock-slew:
	$(MAKE) clock-slew SLEW_DB=$(FINAL_DB) SLEW_SPEF=$(FINAL_SPEF) SLEW_DIR=$(CHECKS_DIR)
	@grep -h -E 'over 60 ps|over the limit|violations' $(CHECKS_DIR)/clock_slew_typical.rpt $(CHECKS_DIR)/clock_slew_slow.rpt
	@! grep -h -E 'over 60 ps: [1-9]|over the limit: [1-9]|violations: [1-9]' $(CHECKS_DIR)/clock_slew_typical.rpt \
	  $(CHECKS_DIR)/clock_slew_slow.rpt > /dev/null || { echo "FAIL clock-pin slew or limits of the ECO layout"; exit 1; }

# registers that the sign-off equivalence check leaves undecided must keep
# release 1.0's fan-in cell for cell (signoff/pending)
.PHONY: eco-same-cones
eco-same-cones:
	python3 scripts/eco_same_cones.py --eco $(FINAL_DIR)/$(DESIGN).v --release $(RELEASE_BUILD)/final/$(DESIGN).v \
	  --registers $(SIGNOFF_DIR)/equiv/points.txt --lef $(CELL_LEFS) $(MACRO_LEFS) > $(FINAL_DIR)/same_cones.rpt \
	  || { tail -5 $(FINAL_DIR)/same_cones.rpt; exit 1; }
	@tail -1 $(FINAL_DIR)/same_cones.rpt

endif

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
# the reference model of the release: release 1.1's is the patched copy's, which adds the register model
HANDOFF_MODEL_FILES := $(notdir $(wildcard model/mfmodel/*.py)) $(if $(ECO),registers.py)
HANDOFF_MODEL := $(addprefix $(HANDOFF_DIR)/model/mfmodel/,$(HANDOFF_MODEL_FILES))
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(DESIGN).gds $(DESIGN).v $(DESIGN).spef README.txt) \
  $(HANDOFF_VIEWS) $(HANDOFF_SDC) $(HANDOFF_MODEL)
# make handoff builds release 1.1's folder, make handoff-1.0 release 1.0's
.PHONY: handoff-folder handoff-1.0
handoff:
	$(MAKE) ECO=eco1 handoff-folder
handoff-1.0:
	$(MAKE) ECO= handoff-folder
handoff-folder: $(HANDOFF_DIR)/MANIFEST.txt

$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef: $(HANDOFF_DIR)/%: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$* $@

$(HANDOFF_VIEWS): $(HANDOFF_DIR)/%: $(VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_MODEL): $(HANDOFF_DIR)/model/mfmodel/%: $(if $(ECO),$(ECO_SRC)/applied)
	@mkdir -p $(@D)
	cp $(if $(ECO),$(ECO_SRC)/)model/mfmodel/$* $@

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
# releases off again and gives their power at SS and FF
RELEASE_COMMIT_1.0 := 1074a3c
RELEASE_COMMIT_1.1 := 232a391
RELEASE_GOALS_1.0 := final
RELEASE_GOALS_1.1 := signoff power-corners "ECO=eco1 power-corners"
.PHONY: release-1.0 release-1.1
release-1.0 release-1.1: release-%:
	scripts/build_release.sh $* $(RELEASE_COMMIT_$*) $(or $(RELEASE_GOALS),$(RELEASE_GOALS_$*))

# sign-off on the final layout, and its early checks on the placed one
# make signoff signs off both releases, each with every project check;
# signoff-one does the configuration that ECO selects. The project's own
# checks run after the command whatever its verdict, and the target fails if
# any of them fails. SIGNOFF_FLAGS=--record renews the recorded figures.
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := reset-x equiv check-targets handoff-folder check-views scan-shift $(if $(ECO),check-floorplan eco-clock-slew eco-same-cones)
.PHONY: signoff-one
signoff:
	@status=0; \
	$(MAKE) ECO= signoff-one || status=1; \
	$(MAKE) ECO=eco1 signoff-one || status=1; \
	exit $$status

signoff-one: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || { echo "FAIL $$check (release $(RELEASE))"; status=1; }; \
	done; \
	exit $$status

# power of the signed-off layout at the slow and fast corners, with the same workload
.PHONY: power-corners
power-corners:
	@for corner in SS FF; do \
	  log=$(SIGNOFF_DIR).power_$$corner.log; \
	  signoff run $(SIGNOFF_CONFIG) -j 4 --only power -D power_corner=$$corner --out $(SIGNOFF_DIR).power_$$corner \
	    > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  grep -E '^(PASS|FAIL)  power|power_mw' $$log || { echo "no power figure in $$log"; exit 1; }; \
	done

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACE_DEF) --out $(EARLY_DIR)

# what CI runs: the flow through detailed routing and the target checks
ci-flow: check-floorplan check-route

# four-state simulation of the control outputs after each reset
reset-x:
	BUILD_DIR=$(BUILD)/reset_x tests/reset/run.sh

# unit benches and the scan shift of the routed netlist in the simulator
# UNIT_OPTIONS=--corrupt runs a bench on its bad input, which must fail.
.PHONY: unit-fft unit-frontend unit-band unit-lanes scan-shift
unit-fft:
	$(MAKE) -f tests/unit/fft/Makefile test
unit-frontend unit-band unit-lanes:
	sh tests/unit/$(@:unit-%=%)/run.sh $(UNIT_OPTIONS)
scan-shift: $(FINAL_DB)
	SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN).v SCAN_BUILD=$(BUILD)/scan_shift sh tests/scan/run.sh

# every CI step, as the README gives it
ci:
	sh scripts/ci.sh

# picture of the placed design
$(PICTURE): $(PLACE_DEF) scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE=$@ openroad -exit -no_splash -no_init scripts/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

# picture of release 1.1's layout with the cells that the ECO added
ECO_PICTURE ?= doc/images/$(DESIGN)_eco1_added.png
.PHONY: picture-eco
picture-eco:
	$(MAKE) ECO=eco1 $(ECO_PICTURE)
ifeq ($(ECO),eco1)
$(ECO_PICTURE): $(FINAL_DB) scripts/picture_routed.py
	@mkdir -p $(@D)
	klayout -zz -r scripts/picture_routed.py -rd def=$(FINAL_DEF) -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" -rd picture=$@ \
	  -rd added=$(FINAL_DIR)/eco_cells.txt
endif

# picture of the final layout, cells coloured by unit
$(ROUTED_PICTURE): $(FINAL_DB) scripts/picture_routed.py
	@mkdir -p $(@D)
	klayout -zz -r scripts/picture_routed.py -rd def=$(FINAL_DEF) -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" -rd picture=$@

clean:
	rm -rf $(BUILD)

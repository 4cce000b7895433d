# equivalence of the final netlist with the RTL
# Makefile includes this file after tools.mk. The synthesis run below needs
# the libraries and sources that the Makefile exports.

DESIGN ?= moira_fde
BUILD ?= build/$(DESIGN)
NETLIST ?= $(BUILD)/synth/$(DESIGN).v
FINAL_DIR ?= $(BUILD)/final
GATESYN ?= gatesyn
EQCHECK ?= eqcheck

EQUIV_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900
EQUIV_LIBS ?= $(SLOW_LIBS) $(MACRO_LIBS)
EQUIV_REF_LIBS ?= $(SYNTH_CELL_LIBS) $(MACRO_LIBS)
EQUIV_SCAN_OUTPUT ?= scan_out
comma := ,

# The checker refuses a path through a symbolic link (build/ is one), so the
# folder is taken at its real path. It also refuses inputs in the folder it
# runs in, so each input gets a folder of its own below it.
EQUIV_DIR := $(shell realpath -m $(BUILD))/equiv
EQUIV_STAGES := $(EQUIV_DIR)/synth/stages
EQUIV_REF := $(EQUIV_DIR)/ref/$(DESIGN)_ref.v
EQUIV_CANDIDATE := $(EQUIV_DIR)/netlist/$(DESIGN).v
EQUIV_JOB := $(EQUIV_DIR)/job.yaml

.PHONY: equiv equiv-stages equiv-ref equiv-netlist equiv-job

equiv-stages: $(EQUIV_STAGES)/hints.lec
equiv-ref: $(EQUIV_REF)
equiv-netlist: $(EQUIV_CANDIDATE)
equiv-job: $(EQUIV_JOB)

# inner stages of synthesis
# The flow's synthesis is run again with the stages kept. They only guide
# the search, so a netlist that differs from the flow's is reported and the
# check still runs.
$(EQUIV_STAGES)/hints.lec: $(NETLIST) tools/synth.tcl $(SYNTH_SCRIPT) tools/equiv/stages.tcl
	@rm -rf $(EQUIV_STAGES)
	@mkdir -p $(EQUIV_STAGES)
	SYNTH_DIR=$(EQUIV_DIR)/synth EQUIV_STAGES_DIR=$(EQUIV_STAGES) THREADS=$(EQUIV_THREADS) EQUIV_SYNTH_SCRIPT=$(SYNTH_SCRIPT) \
	  $(GATESYN) tools/equiv/stages.tcl > $(EQUIV_DIR)/synth/synth.log 2>&1 || { tail -30 $(EQUIV_DIR)/synth/synth.log; exit 1; }
	@cmp -s $(EQUIV_DIR)/synth/$(DESIGN).v $(NETLIST) || echo "warning: the stages come from a netlist other than $(NETLIST)"

# reference without the scan outputs, which the RTL ties low
$(EQUIV_REF): $(RTL_FILES) tools/equiv.mk
	@mkdir -p $(@D)
	@echo "reference: $@"
	@$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(EQUIV_REF_LIBS),--lib $(lib)) --remove-port $(EQUIV_SCAN_OUTPUT) \
	  --threads $(EQUIV_THREADS) --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

# final netlist with the scan outputs turned into inner wires
$(EQUIV_CANDIDATE): $(EQUIV_NETLIST) tools/equiv/drop_output.py
	@mkdir -p $(@D)
	python3 tools/equiv/drop_output.py $(EQUIV_SCAN_OUTPUT) $< $@

# job file
# The pulse rule is off because the block has two clocks, so glitches and
# crossings are left to timing and the crossing check. Scan is held off.
$(EQUIV_JOB): tools/equiv.mk
	@mkdir -p $(@D)
	@{ echo "input_paths:"; \
	  echo "  - ['ref/$(DESIGN)_ref.v', 'ref/$(DESIGN)_ref.v.boxes']"; \
	  echo "  - ['netlist/$(DESIGN).v', 'ref/$(DESIGN)_ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['synth/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "trace_vcd: 'difference.vcd'"; \
	} > $@

# the check itself
# Only exit 0 is a pass: 1 is a difference, with its waves in
# difference.vcd, and 2 is no answer within the budget.
equiv_run = cd $(EQUIV_DIR) && /usr/bin/time -f '%e s elapsed, %M kB peak' -o $(1).time \
  $(EQCHECK) --config $(2) > $(1).out 2>&1; \
  status=$$?; echo "$(3):"; grep -v 'is at work' $(1).out | tail -25 | cut -c1-400; cat $(1).time; exit $$status

equiv: $(EQUIV_STAGES)/hints.lec $(EQUIV_REF) $(EQUIV_CANDIDATE) $(EQUIV_JOB)
	@rm -f $(EQUIV_DIR)/difference.vcd $(EQUIV_DIR)/report.json
	@$(call equiv_run,eqcheck,job.yaml,the RTL against the final netlist)

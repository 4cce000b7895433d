# target checks on the final layout
# Makefile includes this file after tools.mk. Each corner is timed in a
# session of its own, and the rule fails on a FAIL line, a failed session or
# a report without its closing count of checks.
# The paths are set, not defaulted, so that a make below another one takes
# its own build folder's and not the exported ones. A path given on make's
# command line still wins.

TARGETS_DIR = $(BUILD)/targets
TARGETS_DB = $(FINAL_DB)
TARGETS_SPEF = $(FINAL_DIR)/$(DESIGN).spef
export TARGETS_DIR TARGETS_DB TARGETS_SPEF

.PHONY: check-targets
check-targets: $(TARGETS_DB)
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_DIR)/targets*.rpt
	@status=0; \
	for corner in slow fast; do \
	  TARGETS_CORNER=$$corner /usr/bin/time -f '%e s elapsed, %M kB peak' -o $(TARGETS_DIR)/targets_$$corner.time \
	    $(LAYPNR) -threads 4 -no_splash -no_init -exit -log $(TARGETS_DIR)/targets_$$corner.log scripts/targets.tcl \
	    > /dev/null || status=1; \
	  cat $(TARGETS_DIR)/targets_$$corner.rpt >> $(TARGETS_DIR)/targets.rpt 2> /dev/null; \
	  if ! grep -q "^$$corner corner: .* checks failed" $(TARGETS_DIR)/targets.rpt; then \
	    status=1; echo "FAIL $$corner session did not finish, see $(TARGETS_DIR)/targets_$$corner.log" >> $(TARGETS_DIR)/targets.rpt; \
	    tail -3 $(TARGETS_DIR)/targets_$$corner.log; \
	  fi; \
	done; \
	grep -v '^ ' $(TARGETS_DIR)/targets.rpt; \
	if grep -q '^FAIL' $(TARGETS_DIR)/targets.rpt; then status=1; fi; \
	cat $(TARGETS_DIR)/targets_slow.time $(TARGETS_DIR)/targets_fast.time; \
	exit $$status

# hold buffers by the path that they serve, at one corner a session; the
# final layout and the parasitics beside it by default
# The session fails when the macro class or the total is over its limit
# (HOLD_LIMIT_MACRO, HOLD_LIMIT_TOTAL), after it has written the report.
HOLD_DB ?= $(FINAL_DB)
HOLD_SPEF ?=
HOLD_CORNER ?= fast
HOLD_DIR ?= $(BUILD)/holdclass
HOLD_REPORT := $(HOLD_DIR)/$(if $(filter fast,$(HOLD_CORNER)),hold_buffers,hold_buffers_$(HOLD_CORNER)).rpt
.PHONY: hold-classes
hold-classes:
	@mkdir -p $(HOLD_DIR)
	@rm -f $(HOLD_REPORT)
	@status=0; \
	HOLD_CORNER=$(HOLD_CORNER) STAGE_DB=$(HOLD_DB) STAGE_SPEF=$(HOLD_SPEF) HOLD_DIR=$(HOLD_DIR) \
	  HOLD_LIMIT_MACRO=$(HOLD_LIMIT_MACRO) HOLD_LIMIT_TOTAL=$(HOLD_LIMIT_TOTAL) $(LAYPNR) -threads 2 \
	  -no_splash -no_init -exit -log $(HOLD_DIR)/hold_buffers_$(HOLD_CORNER).log scripts/hold_buffers.tcl > /dev/null \
	  || status=1; \
	if [ -f $(HOLD_REPORT) ]; then sed -n '3p;/^classes/,/^$$/p;/^limits/,/^$$/p' $(HOLD_REPORT); \
	else tail -20 $(HOLD_DIR)/hold_buffers_$(HOLD_CORNER).log; fi; \
	exit $$status

# tool commands of the project's own checks
# Makefile includes this file after tools.mk. The stages' stamps do not
# read it, so a change here redoes no layout stage.

# two-state builds of the unit benches and the scan shift, from Verilator's options
VERILATE ?= $(POPPY) verilate
export VERILATE

# hand-off constraint readback
SDC_READBACK ?= $(LAYPNR) -threads 1 -no_splash -no_init -exit
export SDC_READBACK

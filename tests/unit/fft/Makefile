# FFT unit benches: make unit-fft from the repository root, which sets VERILATE

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/fft
OUT ?= $(ROOT)/build/unit/fft
PYTHON ?= python3

SOURCES := $(HERE)/fft_tb.sv $(ROOT)/rtl/mf_fft64.sv $(ROOT)/rtl/mf_fft32.sv \
	$(wildcard $(ROOT)/rtl/mf_fft32_kept*.sv) $(wildcard $(ROOT)/rtl/mf_fft_*.sv) $(ROOT)/rtl/mf_clock_gate.sv \
	$(ROOT)/tb/macros/ICGx1_ASAP7_75t_R.sv

# kept32 is the band's inverse, which delivers only the samples 16, 18, ..., 30
CONFIGS := fft64 fft32 ifft32 kept32
points_fft64 := 64
points_fft32 := 32
points_ifft32 := 32
points_kept32 := 32
inverse_fft64 := 0
inverse_fft32 := 0
inverse_ifft32 := 1
inverse_kept32 := 1
kept_kept32 := 1

RUNS := $(foreach c,$(CONFIGS),$(OUT)/$(c)/steady.log $(OUT)/$(c)/gaps.log)
CORRUPT_RUN := $(OUT)/kept32/corrupt.log

.PHONY: test lint clean
.SECONDARY:
test: $(RUNS) $(CORRUPT_RUN)
	@if grep -L 'BENCH PASS' $(RUNS) | grep -q . || grep -q -e 'BENCH FAIL' -e '%Error' $(RUNS); then echo 'fft unit tests: FAIL'; exit 1; fi
	@grep -q 'BENCH FAIL' $(CORRUPT_RUN) || { echo 'fft unit tests: FAIL (a corrupted input passed)'; exit 1; }
	@echo 'fft unit tests: PASS ($(words $(RUNS)) runs, and the run on a corrupted input failed)'

$(OUT)/%/vectors/expected.hex: $(HERE)/gen_vectors.py $(ROOT)/rtl/mf_fft_twiddle.sv $(wildcard $(ROOT)/model/mfmodel/*.py)
	$(PYTHON) $(HERE)/gen_vectors.py --points $(points_$*) --inverse $(inverse_$*) --out $(@D)

$(OUT)/%/obj/fft_tb: $(SOURCES)
	@test -n "$(VERILATE)" || { echo 'VERILATE is not set, so the fft bench was not built'; exit 1; }
	@mkdir -p $(@D)
	$(VERILATE) --binary --timing -j 2 -Wno-fatal --top-module fft_tb \
		-GPOINTS=$(points_$*) -GINVERSE=$(inverse_$*) -GKEPT=$(or $(kept_$*),0) --Mdir $(@D) -o fft_tb $(SOURCES) > $(OUT)/$*.build.log 2>&1 \
		|| { tail -20 $(OUT)/$*.build.log; exit 1; }

# every run writes its log even when it fails, so the summary sees each one
$(OUT)/%/steady.log: $(OUT)/%/obj/fft_tb $(OUT)/%/vectors/expected.hex
	-$< +vectors=$(OUT)/$*/vectors +drop=0 +gaps=0 > $@ 2>&1
	@grep -h BENCH $@ || tail -3 $@

$(OUT)/%/gaps.log: $(OUT)/%/obj/fft_tb $(OUT)/%/vectors/expected.hex
	-$< +vectors=$(OUT)/$*/vectors +drop=20 +gaps=1 > $@ 2>&1
	@grep -h BENCH $@ || tail -3 $@

# the expected words stay those of the intact input, so this run must fail
$(OUT)/kept32/corrupt/expected.hex: $(HERE)/gen_vectors.py $(ROOT)/rtl/mf_fft_twiddle.sv $(wildcard $(ROOT)/model/mfmodel/*.py)
	$(PYTHON) $(HERE)/gen_vectors.py --points 32 --inverse 1 --corrupt --out $(@D)

$(CORRUPT_RUN): $(OUT)/kept32/obj/fft_tb $(OUT)/kept32/corrupt/expected.hex
	-$< +vectors=$(OUT)/kept32/corrupt +drop=20 +gaps=1 > $@ 2>&1
	@grep -h BENCH $@ || tail -3 $@

lint:
	@test -n "$(VERILATE)" || { echo 'VERILATE is not set, so the fft lint did not run'; exit 1; }
	for top in mf_fft64 'mf_fft32 -GINVERSE=0' 'mf_fft32 -GINVERSE=1' mf_fft32_kept; do \
		$(VERILATE) --lint-only -Wall --top-module $$top $(filter-out $(HERE)/fft_tb.sv,$(SOURCES)) || exit 1; \
	done
	@echo 'fft lint: PASS'

clean:
	rm -rf $(OUT)

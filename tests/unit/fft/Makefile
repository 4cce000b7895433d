# FFT unit benches: make -C tests/unit/fft (from the repository root: make -f tests/unit/fft/Makefile)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/fft
OUT ?= $(ROOT)/build/unit/fft
VERILATOR ?= verilator
PYTHON ?= python3

SOURCES := $(HERE)/fft_tb.sv $(ROOT)/rtl/mf_fft64.sv $(ROOT)/rtl/mf_fft32.sv \
	$(wildcard $(ROOT)/rtl/mf_fft_*.sv) $(ROOT)/rtl/mf_clock_gate.sv \
	$(ROOT)/tb/macros/ICGx1_ASAP7_75t_R.sv

CONFIGS := fft64 fft32 ifft32
points_fft64 := 64
points_fft32 := 32
points_ifft32 := 32
inverse_fft64 := 0
inverse_fft32 := 0
inverse_ifft32 := 1

.PHONY: test lint clean
.SECONDARY:
test: $(foreach c,$(CONFIGS),$(OUT)/$(c)/steady.log $(OUT)/$(c)/gaps.log)
	@if grep -L 'BENCH PASS' $^ | grep -q . || grep -q -e 'BENCH FAIL' -e '%Error' $^; then echo 'fft unit tests: FAIL'; exit 1; fi
	@echo 'fft unit tests: PASS ($(words $^) runs)'

$(OUT)/%/vectors/expected.hex: $(HERE)/gen_vectors.py $(ROOT)/rtl/mf_fft_twiddle.sv $(wildcard $(ROOT)/model/mfmodel/*.py)
	$(PYTHON) $(HERE)/gen_vectors.py --points $(points_$*) --inverse $(inverse_$*) --out $(@D)

$(OUT)/%/obj/fft_tb: $(SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal --top-module fft_tb \
		-GPOINTS=$(points_$*) -GINVERSE=$(inverse_$*) --Mdir $(@D) -o fft_tb $(SOURCES) > $(OUT)/$*.build.log 2>&1 \
		|| { tail -20 $(OUT)/$*.build.log; exit 1; }

# every run writes its log even when it fails, so the summary sees each one
$(OUT)/%/steady.log: $(OUT)/%/obj/fft_tb $(OUT)/%/vectors/expected.hex
	-$< +vectors=$(OUT)/$*/vectors +drop=0 +gaps=0 > $@ 2>&1
	@grep -h BENCH $@ || tail -3 $@

$(OUT)/%/gaps.log: $(OUT)/%/obj/fft_tb $(OUT)/%/vectors/expected.hex
	-$< +vectors=$(OUT)/$*/vectors +drop=20 +gaps=1 > $@ 2>&1
	@grep -h BENCH $@ || tail -3 $@

lint:
	for top in mf_fft64 'mf_fft32 -GINVERSE=0' 'mf_fft32 -GINVERSE=1'; do \
		$(VERILATOR) --lint-only -Wall --top-module $$top $(filter-out $(HERE)/fft_tb.sv,$(SOURCES)) || exit 1; \
	done
	@echo 'fft lint: PASS'

clean:
	rm -rf $(OUT)

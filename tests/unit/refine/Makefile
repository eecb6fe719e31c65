# Refinement unit bench: make -f tests/unit/refine/Makefile [LANES=8] from the project root.

LANES ?= 16
BUILD := build/refine/bench_lanes$(LANES)
CASES := build/refine/cases
TESTS ?= basic random starve hold reset

RTL := rtl/stf_pkg.sv rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv \
       rtl/cordic.sv rtl/xcorr_lane.sv rtl/cross_correlator.sv \
       rtl/refine_sample_buffer.sv rtl/refine_offset_search.sv rtl/refine_peak_search.sv \
       rtl/refinement.sv rtl/sync_output.sv
BENCH := tests/unit/refine/capture_standin.sv tests/unit/refine/refine_tb.sv

.PHONY: run model
run: $(BUILD)/Vrefine_tb $(CASES)/meta.hex
	@for test in $(TESTS); do \
	  $(BUILD)/Vrefine_tb +test=$$test +cases=$(CASES) > $(BUILD)/$$test.log; \
	  grep "^refine\|BENCH" $(BUILD)/$$test.log | head -5; \
	  grep -q "BENCH PASS" $(BUILD)/$$test.log || exit 1; \
	done

model:
	python3 tests/unit/refine/check_model.py

$(CASES)/meta.hex: tests/unit/refine/make_cases.py model/tarland_model/stf.py model/tarland_model/refine.py model/tarland_model/cordic.py
	python3 tests/unit/refine/make_cases.py --out $(CASES) --count 40

# Another lane count gets its own copy of the package.
$(BUILD)/tarland_pkg.sv: rtl/tarland_pkg.sv
	mkdir -p $(BUILD)
	sed 's/LANES = [0-9]*/LANES = $(LANES)/' $< > $@

$(BUILD)/Vrefine_tb: $(BUILD)/tarland_pkg.sv $(RTL) $(BENCH)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module refine_tb \
	  -Mdir $(BUILD) $(BUILD)/tarland_pkg.sv $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || (tail -30 $(BUILD)/build.log; exit 1)

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/header
BENCH_BINARY := $(BUILD)/obj/Vheader_tb

RTL := $(addprefix $(ROOT)/rtl/, tarland_pkg.sv header_framer.sv header_reader.sv header_combiner.sv \
	llr_mapper.sv header_event_fifo.sv header_intake.sv rate_recovery.sv)
BENCH := sram_128x64.sv header_tb.sv

# name, vector options, bench options
RUNS := \
	random1:--seed=1: \
	random2:--seed=2: \
	random3:--seed=3: \
	stall:--seed=4,--back-to-back:+decode_max=3000,+watchdog=2000000,+expect_waiting \
	free:--seed=5,--back-to-back:+denial=0,+accept_max=0,+decode_max=0 \
	corrupt:--seed=1,--corrupt:

.PHONY: all model bench run clean

all: model run

model:
	python3 test_model.py

$(BENCH_BINARY): $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
		--top-module header_tb --Mdir $(BUILD)/obj $(RTL) $(BENCH)

bench: $(BENCH_BINARY)

# The corrupt run flips one expected bit and passes only if the bench fails.
run: bench
	@cd $(ROOT) && for run in $(RUNS); do \
		name=$${run%%:*}; rest=$${run#*:}; \
		vector_options=$$(echo $${rest%%:*} | tr , ' '); \
		bench_options=$$(echo $${rest#*:} | tr , ' '); \
		python3 tests/unit/header/gen_vectors.py $$vector_options --out $(BUILD)/$$name > /dev/null; \
		$(BENCH_BINARY) +vectors=$(BUILD)/$$name $$bench_options > $(BUILD)/$$name.log; \
		result=$$(grep '^BENCH' $(BUILD)/$$name.log); \
		echo "$$name: $$(grep '^latency' $(BUILD)/$$name.log | cut -d: -f2) $$result"; \
		if [ $$name = corrupt ]; then \
			echo "$$result" | grep -q FAIL || exit 1; \
		else \
			echo "$$result" | grep -q PASS || exit 1; \
		fi; \
	done

clean:
	rm -rf $(BUILD)/obj $(BUILD)/*.log

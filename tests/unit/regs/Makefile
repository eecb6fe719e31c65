ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/regs/unit
STF_PKG ?= $(ROOT)/rtl/stf_pkg.sv
SEEDS ?= 1 2 3 4 5 6 7 8

SOURCES := $(ROOT)/rtl/tarland_pkg.sv $(STF_PKG) $(ROOT)/rtl/sync_2ff.sv \
	$(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/regs_receiver.sv $(ROOT)/rtl/regs_config.sv \
	$(ROOT)/rtl/regs_core.sv $(ROOT)/rtl/register_file.sv regs_tb.sv

.PHONY: run
run: $(BUILD)/Vregs_tb
	for seed in $(SEEDS); do $(BUILD)/Vregs_tb +seed=$$seed | tee $(BUILD)/seed_$$seed.log | grep '^BENCH'; done
	! grep -L "^BENCH PASS" $(BUILD)/seed_*.log | grep .

$(BUILD)/Vregs_tb: $(SOURCES)
	verilator --binary --timing -j 4 -Wno-fatal --top-module regs_tb -Mdir $(BUILD) \
		-o Vregs_tb $(SOURCES)

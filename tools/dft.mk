# SCAN AND RESET CHECKS IN SIMULATION
DFT = build/dft
SIM_TIMEOUT = timeout 1800

.PHONY: check-scan-shift check-xprop

# CELL MODELS
# The kit ships behavioural models for RVT only. The LVT and SLVT cells have the same function,
# so their models are copies with the names changed, kept outside the checkout.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_GROUPS = AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
	SIMPLE_RVT_TT_201020

$(DFT)/cells/models.f: $(foreach group,$(CELL_MODEL_GROUPS),$(CELL_MODEL_DIR)/asap7sc7p5t_$(group).v) tools/dft.mk
	rm -rf $(DFT)/cells && mkdir -p $(DFT)/cells
	for group in $(CELL_MODEL_GROUPS); do \
		for threshold in R L SL; do \
			sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $(CELL_MODEL_DIR)/asap7sc7p5t_$$group.v \
				> $(DFT)/cells/$${group}_$$threshold.v || exit 1; \
		done; \
	done
	cp $(CELL_MODEL_DIR)/empty.v $(DFT)/cells/
	ls $(DFT)/cells/*.v > $@

# SCAN SHIFT
# The chains are traced in the netlist, then every chain is shifted with scan_mode and
# scan_enable high and both clocks at 10 ns. The netlist starts from X and runs without timing.
SCAN_NETLIST ?= $(EXPORT)/placed.v
SCAN_DIR = $(DFT)/scan/$(basename $(notdir $(SCAN_NETLIST)))
SRAM_MODELS = $(wildcard $(TB)/models/fakeram*.sv)

$(EXPORT)/placed.v: $(EXPORT)/placed.def ;

check-scan-shift: $(SCAN_NETLIST) $(DFT)/cells/models.f
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	{ cat $(DFT)/cells/models.f; ls $(SRAM_MODELS); echo $(SCAN_NETLIST); echo $(TB)/scan_shift_tb.sv; } > $(SCAN_DIR)/files.f
	@python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --table $(SCAN_DIR)/chains.hex \
		$$(cat $(DFT)/cells/models.f) $(SRAM_MODELS) > $(SCAN_DIR)/trace.txt 2>&1; trace=$$?; \
	$(SIM_TIMEOUT) poppy sim -f $(SCAN_DIR)/files.f --top scan_shift_tb --seed 1 -nospecify \
		--timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) \
		+chains=$(SCAN_DIR)/chains.hex > $(SCAN_DIR)/sim.log 2>&1; sim=$$?; \
	cat $(SCAN_DIR)/trace.txt; grep -E '^(chain .*compared|SCAN SHIFT|ERROR|FATAL)' $(SCAN_DIR)/sim.log; \
	if test $$trace -eq 0 -a $$sim -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log; then \
		echo "check-scan-shift: PASS ($(SCAN_NETLIST))"; \
	else \
		echo "check-scan-shift: FAIL ($(SCAN_NETLIST): trace exit $$trace, simulation exit $$sim)"; exit 1; \
	fi

# FOUR-STATE RESET CHECK
# The RTL runs once in four states and then from random start states of the whole design.
# XPROP_REPLACE names copies that stand in for the RTL files of the same name.
XPROP_DIR = $(DFT)/xprop
XPROP_SEEDS = 1 2 3 4
XPROP_REPLACE ?=
XPROP_RTL = $(foreach file,$(RTL),$(or $(filter %/$(notdir $(file)),$(XPROP_REPLACE)),$(file)))
XPROP_RUNS = four_state $(foreach seed,$(XPROP_SEEDS),random_$(seed))

check-xprop:
	@test -n "$(RTL)" || { echo "check-xprop: FAIL (no RTL listed)"; exit 1; }
	rm -rf $(XPROP_DIR) && mkdir -p $(XPROP_DIR)
	printf '%s\n' $(XPROP_RTL) $(TB)/models/*.sv $(TB)/xprop_tb.sv > $(XPROP_DIR)/files.f
	@failed=0; \
	for run in $(XPROP_RUNS); do \
		case $$run in \
			random_*) start="--two-state=random:$${run#random_} --two-state-module tarland_sync" ;; \
			*) start="" ;; \
		esac; \
		$(SIM_TIMEOUT) poppy sim -f $(XPROP_DIR)/files.f --top xprop_tb --seed 1 $$start \
			--threads $(THREADS) --build-threads $(THREADS) > $(XPROP_DIR)/$$run.log 2>&1; \
		status=$$?; \
		if test $$status -eq 0 && grep -q '^XPROP PASS' $(XPROP_DIR)/$$run.log; then \
			verdict=PASS; \
		else \
			verdict=FAIL; failed=$$((failed + 1)); \
		fi; \
		echo "$$run: $$verdict, exit $$status, $$(grep -E '^[0-9]+ core cycles' $(XPROP_DIR)/$$run.log)"; \
		grep -A1 -E '^(ERROR|FATAL)' $(XPROP_DIR)/$$run.log | head -4; \
	done; \
	if test $$failed -eq 0; then \
		echo "check-xprop: PASS"; \
	else \
		echo "check-xprop: FAIL ($$failed of $(words $(XPROP_RUNS)) runs)"; exit 1; \
	fi

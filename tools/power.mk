# SRAM ACCESS DUTY
# The locked bench runs the workload under a harness top that counts each SRAM wrapper's enable
# on every core_clk edge. The period and cases are those that sign-off gives the bench.
DUTY_DIR = build/power/duty
DUTY_LOG = $(DUTY_DIR)/workload.log
DUTY_SOURCES = $(RTL) $(wildcard $(TB)/models/*.sv) $(TB)/tarland_sync_tb.sv tests/duty/sram_duty_tb.sv

.PHONY: sram-duty

sram-duty: $(DUTY_LOG)

$(DUTY_LOG): $(DUTY_SOURCES) $(wildcard tests/cases/workload.*) tools/power.mk
	@test -n "$(RTL)" || { echo "sram-duty: FAIL (no RTL listed)"; exit 1; }
	mkdir -p $(DUTY_DIR)
	printf '%s\n' $(DUTY_SOURCES) > $(DUTY_DIR)/files.f
	$(SIM_TIMEOUT) poppy sim -f $(DUTY_DIR)/files.f --top sram_duty_tb --seed 1 --timescale 1ns/1ps \
		--threads $(THREADS) --build-threads $(THREADS) +test=workload +cases=tests/cases +period_ns=0.909 \
		> $@.partial 2>&1; status=$$?; \
	if test $$status -ne 0; then tail -20 $@.partial; echo "sram-duty: FAIL (simulator exit $$status)"; exit 1; fi
	mv $@.partial $@
	grep -E '^(DUTY|BENCH|FIGURE)' $@

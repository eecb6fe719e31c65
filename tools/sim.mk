# BENCH RUNS IN FOUR STATES
# $(call simulate_bench,FILE LIST,TOP,BUILD FOLDER,LOG,PLUSARGS) runs one bench run in four
# states. The build folder keeps the compiled bench, so later runs of one file list reuse it.
BENCH_SIM_VERSION := $(shell poppy --version 2>/dev/null)
BENCH_SIM_TIMEOUT = timeout 900

simulate_bench = $(BENCH_SIM_TIMEOUT) poppy sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps \
	--threads $(THREADS) --build-threads $(THREADS) --cache $(3) $(5) < /dev/null > $(4) 2>&1

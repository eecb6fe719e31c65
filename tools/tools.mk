# SYNTHESIS
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

synthesize = mkdir -p $(1) && \
	SYNTH_OUT=$(1) SYNTH_RTL='$(2)' SYNTH_TOP=$(TOP) SYNTH_SDC=$(FUNC_SDC) SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIBS='$(SLOW_CELL_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS)' \
	SYNTH_SET_RC=$(PLATFORM_DIR)/setRC.tcl \
	gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 || \
	{ grep -E 'ERROR|FLOW-04' $(1)/synth.log; exit 1; }

# LAYOUT
# The stock flow runs on the layout tool from the synthesized netlist. The -o words keep it from
# synthesizing again, and the flow's own stages run through their do- targets.
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
LAYOUT_EXE = /usr/local/bin/laypnr
# The tool's tree builder spends skew on setup paths unless -max_skew bounds it. The bound, in ps,
# is the configuration's CTS_MAX_SKEW, its leaves aim at CTS_MAX_SLEW and its cells are
# CTS_BUF_LIST (these arguments replace the stock flow's own).
LAYOUT_CTS_ARGS = -max_skew $(shell sed -n 's/^export CTS_MAX_SKEW = //p' flow/config.mk) \
	-max_slew $(shell sed -n 's/^export CTS_MAX_SLEW = //p' flow/config.mk) \
	-buf_list {$(shell sed -n '/^export CTS_BUF_LIST = /,/[^\\]$$/p' flow/config.mk | sed 's/^export CTS_BUF_LIST = //; s/\\$$//' | tr -s ' \t\n' ' ')}

layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW)) FLOW_VARIANT=$(VARIANT) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH)/synth.v) DONT_USE_CELLS='$(DONT_USE)' CTS_ARGS='$(LAYOUT_CTS_ARGS)' \
	-o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc $(1)

# A database of the layout tool goes out as DEF and Verilog for the open tools and the checks.
export_layout = mkdir -p $(dir $(2)) && \
	EXPORT_DB=$(1) EXPORT_DEF=$(2) EXPORT_VERILOG=$(3) EXPORT_LIBS='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' \
	$(LAYOUT_EXE) -exit -no_splash flow/export.tcl > $(basename $(2)).export.log 2>&1

# POST-ROUTE RECOVERY
# One script of the recovery stage in the layout tool, its log in the second argument.
run_layout = $(LAYOUT_EXE) -exit -no_splash $(1) > $(2) 2>&1

# HAND-OFF VIEWS
# One session of the layout tool a corner, on the final database with the corner's SPEF from
# VIEW_DIR: timing model, and at the slow corner also the abstract and the netlist. The model is
# written with the tool's settings in model_hook.tcl.
write_views = VIEW_DB=$(1) VIEW_CORNER=$(2) VIEW_LIBS='$(3)' VIEW_SDC=$(4) VIEW_DIR=$(5) \
	VIEW_HOOK=$(abspath tools/model_hook.tcl) \
	$(LAYOUT_EXE) -exit -no_splash flow/views.tcl > $(5)/logs/views_$(2).log 2>&1 || \
	{ grep -E 'ERROR|Error' $(5)/logs/views_$(2).log; exit 1; }

# EQUIVALENCE
# Two proofs: the synthesized netlist against the RTL, led by the stages that synthesis wrote,
# then the placed netlist against the synthesized one, register by register. The prover refuses
# paths through links and inputs in its own folder, so each job runs in the real build folder
# with its inputs one folder below. The scan outputs come off every design and scan_enable is
# held low. Reads past the end of an array are x in the RTL, hence golden_x: dont_care.
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_LIBS = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(SLOW_CELL_LIBS) $(MACRO_LIBS)))]

equiv_job = { echo "input_paths:"; \
	  echo "  - $(1)"; \
	  echo "  - $(2)"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: $(EQUIV_LIBS)"; \
	  echo "clock: ['core_clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_enable: 0}"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "$(subst |," ; echo ",$(3))"; }

prove = rm -rf $(1) && mkdir -p $(1)/rtl/ref $(1)/rtl/net $(1)/layout/golden $(1)/layout/net && \
	gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port 'scan_out' \
		--findings $(1)/rtl/ref/findings.txt -o $(1)/rtl/ref/ref.v $(4) > $(1)/ref.log 2>&1 && \
	python3 tools/drop_ports.py scan_out < $(3) > $(1)/rtl/net/net.v && \
	cp $(1)/rtl/net/net.v $(1)/layout/golden/golden.v && \
	python3 tools/drop_ports.py scan_out < $(2) > $(1)/layout/net/net.v && \
	cp -r $(5) $(1)/rtl/stages && \
	$(call equiv_job,['ref/ref.v'$(comma) 'ref/ref.v.boxes'],['net/net.v'$(comma) 'ref/ref.v.boxes'],mode: replace|golden_x: dont_care|coarse_cells: true|reset: {core_rst_n: 0$(comma) cfg_rst_n: 0}|reset_cycles: 4|hints: ['stages']) > $(1)/rtl/job.yaml && \
	$(call equiv_job,golden/golden.v,net/net.v,registers: paired) > $(1)/layout/job.yaml && \
	(cd $(1)/rtl && eqcheck --config job.yaml > eqcheck.log 2>&1) && \
	(cd $(1)/layout && eqcheck --config job.yaml > eqcheck.log 2>&1)

comma := ,
empty :=
space := $(empty) $(empty)

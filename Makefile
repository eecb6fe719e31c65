TOP = tarland_sync
# A check piped into tee must still fail the target.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS = 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# A LANES=8 build takes a copy of the package, so rtl/ stays as committed.
ifdef LANES
VARIANT := lanes$(LANES)
else
VARIANT := base
endif

# SOURCES
DESIGN_JSON = design.json
TB = tb
SIGNOFF_NAME = $(TOP)
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc

# BUILD FOLDERS
FLOW = build/flow
SYNTH = $(FLOW)/$(VARIANT)/synth
STAMPS = $(FLOW)/$(VARIANT)/stamps
RESULTS = $(FLOW)/results/asap7/$(TOP)/$(VARIANT)
REPORTS = $(FLOW)/reports/asap7/$(TOP)/$(VARIANT)
EXPORT = $(FLOW)/$(VARIANT)/export
CHECKS = $(FLOW)/$(VARIANT)/checks

# LIBRARIES
THRESHOLDS = RVT LVT SLVT
LIB = $(PLATFORM_DIR)/lib/NLDM
SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256
SLOW_CELL_LIBS = $(foreach vt,$(THRESHOLDS),$(LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
FAST_CELL_LIBS = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
MACRO_LIBS = $(foreach sram,$(SRAMS),$(LIB)/$(sram).lib)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
DONT_USE = $(shell sed -n 's/^export TARLAND_DONT_USE = //p' flow/config.mk)

include tools/tools.mk
include tools/dft.mk

# CONTENT STAMPS
# $(call stamp,NAME,FILES,WORDS) names a file whose date moves only when the content of FILES
# or the WORDS change, so a stage is redone for an edit and not for a touch or a fresh clone.
stamp_in = $(shell mkdir -p $(1) && { cat $(3) | sha256sum; echo '$(4)' | sha256sum; } > $(1)/$(2).new && \
	{ cmp -s $(1)/$(2).new $(1)/$(2) || mv $(1)/$(2).new $(1)/$(2); } && echo $(1)/$(2))
stamp = $(call stamp_in,$(STAMPS),$(1),$(2),$(3))

.PHONY: synth floorplan place cts route final views signoff ci early equiv checks check-floorplan \
	check-utilization check-slvt check-slvt-routed check-leaf-loop check-clocks check-routed check-grid-current check-grid-drc power-sources bench clean

# SYNTHESIS
ifdef LANES
SYNTH_RTL = $(patsubst rtl/tarland_pkg.sv,$(SYNTH)/tarland_pkg.sv,$(RTL))
else
SYNTH_RTL = $(RTL)
endif

synth: $(SYNTH)/synth.v

$(SYNTH)/synth.v: $(call stamp,synth,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(LANES))
	@test -n "$(RTL)" || { echo "design.json lists no RTL"; exit 1; }
	mkdir -p $(SYNTH)
	$(if $(LANES),sed -E 's/(LANES = )[0-9]+/\1$(LANES)/' rtl/tarland_pkg.sv > $(SYNTH)/tarland_pkg.sv)
	$(call synthesize,$(SYNTH),$(SYNTH_RTL))
	grep -E 'FLOW-040' $(SYNTH)/synth.log

# LAYOUT
FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl \
	flow/grid_m8.tcl flow/pdn_m8.tcl \
	flow/layers.tcl $(FUNC_SDC) tools/tools.mk
PLACE_INPUTS = flow/config.mk flow/scan_stitch.tcl flow/spares.tcl flow/pins.tcl flow/pins.txt
CTS_INPUTS = flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_common.tcl

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

$(RESULTS)/2_floorplan.odb: $(SYNTH)/synth.v $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(LAYOUT_VERSION))
	mkdir -p $(RESULTS)
	cp $(SYNTH)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(call layout,do-1_synth do-floorplan)

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(call stamp,place,$(PLACE_INPUTS),)
	$(call layout,do-place)

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call stamp,cts,$(CTS_INPUTS),)
	$(call layout,do-cts)

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(call stamp,route,flow/config.mk,)
	$(call layout,do-route)

# POST-ROUTE RECOVERY
# Hold buffers that sign-off's extraction no longer needs come out, and logic with setup slack
# takes a smaller drive or a higher threshold. Each round writes the layout as DEF, extracts it as
# sign-off does, times both modes at SS and FF and edits the database. After the first round an
# edit only puts back what the new extraction shows below the margins, and the stage ends with the
# first round that finds nothing to put back.
RECOVER = $(FLOW)/$(VARIANT)/recover
RECOVER_INPUTS = flow/recover.tcl flow/recover_timing.tcl scripts/spef_view.tcl $(FUNC_SDC) $(SHIFT_SDC) \
	flow/config.mk tools/tools.mk
RECOVER_ROUNDS = 3
RECOVER_HOLD_KEEP = 15
RECOVER_SETUP_KEEP = 25
# The leaf loop keeps 5% of the period at SS, and hold at FF for the chip top's flat timing.
RECOVER_LOOP_SETUP_KEEP = 45
RECOVER_LOOP_HOLD_KEEP = 15
RECOVER_WIRE_ALLOWANCE = 1
# The first round buffers every pin under this much hold at FF, so that the drift of the port
# budgets' mean clock arrival between rounds (up to 0.6 ps) leaves it above the hold margin.
RECOVER_HOLD_REPAIR = 12
# A repair buffer comes out only where its paths keep this much more than the setup keep, for the
# wire that the merged net gains, and a cell goes down by up to this many drive steps.
RECOVER_REPAIR_KEEP = 15
RECOVER_REPAIR_FANOUT = 12
RECOVER_DRIVE_PASSES = 3
# The kit's max_transition at SS, in ps.
RECOVER_MAX_SLEW = 320
RECOVER_SLEW_MARGIN = 20
config_value = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
RECOVER_MARGINS = RECOVER_HOLD_MARGIN=10 RECOVER_SETUP_MARGIN=10 RECOVER_HOLD_REPAIR=$(RECOVER_HOLD_REPAIR) \
	RECOVER_LOOP_SETUP_KEEP=$(RECOVER_LOOP_SETUP_KEEP) RECOVER_LOOP_HOLD_KEEP=$(RECOVER_LOOP_HOLD_KEEP)
RECOVER_EDIT = RECOVER_THREADS=$(THREADS) RECOVER_SDC=$(FUNC_SDC) $(RECOVER_MARGINS) \
	RECOVER_SLOW_LIBS='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' RECOVER_FAST_LIBS='$(FAST_CELL_LIBS) $(MACRO_LIBS)' \
	RECOVER_HOLD_KEEP=$(RECOVER_HOLD_KEEP) RECOVER_SETUP_KEEP=$(RECOVER_SETUP_KEEP) \
	RECOVER_WIRE_ALLOWANCE=$(RECOVER_WIRE_ALLOWANCE) RECOVER_MAX_SLEW=$(RECOVER_MAX_SLEW) RECOVER_SLEW_MARGIN=$(RECOVER_SLEW_MARGIN) \
	RECOVER_REPAIR_KEEP=$(RECOVER_REPAIR_KEEP) RECOVER_REPAIR_FANOUT=$(RECOVER_REPAIR_FANOUT) RECOVER_DRIVE_PASSES=$(RECOVER_DRIVE_PASSES) \
	RECOVER_RECORD=$(RECOVER)/record.tcl RECOVER_KEPT=$(RECOVER)/hold_kept.tsv \
	MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call config_value,MIN_CLK_ROUTING_LAYER) \
	ROUTING_LAYER_ADJUSTMENT=$(call config_value,ROUTING_LAYER_ADJUSTMENT)

.PHONY: recover
recover: $(RESULTS)/6_1_fill.odb

$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_route.odb $(call stamp,recover,$(RECOVER_INPUTS),$(LAYOUT_VERSION) $(RECOVER_HOLD_KEEP) $(RECOVER_HOLD_REPAIR) $(RECOVER_SETUP_KEEP) $(RECOVER_WIRE_ALLOWANCE) $(RECOVER_LOOP_SETUP_KEEP) $(RECOVER_LOOP_HOLD_KEEP) $(RECOVER_REPAIR_KEEP) $(RECOVER_REPAIR_FANOUT) $(RECOVER_DRIVE_PASSES) $(RECOVER_MAX_SLEW) $(RECOVER_SLEW_MARGIN))
	rm -rf $(RECOVER) && mkdir -p $(RECOVER)
	cp $< $(RECOVER)/round0.odb
	@start=$$(date +%s); \
	for round in $$(seq 0 $(RECOVER_ROUNDS)); do \
		dir=$(RECOVER)/$$round; \
		mkdir -p $$dir; \
		$(call export_layout,$(RECOVER)/round$$round.odb,$$dir/layout.def,$$dir/layout.v) || exit 1; \
		status=0; \
		for corner in slow fast; do \
			case $$corner in slow) libs='$(SLOW_CELL_LIBS) $(MACRO_LIBS)';; fast) libs='$(FAST_CELL_LIBS) $(MACRO_LIBS)';; esac; \
			LIBS="$$libs" DEF=$$dir/layout.def LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
				PLATFORM_RC=$(PLATFORM_DIR)/setRC.tcl RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
				SPEF=$$dir/$$corner.spef openroad -exit -no_splash scripts/spef_view.tcl > $$dir/spef_$$corner.log 2>&1 & \
		done; \
		for job in 1 2; do wait -n || status=1; done; \
		test $$status -eq 0 || { grep -h ERROR $$dir/spef_*.log; exit 1; }; \
		for mode in func shift; do \
			for corner in slow fast; do \
				case $$corner in slow) libs='$(SLOW_CELL_LIBS) $(MACRO_LIBS)';; fast) libs='$(FAST_CELL_LIBS) $(MACRO_LIBS)';; esac; \
				RECOVER_LIBS="$$libs" RECOVER_DB=$(RECOVER)/round$$round.odb RECOVER_SPEF=$$dir/$$corner.spef $(RECOVER_MARGINS) \
					RECOVER_SDC=constraints/$$mode.sdc RECOVER_MODE=$$mode RECOVER_CORNER=$$corner \
					RECOVER_FIGURES=$$dir/$${mode}_$$corner.tcl RECOVER_WATCH=$(RECOVER)/$$((round - 1))/watch.tcl \
					$(call run_layout,flow/recover_timing.tcl,$$dir/timing_$${mode}_$$corner.log) & \
			done; \
		done; \
		for job in 1 2 3 4; do wait -n || status=1; done; \
		test $$status -eq 0 || { grep -h -B2 -A2 -i error $$dir/timing_*.log; exit 1; }; \
		grep -h '^RECOVER' $$dir/timing_*.log; \
		$(RECOVER_EDIT) RECOVER_DB=$(RECOVER)/round$$round.odb RECOVER_ROUND=$$round RECOVER_FIGURES=$$dir \
			RECOVER_SLOW_SPEF=$$dir/slow.spef RECOVER_FAST_SPEF=$$dir/fast.spef RECOVER_OUT=$$dir \
			$(call run_layout,flow/recover.tcl,$$dir/edit.log) || { grep -E 'ERROR|Error' $$dir/edit.log; exit 1; }; \
		grep -E '^RECOVER|DRT-0199' $$dir/edit.log | tail -n 12; \
		test -e $$dir/clean && break; \
		test -e $$dir/round$$((round + 1)).odb && mv $$dir/round$$((round + 1)).odb $(RECOVER)/; \
	done; \
	test -e $$dir/clean || { echo "RECOVER: still changing after $(RECOVER_ROUNDS) rounds"; exit 1; }; \
	echo "RECOVER: $$round rounds in $$(( $$(date +%s) - start )) s"; \
	cp $(RECOVER)/round$$round.odb $@
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc

# The final report removes every routing obstruction before it writes the DEF, the PLL keep-out's
# too. The DEF is written again from the final database, which keeps them, before the GDS merge.
$(RESULTS)/6_final.gds: $(RESULTS)/6_1_fill.odb $(call stamp,final,flow/config.mk flow/pre_final_report.tcl,)
	$(call layout,do-6_final.sdc do-6_report)
	mkdir -p $(EXPORT)
	$(call export_layout,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.def,$(EXPORT)/final.v)
	$(call layout,do-gds)

$(RESULTS)/6_final.v: $(RESULTS)/6_final.gds ;
$(RESULTS)/6_final.def: $(RESULTS)/6_final.gds ;

# HAND-OFF VIEWS
# The SPEF of each corner is extracted from the routed DEF in OpenROAD with the platform's rules
# and via resistances, as sign-off extracts it. The layout tool's own extraction of the same
# layout gave 9.5% more net capacitance, mostly on M2 to M5. The timing models are written
# from that SPEF and the constraints less set_driving_cell, which would count the input driver
# into every arc of the model. The abstract then gets the notch of the PLL keep-out, and each
# mode's constraints are written out with plain values on the routed layout.
VIEWS = build/views/$(VARIANT)
VIEW_TIMING = DEF=$(RESULTS)/6_final.def LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	SLOW_LIBS='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' FAST_LIBS='$(FAST_CELL_LIBS) $(MACRO_LIBS)' \
	SLOW_SPEF=$(VIEWS)/$(TOP)_ss.spef FAST_SPEF=$(VIEWS)/$(TOP)_ff.spef

views: final
	$(MAKE) --no-print-directory views-build

views-check: final
	$(MAKE) --no-print-directory views-read-back

views-build: $(RESULTS)/6_final.gds $(DFT)/cells/models.f
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(TOP).gds
	@status=0; \
	for corner in ss ff; do \
		case $$corner in ss) libs='$(SLOW_CELL_LIBS) $(MACRO_LIBS)';; ff) libs='$(FAST_CELL_LIBS) $(MACRO_LIBS)';; esac; \
		LIBS="$$libs" DEF=$(RESULTS)/6_final.def LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
			PLATFORM_RC=$(PLATFORM_DIR)/setRC.tcl RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
			SPEF=$(VIEWS)/$(TOP)_$$corner.spef openroad -exit -no_splash scripts/spef_view.tcl \
			> $(VIEWS)/logs/spef_$$corner.log 2>&1 & \
	done; \
	for job in 1 2; do wait -n || status=1; done; \
	grep -hE '^(wrote|ERROR)|RCX-0045' $(VIEWS)/logs/spef_*.log; \
	test $$status -eq 0
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEWS)/logs/model.sdc
	$(call write_views,$(RESULTS)/6_final.odb,ss,$(SLOW_CELL_LIBS) $(MACRO_LIBS),$(VIEWS)/logs/model.sdc,$(VIEWS))
	$(call write_views,$(RESULTS)/6_final.odb,ff,$(FAST_CELL_LIBS) $(MACRO_LIBS),$(VIEWS)/logs/model.sdc,$(VIEWS))
	mv $(VIEWS)/$(TOP).lef $(VIEWS)/logs/abstract.lef
	python3 scripts/lef_view.py --abstract $(VIEWS)/logs/abstract.lef --def $(RESULTS)/6_final.def \
		--out $(VIEWS)/$(TOP).lef
	@status=0; \
	for mode in func shift; do \
		$(VIEW_TIMING) SDC=constraints/$$mode.sdc VIEW_SDC=$(VIEWS)/$(TOP)_$$mode.sdc \
			openroad -exit -no_splash scripts/sdc_view.tcl > $(VIEWS)/logs/sdc_$$mode.log 2>&1 & \
	done; \
	for job in 1 2; do wait -n || status=1; done; \
	grep -hE '^(wrote|ERROR)' $(VIEWS)/logs/sdc_*.log; \
	test $$status -eq 0
	python3 scripts/scan_chains.py --netlist $(VIEWS)/$(TOP).v --table $(VIEWS)/logs/chains.hex \
		$$(cat $(DFT)/cells/models.f) $(SRAM_MODELS) > $(VIEWS)/$(TOP)_scan_chains.txt
	ls -l $(VIEWS)

# VIEWS READ BACK
# Each view is read once more as the chip top would read it, and compared with the routed
# layout, the sign-off constraints, sign-off's parasitics, the RTL and the sign-off timing
# figures. The Liberty models carry nominal delays, so the chip top derates them by 5% as the
# block does, and are held to 3 ps of the layout timed with the SPEF they were written from (hold
# may read up to 15 ps more). The hand-off constraints are held to 3 ps of the sign-off
# constraints in every port slack, and the netlist with its SPEF to 5 ps of the sign-off slacks.
# In shift mode OpenSTA gives the registers behind clock gates no clock, so the shift slacks are
# shown and not compared.
VIEW_CHECK = $(VIEWS)/check
SIGNOFF_SLACK = build/signoff/slack-$(VARIANT)
CHECK_LIBS_slow = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
CHECK_LIBS_fast = $(FAST_CELL_LIBS) $(MACRO_LIBS)
# Other files can stand in for the views, to see a check fail on a bad one.
HANDOFF_LEF ?= $(VIEWS)/$(TOP).lef
HANDOFF_LIB ?= $(VIEWS)/$(TOP)_$$model.lib
HANDOFF_SDC ?= $(VIEWS)/$(TOP)_$$mode.sdc
HANDOFF_NETLIST ?= $(VIEWS)/$(TOP).v

.PHONY: views-check views-build views-read-back views-gds views-lef views-liberty views-sdc views-spef views-netlist views-equiv

$(SIGNOFF_SLACK)/report.json: $(RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --only slack --out $(SIGNOFF_SLACK) -j $(THREADS)

HANDOFF_GDS ?= $(VIEWS)/$(TOP).gds
DIE_AREA = $(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk)

views-gds:
	mkdir -p $(VIEW_CHECK)
	python3 scripts/gds_check.py --gds $(HANDOFF_GDS) --top $(TOP) \
		--width $(word 3,$(DIE_AREA)) --height $(word 4,$(DIE_AREA)) > $(VIEW_CHECK)/gds.txt 2>&1; status=$$?; \
	cat $(VIEW_CHECK)/gds.txt; test $$status -eq 0

views-lef:
	mkdir -p $(VIEW_CHECK)
	TECH_LEF=$(TECH_LEF) LEF=$(HANDOFF_LEF) TOP=$(TOP) openroad -exit -no_splash scripts/lef_check.tcl \
		> $(VIEW_CHECK)/lef.log 2>&1; status=$$?; \
	grep -E '^(macro|planned|obstructions|pins|supply|OVERLAP|FAIL|PASS)' $(VIEW_CHECK)/lef.log > $(VIEW_CHECK)/lef.txt; \
	cat $(VIEW_CHECK)/lef.txt; test $$status -eq 0 && grep -q '^PASS' $(VIEW_CHECK)/lef.txt

views-liberty:
	mkdir -p $(VIEW_CHECK)
	@status=0; \
	for corner in slow fast; do \
		case $$corner in slow) libs='$(CHECK_LIBS_slow)'; model=ss;; fast) libs='$(CHECK_LIBS_fast)'; model=ff;; esac; \
		ROLE=flat LIBS="$$libs" DEF=$(RESULTS)/6_final.def SPEF=$(VIEWS)/$(TOP)_$$model.spef \
			LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' OUT=$(VIEW_CHECK)/layout_$$model \
			openroad -exit -no_splash scripts/liberty_check.tcl > $(VIEW_CHECK)/layout_$$model.log 2>&1 & \
	done; \
	for job in 1 2; do wait -n || status=1; done; \
	for model in ss ff; do \
		ROLE=model MODEL_DERATE=1 LIBS=$(HANDOFF_LIB) TOP=$(TOP) OUT=$(VIEW_CHECK)/model_$$model \
			FLAT_FIGURES=$(VIEW_CHECK)/layout_$$model.txt CORNER=$$model TOLERANCE=3 HOLD_PESSIMISM=15 \
			sta -exit -no_splash scripts/liberty_check.tcl > $(VIEW_CHECK)/model_$$model.log 2>&1 || status=1; \
		sed -n '/ figure /,$$p' $(VIEW_CHECK)/model_$$model.log; \
	done > $(VIEW_CHECK)/liberty.txt; \
	cat $(VIEW_CHECK)/liberty.txt; \
	test $$status -eq 0 && test $$(grep -c '^PASS' $(VIEW_CHECK)/liberty.txt) -eq 2

# Both sets of constraints on the routed layout, a session for each mode and corner.
views-sdc:
	mkdir -p $(VIEW_CHECK)/sdc
	@status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			case $$corner in slow) libs='$(CHECK_LIBS_slow)'; spef=ss;; fast) libs='$(CHECK_LIBS_fast)'; spef=ff;; esac; \
			for source in signoff view; do \
				case $$source in signoff) sdc=constraints/$$mode.sdc;; view) sdc=$(HANDOFF_SDC);; esac; \
				LIBS="$$libs" DEF=$(RESULTS)/6_final.def SPEF=$(VIEWS)/$(TOP)_$$spef.spef \
					LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' SDC=$$sdc OUT=$(VIEW_CHECK)/sdc/$${source}_$${mode}_$$corner \
					openroad -exit -no_splash scripts/sdc_timing.tcl > $(VIEW_CHECK)/sdc/$${source}_$${mode}_$$corner.log 2>&1 & \
			done; \
		done; \
	done; \
	for job in 1 2 3 4 5 6 7 8; do wait -n || status=1; done; \
	for mode in func shift; do \
		for corner in slow fast; do \
			python3 scripts/sdc_compare.py --signoff $(VIEW_CHECK)/sdc/signoff_$${mode}_$$corner \
				--view $(VIEW_CHECK)/sdc/view_$${mode}_$$corner --label "$$mode $$corner" --tolerance 3 || status=1; \
		done; \
	done > $(VIEW_CHECK)/sdc.txt; \
	cat $(VIEW_CHECK)/sdc.txt; test $$status -eq 0

# The SPEF of each corner against sign-off's extraction of the same layout. The net capacitance
# of every group of nets (all, clock, signal by length, by main layer) and the sum of resistors
# must agree within 1%.
HANDOFF_SPEF ?= $(VIEWS)/$(TOP)_$$corner.spef

views-spef: $(SIGNOFF_SLACK)/report.json
	mkdir -p $(VIEW_CHECK)
	@status=0; \
	for corner in ss ff; do \
		python3 scripts/spef_compare.py --reference $(SIGNOFF_SLACK)/parasitics/$${corner^^}.spef \
			--view $(HANDOFF_SPEF) --def $(RESULTS)/6_final.def --label $${corner^^} --tolerance 1 || status=1; \
	done > $(VIEW_CHECK)/spef.txt 2>&1; \
	cat $(VIEW_CHECK)/spef.txt; test $$status -eq 0

# The netlist with its SPEF and the hand-off constraints, against the slacks of sign-off.
views-netlist: $(SIGNOFF_SLACK)/report.json
	mkdir -p $(VIEW_CHECK)/netlist
	@status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			case $$corner in slow) libs='$(CHECK_LIBS_slow)'; spef=ss;; fast) libs='$(CHECK_LIBS_fast)'; spef=ff;; esac; \
			LIBS="$$libs" NETLIST=$(HANDOFF_NETLIST) TOP=$(TOP) PORT_SLACKS=0 SPEF=$(VIEWS)/$(TOP)_$$spef.spef SDC=$(HANDOFF_SDC) \
				OUT=$(VIEW_CHECK)/netlist/$${mode}_$$corner sta -exit -no_splash scripts/sdc_timing.tcl \
				> $(VIEW_CHECK)/netlist/$${mode}_$$corner.log 2>&1 & \
		done; \
	done; \
	for job in 1 2 3 4; do wait -n || status=1; done; \
	python3 scripts/slack_compare.py --signoff $(SIGNOFF_SLACK)/report.json --figures $(VIEW_CHECK)/netlist \
		--tolerance 5 > $(VIEW_CHECK)/netlist.txt || status=1; \
	cat $(VIEW_CHECK)/netlist.txt; test $$status -eq 0

# The hand-off netlist against the RTL, by the same two proofs as the placed netlist.
views-equiv:
	mkdir -p $(VIEW_CHECK)
	$(call prove,$(realpath build)/views/$(VARIANT)/equiv,$(abspath $(HANDOFF_NETLIST)),$(abspath $(SYNTH)/synth.v),$(RTL),$(abspath $(SYNTH)/stages)) \
		&& echo "netlist equal to the RTL" > $(VIEW_CHECK)/equiv.txt \
		|| { echo "FAIL: netlist not proven equal to the RTL" > $(VIEW_CHECK)/equiv.txt; exit 1; }

VIEW_CHECKS = views-gds views-lef views-liberty views-sdc views-spef views-netlist views-equiv

views-read-back:
	@status=0; failed=""; \
	for check in $(VIEW_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	cat $(foreach check,gds lef liberty sdc spef netlist equiv,$(VIEW_CHECK)/$(check).txt) > $(VIEW_CHECK)/report.txt 2>&1; \
	echo "views-check: $${failed:-nothing} failed" | tee -a $(VIEW_CHECK)/report.txt; \
	exit $$status


# EXPORTS
$(EXPORT)/floorplan.def: $(RESULTS)/2_floorplan.odb
	$(call export_layout,$<,$@,$(EXPORT)/floorplan.v)

$(EXPORT)/placed.def: $(RESULTS)/3_place.odb
	$(call export_layout,$<,$@,$(EXPORT)/placed.v)

$(EXPORT)/placed.png: $(EXPORT)/placed.def scripts/picture.tcl scripts/picture.py
	$(call picture,$<,$@,1600)

# The routed layout for the README, cut to 64 colours to keep it small. Wires and the supply grid
# are left out, so that the SRAMs, the units' registers, the pins and the keep-out can be read.
$(EXPORT)/routed.png: $(RESULTS)/6_final.gds scripts/picture.tcl scripts/picture.py
	$(call picture,$(RESULTS)/6_final.def,$@,800)
	convert $@ -colors 64 $@

# The supply grid on M8 and M9 over the rows, the SRAMs and the keep-out.
$(EXPORT)/grid.png: $(RESULTS)/6_final.gds scripts/grid_picture.tcl scripts/grid_picture.py
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/6_final.def PICTURE_BOXES=$(basename $@).boxes \
		LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' openroad -exit -no_splash scripts/grid_picture.tcl \
		> $(basename $@).log 2>&1
	$(PYTHON_EXE) scripts/grid_picture.py $(basename $@).boxes $@ 900
	convert $@ -colors 32 $@

picture = QT_QPA_PLATFORM=offscreen DEF=$(1) PICTURE_BOXES=$(basename $(2)).boxes \
		LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' openroad -exit -no_splash scripts/picture.tcl \
		> $(basename $(2)).log 2>&1 && \
	$(PYTHON_EXE) scripts/picture.py $(basename $(2)).boxes $(2) $(3)

# PROJECT CHECKS
check-utilization: $(SYNTH)/synth.v
	mkdir -p $(CHECKS)
	SYNTH_NETLIST=$< LIBS='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
		CONFIG=flow/config.mk openroad -exit -no_splash scripts/utilization.tcl | tee $(CHECKS)/utilization.txt

check-slvt: $(EXPORT)/placed.def
	mkdir -p $(CHECKS)
	DEF=$< LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
		openroad -exit -no_splash scripts/slvt_share.tcl | tee $(CHECKS)/slvt.txt

# The routed layout against a limit of 6.0%, with release 1.3's routed layout at 4.50%.
SLVT_ROUTED_LIMIT = 6.0

check-slvt-routed: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)
	DEF=$(RESULTS)/6_final.def LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' SLVT_LIMIT=$(SLVT_ROUTED_LIMIT) \
		openroad -exit -no_splash scripts/slvt_share.tcl | tee $(CHECKS)/slvt_routed.txt

# FLOORPLAN_DEF and ROUTED_DEF can name a copy, to see the checks fail on a bad one.
FLOORPLAN_DEF ?= $(EXPORT)/placed.def
ROUTED_DEF ?= $(RESULTS)/6_final.def

check-floorplan: $(FLOORPLAN_DEF)
	mkdir -p $(CHECKS)
	DEF=$< CONFIG=flow/config.mk LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
		openroad -exit -no_splash scripts/check_floorplan.tcl | tee $(CHECKS)/floorplan.txt

# Every pin of the placed layout, and of the routed one once it exists, against the table that
# the pins were placed from: the same ports, layers, shapes and places, signal pins fixed.
PIN_DEFS ?= $(EXPORT)/placed.def $(wildcard $(RESULTS)/6_final.def)

.PHONY: check-pins

check-pins: $(EXPORT)/placed.def
	mkdir -p $(CHECKS)
	@status=0; \
	for def in $(PIN_DEFS); do \
		python3 scripts/pin_table.py check --def $$def --table flow/pins.txt || status=1; \
	done > $(CHECKS)/pins.txt; \
	cat $(CHECKS)/pins.txt; test $$status -eq 0

# Timing of the routed layout at both corners, with a SPEF of each corner extracted from the
# routed DEF as sign-off extracts it. The flow's own SPEF holds 9.5% more capacitance.
ROUTED_SPEF = $(CHECKS)/spef
ROUTED_TIMING = DEF=$(RESULTS)/6_final.def SLOW_SPEF=$(ROUTED_SPEF)/ss.spef FAST_SPEF=$(ROUTED_SPEF)/ff.spef \
	SDC=$(FUNC_SDC) LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' SLOW_LIBS='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' \
	FAST_LIBS='$(FAST_CELL_LIBS) $(MACRO_LIBS)'

$(ROUTED_SPEF)/ss.spef $(ROUTED_SPEF)/ff.spef &: $(RESULTS)/6_final.gds scripts/spef_view.tcl
	mkdir -p $(ROUTED_SPEF)
	@status=0; \
	for corner in ss ff; do \
		case $$corner in ss) libs='$(SLOW_CELL_LIBS) $(MACRO_LIBS)';; ff) libs='$(FAST_CELL_LIBS) $(MACRO_LIBS)';; esac; \
		LIBS="$$libs" DEF=$(RESULTS)/6_final.def LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
			PLATFORM_RC=$(PLATFORM_DIR)/setRC.tcl RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
			SPEF=$(ROUTED_SPEF)/$$corner.spef openroad -exit -no_splash scripts/spef_view.tcl \
			> $(ROUTED_SPEF)/$$corner.log 2>&1 & \
	done; \
	for job in 1 2; do wait -n || status=1; done; \
	grep -hE '^(wrote|ERROR)|RCX-0045' $(ROUTED_SPEF)/*.log; \
	test $$status -eq 0

check-leaf-loop: $(ROUTED_SPEF)/ss.spef $(ROUTED_SPEF)/ff.spef
	mkdir -p $(CHECKS)
	$(ROUTED_TIMING) openroad -exit -no_splash scripts/leaf_loop.tcl | tee $(CHECKS)/leaf_loop.txt

check-clocks: $(ROUTED_SPEF)/ss.spef $(ROUTED_SPEF)/ff.spef
	mkdir -p $(CHECKS)
	$(ROUTED_TIMING) openroad -exit -no_splash scripts/clock_report.tcl | tee $(CHECKS)/clocks.txt

# The keep-out, pins, SRAMs, supplies and chains once more on the routed layout.
# The current on the M8 straps, from the drop solution of the last sign-off run.
SIGNOFF_IR = build/signoff/$(SIGNOFF_NAME)/ir

check-grid-current:
	mkdir -p $(CHECKS)
	python3 scripts/grid_current.py $(SIGNOFF_IR) | tee $(CHECKS)/grid_current.txt

# The flow's deck on M8, V8 and M9 over the whole die, since the M8 straps run along its edges.
check-grid-drc: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/grid_drc.py $< $(PLATFORM_DIR)/drc/asap7.lydrc $(CHECKS)/grid_drc | tee $(CHECKS)/grid_drc.txt

check-routed: $(ROUTED_DEF)
	mkdir -p $(CHECKS)
	DEF=$< CONFIG=flow/config.mk LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
		openroad -exit -no_splash scripts/check_floorplan.tcl | tee $(CHECKS)/routed.txt

checks: check-utilization check-slvt check-floorplan check-routed

# SPARE CELLS
# The spare table of a DEF, with every spare in its cluster, every free spare tied and unloaded,
# spare flops on the tree of core_clk and, with SPARE_BAR, every logic cell within that many um
# of a cluster that has every type free. With SPARE_REFERENCE (a spare table), every spare of
# that table must stand where it stood, as a metal-only change leaves it.
SPARE_DEF ?= $(RESULTS)/6_final.def
SPARE_REFERENCE ?=
SPARE_BAR ?= 20
SPARE_RECORD ?= runs/spare-table-1.5.txt

spare_check = python3 scripts/spare_table.py --def $(1) --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	--table $(2) $(if $(SPARE_BAR),--bar $(SPARE_BAR)) $(if $(3),--reference $(3)) $(4)

.PHONY: check-spares check-spares-cts spare-table

check-spares: $(SPARE_DEF) $(SPARE_REFERENCE)
	mkdir -p $(CHECKS)
	$(call spare_check,$(SPARE_DEF),$(CHECKS)/spare_table.txt,$(SPARE_REFERENCE)) | tee $(CHECKS)/spares.txt

# The clock tree's DEF, for CI, which builds no routed layout.
check-spares-cts: $(EXPORT)/cts.def
	mkdir -p $(CHECKS)
	$(call spare_check,$<,$(CHECKS)/spare_table_cts.txt,) | tee $(CHECKS)/spares_cts.txt

# The committed table, written only from a passing check.
spare-table: check-spares
	$(call spare_check,$(SPARE_DEF),$(SPARE_RECORD),$(SPARE_REFERENCE),--command 'make spare-table SPARE_DEF=$(SPARE_DEF)') \
		> /dev/null
	head -3 $(SPARE_RECORD)

# The IR feed points of the sign-off configuration follow the M9 straps of the routed layout.
power-sources:
	python3 scripts/power_sources.py $(RESULTS)/6_final.def signoff/$(TOP).common.toml

# EQUIVALENCE
# The last netlist of the placement stage against the RTL, with scan held off.
equiv: $(EXPORT)/placed.def
	$(call prove,$(realpath build)/flow/$(VARIANT)/equiv,$(abspath $(EXPORT)/placed.v),$(abspath $(SYNTH)/synth.v),$(RTL),$(abspath $(SYNTH)/stages))

# The netlist after the clock tree by the same proofs, since the tree's hook rewires the clock
# pins of the SRAM clock gates. EQUIV_CTS_NETLIST can name a copy, to see the proof fail.
$(EXPORT)/cts.def: $(RESULTS)/4_cts.odb
	$(call export_layout,$<,$@,$(EXPORT)/cts.v)

$(EXPORT)/cts.v: $(EXPORT)/cts.def ;

EQUIV_CTS_NETLIST ?= $(EXPORT)/cts.v

.PHONY: equiv-cts

equiv-cts: $(EQUIV_CTS_NETLIST)
	$(call prove,$(realpath build)/flow/$(VARIANT)/equiv_cts,$(abspath $(EQUIV_CTS_NETLIST)),$(abspath $(SYNTH)/synth.v),$(RTL),$(abspath $(SYNTH)/stages))

# METAL-ONLY ECO
# The change of ECO_CHANGE is made on the routed DEF of the release with its free spares. Only the
# nets whose pins change are routed, in a scratch session from the patched DEF in which every other
# net is held as special wiring, and their wires are spliced into the patched DEF. The result is
# the layout variant "eco" with its own GDS, and nothing but those nets' wiring may differ.
ECO_CHANGE = eco/metal_rehearsal.tcl
ECO_START = $(FLOW)/results/asap7/$(TOP)/base
ECO_RESULTS = $(FLOW)/results/asap7/$(TOP)/eco
ECO_REPORTS = $(FLOW)/reports/asap7/$(TOP)/eco
ECO_WORK = $(FLOW)/eco/work
ECO_INPUTS = $(ECO_CHANGE) flow/eco_patch.tcl flow/eco_route.tcl scripts/def_splice.py scripts/def_statements.py \
	$(FUNC_SDC) flow/config.mk tools/tools.mk
ECO_SESSION = ECO_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' ECO_THREADS=$(THREADS) ECO_OUT=$(ECO_REPORTS) \
	ECO_LIBS='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' ECO_SDC=$(FUNC_SDC) ECO_SET_RC=$(PLATFORM_DIR)/setRC.tcl \
	ECO_BASE_DEF=$(ECO_START)/6_final.def ECO_CHANGE=$(ECO_CHANGE) ECO_PATCHED_DEF=$(ECO_WORK)/patched.def \
	ECO_TOUCHED=$(ECO_REPORTS)/touched.txt ECO_ROUTED_DEF=$(ECO_WORK)/routed.def \
	MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) \
	ROUTING_LAYER_ADJUSTMENT=$(call config_value,ROUTING_LAYER_ADJUSTMENT)

.PHONY: eco check-eco-nets check-eco-spares eco-timing

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.def: $(ECO_START)/6_final.gds $(call stamp_in,$(FLOW)/eco/stamps,eco,$(ECO_INPUTS),$(LAYOUT_VERSION))
	rm -rf $(ECO_WORK) $(ECO_RESULTS) $(ECO_REPORTS) && mkdir -p $(ECO_WORK) $(ECO_RESULTS) $(ECO_REPORTS)
	$(ECO_SESSION) $(call run_layout,flow/eco_patch.tcl,$(ECO_REPORTS)/patch.log) || \
		{ grep -E 'ERROR|ECO' $(ECO_REPORTS)/patch.log; exit 1; }
	grep '^ECO' $(ECO_REPORTS)/patch.log
	$(ECO_SESSION) $(call run_layout,flow/eco_route.tcl,$(ECO_REPORTS)/route.log) || \
		{ grep -E 'ERROR' $(ECO_REPORTS)/route.log; exit 1; }
	@# The router's last count of violations and its report. The kit has no antenna rules, so no
	@# antenna check is made.
	grep -E '^ECO|Number of violations' $(ECO_REPORTS)/route.log | tail -n 3
	test "$$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' $(ECO_REPORTS)/route.log | tail -n 1)" = 0
	test -e $(ECO_REPORTS)/route_drc.rpt && ! test -s $(ECO_REPORTS)/route_drc.rpt
	python3 scripts/def_splice.py --patched $(ECO_WORK)/patched.def --routed $(ECO_WORK)/routed.def \
		--touched $(ECO_REPORTS)/touched.txt --out $@.new
	mv $@.new $@
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	mkdir -p $(FLOW)/logs/asap7/$(TOP)/eco
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
		WORK_HOME=$(abspath $(FLOW)) FLOW_VARIANT=eco do-gds > $(ECO_REPORTS)/gds.log 2>&1 || \
		{ tail -n 20 $(ECO_REPORTS)/gds.log; exit 1; }
	test -s $@

# The nets whose pins or wiring differ from the release's routed DEF must be exactly the touched
# nets, none of them a clock, with the same components, pins and special nets.
ECO_COMPARE_DEF ?= $(ECO_RESULTS)/6_final.def

check-eco-nets: $(ECO_RESULTS)/6_final.def
	python3 scripts/def_compare.py --before $(ECO_START)/6_final.def --after $(ECO_COMPARE_DEF) \
		--touched $(ECO_REPORTS)/touched.txt > $(ECO_REPORTS)/def_compare.txt; status=$$?; \
	grep -vE '^(changed net: .*\(touched\))$$' $(ECO_REPORTS)/def_compare.txt; test $$status -eq 0

# The spare table of the ECO against the release's, which check-spares writes: every spare where
# it stood, the used ones marked and judged as logic, and the free ones still tied. The distance
# bar of the release is not applied, since used spares leave gaps in their clusters.
check-eco-spares: SPARE_BAR =
check-eco-spares: $(ECO_RESULTS)/6_final.def
	test -e $(CHECKS)/spare_table.txt || $(MAKE) --no-print-directory check-spares
	$(call spare_check,$<,$(ECO_REPORTS)/spare_table.txt,$(CHECKS)/spare_table.txt) | tee $(ECO_REPORTS)/spares.txt

# Figures of the change for its run record: both layouts extracted as sign-off extracts them, the
# touched nets timed in each, and the clock arrival of every register against the release's.
ECO_TIMING = $(FLOW)/eco/timing
ECO_LAYOUT_DEF = eco_layout_def() { case $$1 in base) echo $(ECO_START)/6_final.def;; eco) echo $(ECO_RESULTS)/6_final.def;; esac; }

ECO_SPEFS = $(foreach layout,base eco,$(foreach corner,ss ff,$(ECO_TIMING)/$(layout)_$(corner).spef))

$(ECO_SPEFS) &: $(ECO_START)/6_final.def $(ECO_RESULTS)/6_final.def scripts/spef_view.tcl
	mkdir -p $(ECO_TIMING)
	@$(ECO_LAYOUT_DEF); status=0; \
	for layout in base eco; do \
		for corner in ss ff; do \
			case $$corner in ss) libs='$(SLOW_CELL_LIBS) $(MACRO_LIBS)';; ff) libs='$(FAST_CELL_LIBS) $(MACRO_LIBS)';; esac; \
			LIBS="$$libs" DEF=$$(eco_layout_def $$layout) LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
				PLATFORM_RC=$(PLATFORM_DIR)/setRC.tcl RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
				SPEF=$(ECO_TIMING)/$${layout}_$$corner.spef openroad -exit -no_splash scripts/spef_view.tcl \
				> $(ECO_TIMING)/spef_$${layout}_$$corner.log 2>&1 & \
		done; \
	done; \
	for job in 1 2 3 4; do wait -n || status=1; done; \
	test $$status -eq 0

eco-timing: $(ECO_SPEFS)
	@$(ECO_LAYOUT_DEF); for layout in base eco; do \
		DEF=$$(eco_layout_def $$layout) SLOW_SPEF=$(ECO_TIMING)/$${layout}_ss.spef \
			FAST_SPEF=$(ECO_TIMING)/$${layout}_ff.spef SDC=$(FUNC_SDC) LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
			SLOW_LIBS='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' FAST_LIBS='$(FAST_CELL_LIBS) $(MACRO_LIBS)' \
			TOUCHED=$(ECO_REPORTS)/touched.txt ARRIVALS=$(ECO_TIMING)/$$layout.arrivals \
			REFERENCE=$$(test $$layout = eco && echo $(ECO_TIMING)/base.arrivals) \
			openroad -exit -no_splash scripts/eco_timing.tcl > $(ECO_TIMING)/$$layout.log 2>&1 || \
			{ grep -E 'Error|ERROR' $(ECO_TIMING)/$$layout.log; exit 1; }; \
		echo "$$layout:"; grep -E '^(layout|net|clock)' $(ECO_TIMING)/$$layout.log; \
	done | tee $(ECO_REPORTS)/timing.txt

# SIGN-OFF
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(THREADS)

early: $(EXPORT)/placed.def
	signoff run signoff/$(TOP).toml --early $< --out build/signoff/early -j $(THREADS)

# The pins, ports and outline of release 1.3 come from its own placement stage, rebuilt from its
# commit beside this checkout, for the frozen check of sign-off.
RELEASE_1_3 = 6a966e1
FROZEN_START = build/release-1.3/build/flow/base/export/placed.def

$(FROZEN_START):
	rm -rf build/release-1.3 && mkdir -p build/release-1.3
	git archive $(RELEASE_1_3) | tar -x -C build/release-1.3
	$(MAKE) --no-print-directory -C build/release-1.3 build/flow/base/export/placed.def THREADS=$(THREADS) \
		> build/release-1.3.log 2>&1 || { tail -20 build/release-1.3.log; exit 1; }

# The whole sign-off, then every check of the project's own on the same layout, then the metal-only
# ECO built on that layout with its own sign-off, its spare table and its DEF comparison. The target
# fails when any of them does, and its last line names them. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
ECO_SIGNOFF_CONFIG = signoff/$(TOP)_eco.toml
ECO_SIGNOFF = build/signoff/eco
OWN_CHECKS = check-utilization check-slvt check-slvt-routed check-floorplan check-routed check-pins check-leaf-loop \
	check-clocks check-xprop check-idle-reads check-sram-power check-grid-current check-grid-drc check-spares

signoff: final $(FROZEN_START)
	@status=0; failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || { status=1; failed="sign-off"; }; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	$(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(RESULTS)/6_final.v || \
		{ status=1; failed="$$failed check-scan-shift"; }; \
	$(MAKE) --no-print-directory eco THREADS=$(THREADS) || { status=1; failed="$$failed eco"; }; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(ECO_SIGNOFF) $(SIGNOFF_FLAGS) || \
		{ status=1; failed="$$failed eco-sign-off"; }; \
	$(MAKE) --no-print-directory check-eco-spares || { status=1; failed="$$failed check-eco-spares"; }; \
	$(MAKE) --no-print-directory check-eco-nets || { status=1; failed="$$failed check-eco-nets"; }; \
	echo "make signoff ($(VARIANT) and eco): $${failed:-nothing} failed"; \
	exit $$status

# SIMULATION CHECKS
include tools/sim.mk

.PHONY: check-idle-reads

# Every run of the bench and of the extra bench runs in four states, once on rtl/ and twice with
# the SRAM wrappers of release 1.2, which clock each macro in every cycle. The macro models make
# a read undefined after an edge with ce_in low, so a read result that depends on an idle edge
# fails the second set. An unknown can still take one branch of an if or case unseen, so in the
# third set the models give random data after an idle edge instead. In the first set every macro
# must see exactly the edges that access it. IDLE_READS_REPLACE names copies that stand in for
# RTL, model or bench files of the same name in every set.
IDLE_READS = build/idle_reads
UNGATED_RELEASE = fe3ec88
IDLE_READS_REPLACE ?=
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])' 2>/dev/null)
BENCH_FILES := $(shell python3 scripts/bench_runs.py $(DESIGN_JSON) $(SIGNOFF_CONFIG) --files 2>/dev/null)
SRAM_WRAPPERS = $(filter rtl/sram_%,$(RTL))
idle_reads_files = $(foreach file,$(1),$(or $(filter %/$(notdir $(file)),$(IDLE_READS_REPLACE)),$(file)))
IDLE_READS_COMMON = $(wildcard $(TB)/models/*.sv) $(BENCH_FILES) tests/four_state/port_unknowns.sv \
	tests/four_state/sram_edges.sv
IDLE_READS_gated = $(call idle_reads_files,$(RTL) $(IDLE_READS_COMMON))
IDLE_READS_ungated = $(call idle_reads_files,$(foreach file,$(RTL),$(if $(filter $(file),$(SRAM_WRAPPERS)),$(IDLE_READS)/ungated/$(file),$(file))) \
	$(IDLE_READS_COMMON))
IDLE_READS_random = $(patsubst $(TB)/models/fakeram%,$(IDLE_READS)/random/models/fakeram%,$(IDLE_READS_ungated))
IDLE_READS_SETS = gated ungated random

check-idle-reads:
	@test -n "$(RTL)" -a -n "$(SRAM_WRAPPERS)" -a -n "$(BENCH_FILES)" || \
		{ echo "check-idle-reads: FAIL (no RTL, SRAM wrapper or bench listed)"; exit 1; }
	rm -rf $(IDLE_READS) && mkdir -p $(IDLE_READS)/ungated/rtl
	python3 scripts/bench_runs.py $(DESIGN_JSON) $(SIGNOFF_CONFIG) > $(IDLE_READS)/runs.txt
	@# The wrappers of release 1.2 have no scan_enable port, which their parents now connect, so
	@# each copy takes an unused one. A copy that still gates its clock stops the check.
	@for wrapper in $(SRAM_WRAPPERS); do \
		copy=$(IDLE_READS)/ungated/$$wrapper; \
		git show $(UNGATED_RELEASE):$$wrapper | \
			sed '/^ *input  *logic  *clk,$$/a\  input  logic           scan_enable,' > $$copy || exit 1; \
		if test "$$(grep -c scan_enable $$copy)" -ne 1 || grep -q clock_gate $$copy || \
			! grep -Eq '\.clk +\(clk\)' $$copy; then \
			echo "check-idle-reads: FAIL ($$wrapper of $(UNGATED_RELEASE) is not an ungated wrapper)"; exit 1; \
		fi; \
	done
	printf '%s\n' $(IDLE_READS_gated) > $(IDLE_READS)/gated.f
	printf '%s\n' $(IDLE_READS_ungated) > $(IDLE_READS)/ungated.f
	python3 scripts/random_idle_reads.py $(IDLE_READS)/random/models $(wildcard $(TB)/models/fakeram*.sv) > /dev/null
	printf '%s\n' $(IDLE_READS_random) > $(IDLE_READS)/random.f
	@for wrappers in $(IDLE_READS_SETS); do \
		mkdir -p $(IDLE_READS)/$$wrappers/logs; \
		while IFS=$$'\t' read -r run plusargs; do \
			log=$(IDLE_READS)/$$wrappers/logs/$$run.log; \
			begin=$$(date +%s); \
			$(call simulate_bench,$(IDLE_READS)/$$wrappers.f,$(BENCH_TOP),$(IDLE_READS)/$$wrappers/build,$$log,$$plusargs +sram_edges=$$wrappers); \
			status=$$?; \
			if test $$status -eq 0 && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && \
				grep -q '^PORT UNKNOWNS: none' $$log && grep -q '^SRAM EDGES' $$log && \
				{ test $$wrappers = gated || grep -Eq '^SRAM EDGES .* [1-9][0-9]* idle edges' $$log; }; then \
				verdict=PASS; \
			else \
				verdict=FAIL; \
			fi; \
			echo "$$wrappers $$run: $$verdict, exit $$status, $$(( $$(date +%s) - begin )) s $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
			test $$verdict = PASS || grep -m 3 -E 'ERROR|BENCH FAIL|rror' $$log; \
		done < $(IDLE_READS)/runs.txt; \
	done | tee $(IDLE_READS)/report.txt; \
	runs=$$(grep -Ec '^[a-z]+ [^ ]+: PASS,' $(IDLE_READS)/report.txt); \
	total=$$(( $(words $(IDLE_READS_SETS)) * $$(wc -l < $(IDLE_READS)/runs.txt) )); \
	if test $$runs -eq $$total -a $$total -gt 0; then \
		echo "check-idle-reads: PASS ($$total runs)"; \
	else \
		echo "check-idle-reads: FAIL ($$runs of $$total runs passed)"; exit 1; \
	fi

# POWER BREAKDOWN
# The power of a sign-off run by unit and kind, and the clock pin of each SRAM against its access
# duty on the workload. POWER_RUN can name the run of another layout.
include tools/power.mk
POWER_RUN ?= build/signoff/$(SIGNOFF_NAME)
POWER_LIMITS = signoff/$(TOP).limits.toml
POWER_REPORTS = build/power/$(VARIANT)

.PHONY: power-breakdown check-sram-power hold-buffers

power-breakdown: $(DUTY_LOG)
	mkdir -p $(POWER_REPORTS)
	python3 scripts/power_breakdown.py $(POWER_RUN) --limits $(POWER_LIMITS) --duties $(DUTY_LOG) \
		| tee $(POWER_REPORTS)/breakdown.txt

check-sram-power: $(DUTY_LOG)
	mkdir -p $(CHECKS)
	python3 scripts/check_sram_power.py $(POWER_RUN) --limits $(POWER_LIMITS) --duties $(DUTY_LOG) \
		| tee $(CHECKS)/sram_power.txt

# Every hold buffer of the routed layout, timed with sign-off's extraction in both modes at both
# corners, one session each, then classed by what it serves and by what asks for it.
HOLD_DEF ?= $(RESULTS)/6_final.def
HOLD_PARASITICS ?= $(POWER_RUN)/parasitics
HOLD_REPORTS = $(POWER_REPORTS)/hold
# The recovery stage's reasons for the buffers it kept, which the summary lists against the ones
# that nothing asks for.
HOLD_KEPT ?= $(RECOVER)/hold_kept.tsv

hold-buffers:
	rm -rf $(HOLD_REPORTS) && mkdir -p $(HOLD_REPORTS)
	@status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			case $$corner in slow) libs='$(SLOW_CELL_LIBS) $(MACRO_LIBS)'; spef=SS;; fast) libs='$(FAST_CELL_LIBS) $(MACRO_LIBS)'; spef=FF;; esac; \
			LIBS="$$libs" LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' DEF=$(HOLD_DEF) \
				SPEF=$(HOLD_PARASITICS)/$$spef.spef PROJECT=$(CURDIR) SDC=constraints/$$mode.sdc \
				OUT=$(HOLD_REPORTS)/$${mode}_$$corner.tsv openroad -exit -no_splash scripts/hold_buffers.tcl \
				> $(HOLD_REPORTS)/$${mode}_$$corner.log 2>&1 & \
		done; \
	done; \
	for job in 1 2 3 4; do wait -n || status=1; done; \
	grep -h -E '^(hold buffers|worst hold slack|wrote|ERROR)' $(HOLD_REPORTS)/*.log; \
	test $$status -eq 0
	python3 scripts/hold_summary.py $(HOLD_REPORTS) --out $(HOLD_REPORTS)/buffers.tsv \
		$(if $(wildcard $(HOLD_KEPT)),--reasons $(HOLD_KEPT)) | tee $(HOLD_REPORTS)/summary.txt

# CONTINUOUS INTEGRATION
CI_STEPS = bench check-idle-reads place equiv cts equiv-cts check-spares-cts early check-floorplan check-pins \
	check-utilization check-slvt

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "CI step $$step: passed"; \
		else \
			failed=$$((failed + 1)); echo "CI step $$step: FAILED"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(FLOW)/$(VARIANT) $(RESULTS) $(REPORTS) $(FLOW)/logs/asap7/$(TOP)/$(VARIANT) $(FLOW)/objects/asap7/$(TOP)/$(VARIANT)

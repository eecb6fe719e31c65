export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

# DESIGN
export DESIGN_NAME = tarland_sync
export DESIGN_NICKNAME = tarland_sync
export PLATFORM = asap7
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# The flow drops SDC_FILE after placement, so the hooks read the constraints under this name.
export TARLAND_SDC = $(SDC_FILE)
export SCAN_SHIFT_IN_FLOW = 1

# LIBRARIES
# The first threshold gives the flops, tie cells, taps and fill.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# DFFHQx4 has no scan twin, and only DFFHQN flops are swapped to SDFH.
export TARLAND_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# FLOORPLAN
# A 1.6:1 outline sized from the first synthesis, see the physical design notes.
export DIE_AREA = 0 0 223.776 139.86
export CORE_AREA = 1.08 1.08 222.696 138.78
export KEEPOUT_WIDTH_SHARE = 0.25
export KEEPOUT_HEIGHT_SHARE = 0.3333333
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/layers.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
# Rows reach within 1 um above and below the SRAMs, so that the rails cross the gap between
# the capture column and llr_ram0.
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
# The M8 ring is drawn after the grid builder, see grid_m8.tcl.
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_m8.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# Spare clusters keep out of the SRAM halos. The flow passes MACRO_PLACE_HALO to the macro
# stage alone, so the hook reads it under this name.
export TARLAND_SPARE_HALO = $(MACRO_PLACE_HALO)
# Pins come fixed from the table of release 1.2, so the pin placer that follows has none to place.
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export TARLAND_PIN_TABLE = $(FLOW_SCRIPTS)/pins.txt
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# CLOCK TREE
# Port budgets count from the built tree, so timing repair waits for the constraints to be read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# Bound on the tree builder's skew in ps, its reserve for routing included. Skew spent on setup
# paths comes back as hold buffers between registers.
export CTS_MAX_SKEW = 20
# The slew that the tree's leaves aim at on register clock pins, in ps. Left to choose, the tree
# builder aimed at 37.5 ps on release 1.4's first layout (434 buffers on core_clk) and at 33.1 ps
# on its second, with fewer spare clusters in the rows (539 buffers); an aim of 44 ps grew the
# tree and one of 50 ps unbalanced it (runs/clock-1.4.rst).
export CTS_MAX_SLEW = 37.5
# The tree's buffers, all RVT. Left to choose, the tree builder took the RVT family for release
# 1.4's first layout (459 buffers, 3.128 mW) and the SLVT family for a trial of its second (534
# buffers, 3.372 mW, and the SLVT share up by about one point).
export CTS_BUF_LIST = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
	BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R \
	BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# ROUTING
export ROUTING_LAYER_ADJUSTMENT = 0.25

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pre_final_report.tcl

include = "signoff/tarland_sync.limits.toml"
design = "build/eco/design.json"

# The ECO layout of release 1.2, made by eco/refine_wrap.tcl from the routed layout of release 1.1.
[vars]
variant = "eco"

[files]
synth = "build/eco/synth/synth.v"
def = "build/flow/results/asap7/tarland_sync/$variant/6_final.def"
gds = "build/flow/results/asap7/tarland_sync/$variant/6_final.gds"

# FROZEN LAYOUT
# The ECO starts from the routed layout of release 1.1.
[frozen]
start = "build/flow/results/asap7/tarland_sync/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the routed layout of release 1.1"
# The ECO takes out the old next-state logic of the 29 rewired registers (the cells that eco.log
# lists as removed), and the 46 added registers of score[5] and score[6] join the clock tree.
except = [
    "_50631_", "_50632_", "_50633_", "_50635_", "_50636_", "_50637_", "_50638_", "_50639_",
    "_50640_", "_50641_", "_50642_", "_50643_", "_50644_", "_50645_", "_50646_", "_50647_",
    "_50648_", "_50655_", "_50687_", "_50688_", "_50689_", "_50690_", "_50694_", "_50695_",
    "_50700_", "_50701_", "_50702_", "_50708_", "_50709_", "_50715_", "_50716_", "_50717_",
    "_50723_", "_50724_", "_50730_", "_50731_", "_50737_", "_50738_", "_50739_", "_50745_",
    "_50746_", "_50747_", "_50753_", "_50754_", "_50759_", "_50761_", "_50762_", "_50768_",
    "_50769_", "_50770_", "_50776_", "_50777_", "_50783_", "_50784_", "_50785_", "_50791_",
    "_50792_", "_50795_", "_50796_", "_50797_", "_50803_", "_50804_", "_50810_", "_50811_",
    "_50812_", "_50818_", "_50819_", "_50820_", "_50821_", "_50822_", "_50823_", "_50829_",
    "_50830_", "_50831_", "_50832_", "_50833_", "_50834_", "_50835_", "_50836_", "_50837_",
    "_50838_", "_50839_", "_50840_", "_50841_", "_50842_", "_50843_", "_50844_", "_50845_",
    "_50846_", "_50848_", "_50849_", "_50850_", "_50852_", "_50853_", "_50854_", "_50855_",
    "_51373_", "_51377_", "_51378_", "_51379_", "_76840_", "_76841_", "_76842_", "_76843_",
    "_76844_", "_76845_", "_76846_", "_76847_", "_76848_", "_76849_", "_76850_", "_76851_",
    "_76852_", "_76853_", "_76854_", "_76855_", "_76856_", "_76857_", "_76858_", "_76859_",
    "_76860_", "_76861_", "_76862_", "_76863_", "_76864_", "_76865_", "_76866_", "_76867_",
    "_76868_", "_76869_", "_76870_", "_76871_", "_76872_", "_76873_", "_76874_", "_76875_",
    "_76876_", "_76877_", "_76878_", "_76879_", "_76880_", "_76881_", "_77400_", "rebuffer1407",
    "rebuffer1408", "rebuffer3172", "rebuffer5479",
    "refine.u_offset_search.score[5]*", "refine.u_offset_search.score[6]*",
]

# The targets of the ECO, set from the size of the change: the 521 cells of the copied cones and
# the 46 new registers, some 30% more for repair of the new paths, the cones of 29 rewired
# registers taken out, and no cell of the frozen layout resized or moved. A rerouted net is a
# new, removed or rewired one: the new cells' outputs, the removed cells' outputs, some 350 nets
# whose pins change (the 235 sources of the copied cones, the rewired inputs, clock, scan enable
# and chain), and about 100 neighbours that the router moves. The first change, before the score
# margin of -3 and +3, had 477 cells to add and targets of 650 cells and 1,300 nets.
[[goal]]
figure = "cells_added"
max = 750

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1400

# DIRECTED RUNS
# The bench takes twelve runs, so the directed runs beyond them stand as a second bench of the
# same testbench. They count for coverage and mutants, not at a release. Each run reads the
# patched copy's cases.
[[extra_bench]]
top = "tarland_sync_tb"
files = ["build/eco/src/tb/tarland_sync_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stream_count +cases=build/eco/src/tests/cases", "+test=partner_adjacent +cases=build/eco/src/tests/cases",
            "+test=settings_load +cases=build/eco/src/tests/cases",
            "+test=empty_header +cases=build/eco/src/tests/cases", "+test=header_size +cases=build/eco/src/tests/cases"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN AND SHIFT BUDGETS
# Scan ports shift in func mode too, and in shift mode every port is timed against the 10 ns
# clocks. The entry for chain 7 on cfg_clk comes first, because the first match binds.
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SRAMS
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/models/fakeram7_64x256.sv"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside pins, each asserted and released through the two-flop reset synchronizer of its own clock"

# REGISTER FILE CROSSINGS
# The request and acknowledge receivers hold their synchronizers in reset while the link is
# down, so the link state of their own side gates them.
[[crossing]]
scheme = "synchroniser"
from = ["registers.config_side.cfg_up", "registers.config_side.cfg_idle"]
modes = ["func"]
reason = "link state from cfg_clk, each through sync_2ff into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["registers.config_side.commit_toggle", "registers.config_side.clear_toggle", "registers.config_side.read_toggle"]
gated_by = ["registers.core_side.cfg_up_sync.q", "registers.core_side.core_idle"]
modes = ["func"]
reason = "request toggles from cfg_clk, each through sync_2ff into core_clk, held in reset while the link is down"

[[crossing]]
scheme = "synchroniser"
from = ["registers.core_side.core_up", "registers.core_side.core_idle"]
modes = ["func"]
reason = "link state from core_clk, each through sync_2ff into cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["registers.core_side.commit_receiver.seen", "registers.core_side.clear_receiver.seen",
        "registers.core_side.read_receiver.seen"]
gated_by = ["registers.config_side.core_up_sync.q", "registers.config_side.cfg_idle"]
modes = ["func"]
reason = "acknowledge toggles from core_clk, each through sync_2ff into cfg_clk, held in reset while the link is down"

[[crossing]]
scheme = "qualified"
from = ["registers.config_side.stream_enable", "registers.config_side.threshold_high", "registers.config_side.threshold_low",
        "registers.config_side.plateau_length", "registers.config_side.holdoff", "registers.config_side.stf_signs",
        "registers.config_side.occupied_mask", "registers.config_side.llr_shift", "registers.config_side.clear_select",
        "registers.config_side.read_select"]
modes = ["func"]
reason = "settings and request selects held on cfg_clk until the synchronized commit, clear or read toggle loads them into core_clk"

[[crossing]]
scheme = "qualified"
from = ["registers.core_side.snapshot"]
modes = ["func"]
reason = "status snapshot held on core_clk until the synchronized read acknowledge lets reg_rdata take it"

# SCAN
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement; scan_enable low selects the functional data"

# POWER
# The parent's straps are taken to cross the M9 straps every 20 um, so each M9 strap is fed at
# those points. make power-sources writes them from the M9 straps of the routed layout.
[power]
mode = "func"
sources.VDD = [
    ["M9", 4.98, 10.0], ["M9", 4.98, 30.0], ["M9", 4.98, 50.0], ["M9", 4.98, 70.0], ["M9", 4.98, 90.0],
    ["M9", 4.98, 110.0], ["M9", 4.98, 130.0], ["M9", 15.78, 10.0], ["M9", 15.78, 30.0], ["M9", 15.78, 50.0],
    ["M9", 15.78, 70.0], ["M9", 15.78, 90.0], ["M9", 15.78, 110.0], ["M9", 15.78, 130.0], ["M9", 26.58, 10.0],
    ["M9", 26.58, 30.0], ["M9", 26.58, 50.0], ["M9", 26.58, 70.0], ["M9", 26.58, 90.0], ["M9", 26.58, 110.0],
    ["M9", 26.58, 130.0], ["M9", 37.38, 10.0], ["M9", 37.38, 30.0], ["M9", 37.38, 50.0], ["M9", 37.38, 70.0],
    ["M9", 37.38, 90.0], ["M9", 37.38, 110.0], ["M9", 37.38, 130.0], ["M9", 48.18, 10.0], ["M9", 48.18, 30.0],
    ["M9", 48.18, 50.0], ["M9", 48.18, 70.0], ["M9", 48.18, 90.0], ["M9", 48.18, 110.0], ["M9", 48.18, 130.0],
    ["M9", 58.98, 10.0], ["M9", 58.98, 30.0], ["M9", 58.98, 50.0], ["M9", 58.98, 70.0], ["M9", 58.98, 90.0],
    ["M9", 58.98, 110.0], ["M9", 58.98, 130.0], ["M9", 69.78, 10.0], ["M9", 69.78, 30.0], ["M9", 69.78, 50.0],
    ["M9", 69.78, 70.0], ["M9", 69.78, 90.0], ["M9", 69.78, 110.0], ["M9", 69.78, 130.0], ["M9", 80.58, 10.0],
    ["M9", 80.58, 30.0], ["M9", 80.58, 50.0], ["M9", 80.58, 70.0], ["M9", 80.58, 90.0], ["M9", 80.58, 110.0],
    ["M9", 80.58, 130.0], ["M9", 91.38, 10.0], ["M9", 91.38, 30.0], ["M9", 91.38, 50.0], ["M9", 91.38, 70.0],
    ["M9", 91.38, 90.0], ["M9", 91.38, 110.0], ["M9", 91.38, 130.0], ["M9", 102.18, 10.0], ["M9", 102.18, 30.0],
    ["M9", 102.18, 50.0], ["M9", 102.18, 70.0], ["M9", 102.18, 90.0], ["M9", 102.18, 110.0], ["M9", 102.18, 130.0],
    ["M9", 112.98, 10.0], ["M9", 112.98, 30.0], ["M9", 112.98, 50.0], ["M9", 112.98, 70.0], ["M9", 112.98, 90.0],
    ["M9", 112.98, 110.0], ["M9", 112.98, 130.0], ["M9", 123.78, 10.0], ["M9", 123.78, 30.0], ["M9", 123.78, 50.0],
    ["M9", 123.78, 70.0], ["M9", 123.78, 90.0], ["M9", 123.78, 110.0], ["M9", 123.78, 130.0], ["M9", 134.58, 10.0],
    ["M9", 134.58, 30.0], ["M9", 134.58, 50.0], ["M9", 134.58, 70.0], ["M9", 134.58, 90.0], ["M9", 134.58, 110.0],
    ["M9", 134.58, 130.0], ["M9", 145.38, 10.0], ["M9", 145.38, 30.0], ["M9", 145.38, 50.0], ["M9", 145.38, 70.0],
    ["M9", 145.38, 90.0], ["M9", 145.38, 110.0], ["M9", 145.38, 130.0], ["M9", 156.18, 10.0], ["M9", 156.18, 30.0],
    ["M9", 156.18, 50.0], ["M9", 156.18, 70.0], ["M9", 156.18, 90.0], ["M9", 156.18, 110.0], ["M9", 156.18, 130.0],
    ["M9", 166.98, 50.0], ["M9", 166.98, 70.0], ["M9", 166.98, 90.0], ["M9", 166.98, 110.0], ["M9", 166.98, 130.0],
    ["M9", 177.78, 50.0], ["M9", 177.78, 70.0], ["M9", 177.78, 90.0], ["M9", 177.78, 110.0], ["M9", 177.78, 130.0],
    ["M9", 188.58, 50.0], ["M9", 188.58, 70.0], ["M9", 188.58, 90.0], ["M9", 188.58, 110.0], ["M9", 188.58, 130.0],
    ["M9", 199.38, 50.0], ["M9", 199.38, 70.0], ["M9", 199.38, 90.0], ["M9", 199.38, 110.0], ["M9", 199.38, 130.0],
    ["M9", 210.18, 50.0], ["M9", 210.18, 70.0], ["M9", 210.18, 90.0], ["M9", 210.18, 110.0], ["M9", 210.18, 130.0],
    ["M9", 220.98, 50.0], ["M9", 220.98, 70.0], ["M9", 220.98, 90.0], ["M9", 220.98, 110.0], ["M9", 220.98, 130.0],
]
sources.VSS = [
    ["M9", 2.28, 10.0], ["M9", 2.28, 30.0], ["M9", 2.28, 50.0], ["M9", 2.28, 70.0], ["M9", 2.28, 90.0],
    ["M9", 2.28, 110.0], ["M9", 2.28, 130.0], ["M9", 13.08, 10.0], ["M9", 13.08, 30.0], ["M9", 13.08, 50.0],
    ["M9", 13.08, 70.0], ["M9", 13.08, 90.0], ["M9", 13.08, 110.0], ["M9", 13.08, 130.0], ["M9", 23.88, 10.0],
    ["M9", 23.88, 30.0], ["M9", 23.88, 50.0], ["M9", 23.88, 70.0], ["M9", 23.88, 90.0], ["M9", 23.88, 110.0],
    ["M9", 23.88, 130.0], ["M9", 34.68, 10.0], ["M9", 34.68, 30.0], ["M9", 34.68, 50.0], ["M9", 34.68, 70.0],
    ["M9", 34.68, 90.0], ["M9", 34.68, 110.0], ["M9", 34.68, 130.0], ["M9", 45.48, 10.0], ["M9", 45.48, 30.0],
    ["M9", 45.48, 50.0], ["M9", 45.48, 70.0], ["M9", 45.48, 90.0], ["M9", 45.48, 110.0], ["M9", 45.48, 130.0],
    ["M9", 56.28, 10.0], ["M9", 56.28, 30.0], ["M9", 56.28, 50.0], ["M9", 56.28, 70.0], ["M9", 56.28, 90.0],
    ["M9", 56.28, 110.0], ["M9", 56.28, 130.0], ["M9", 67.08, 10.0], ["M9", 67.08, 30.0], ["M9", 67.08, 50.0],
    ["M9", 67.08, 70.0], ["M9", 67.08, 90.0], ["M9", 67.08, 110.0], ["M9", 67.08, 130.0], ["M9", 77.88, 10.0],
    ["M9", 77.88, 30.0], ["M9", 77.88, 50.0], ["M9", 77.88, 70.0], ["M9", 77.88, 90.0], ["M9", 77.88, 110.0],
    ["M9", 77.88, 130.0], ["M9", 88.68, 10.0], ["M9", 88.68, 30.0], ["M9", 88.68, 50.0], ["M9", 88.68, 70.0],
    ["M9", 88.68, 90.0], ["M9", 88.68, 110.0], ["M9", 88.68, 130.0], ["M9", 99.48, 10.0], ["M9", 99.48, 30.0],
    ["M9", 99.48, 50.0], ["M9", 99.48, 70.0], ["M9", 99.48, 90.0], ["M9", 99.48, 110.0], ["M9", 99.48, 130.0],
    ["M9", 110.28, 10.0], ["M9", 110.28, 30.0], ["M9", 110.28, 50.0], ["M9", 110.28, 70.0], ["M9", 110.28, 90.0],
    ["M9", 110.28, 110.0], ["M9", 110.28, 130.0], ["M9", 121.08, 10.0], ["M9", 121.08, 30.0], ["M9", 121.08, 50.0],
    ["M9", 121.08, 70.0], ["M9", 121.08, 90.0], ["M9", 121.08, 110.0], ["M9", 121.08, 130.0], ["M9", 131.88, 10.0],
    ["M9", 131.88, 30.0], ["M9", 131.88, 50.0], ["M9", 131.88, 70.0], ["M9", 131.88, 90.0], ["M9", 131.88, 110.0],
    ["M9", 131.88, 130.0], ["M9", 142.68, 10.0], ["M9", 142.68, 30.0], ["M9", 142.68, 50.0], ["M9", 142.68, 70.0],
    ["M9", 142.68, 90.0], ["M9", 142.68, 110.0], ["M9", 142.68, 130.0], ["M9", 153.48, 10.0], ["M9", 153.48, 30.0],
    ["M9", 153.48, 50.0], ["M9", 153.48, 70.0], ["M9", 153.48, 90.0], ["M9", 153.48, 110.0], ["M9", 153.48, 130.0],
    ["M9", 164.28, 10.0], ["M9", 164.28, 30.0], ["M9", 164.28, 50.0], ["M9", 164.28, 70.0], ["M9", 164.28, 90.0],
    ["M9", 164.28, 110.0], ["M9", 164.28, 130.0], ["M9", 175.08, 50.0], ["M9", 175.08, 70.0], ["M9", 175.08, 90.0],
    ["M9", 175.08, 110.0], ["M9", 175.08, 130.0], ["M9", 185.88, 50.0], ["M9", 185.88, 70.0], ["M9", 185.88, 90.0],
    ["M9", 185.88, 110.0], ["M9", 185.88, 130.0], ["M9", 196.68, 50.0], ["M9", 196.68, 70.0], ["M9", 196.68, 90.0],
    ["M9", 196.68, 110.0], ["M9", 196.68, 130.0], ["M9", 207.48, 50.0], ["M9", 207.48, 70.0], ["M9", 207.48, 90.0],
    ["M9", 207.48, 110.0], ["M9", 207.48, 130.0], ["M9", 218.28, 50.0], ["M9", 218.28, 70.0], ["M9", 218.28, 90.0],
    ["M9", 218.28, 110.0], ["M9", 218.28, 130.0],
]

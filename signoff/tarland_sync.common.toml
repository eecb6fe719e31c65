design = "design.json"

# DIRECTED RUNS
# The bench takes twelve runs, so the directed runs beyond them stand as a second bench of the
# same testbench. They count for coverage and mutants, not at a release.
[[extra_bench]]
top = "tarland_sync_tb"
files = ["tb/tarland_sync_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stream_count", "+test=partner_adjacent", "+test=settings_load",
            "+test=empty_header", "+test=header_size", "+test=core_reset_pulse"]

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
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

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

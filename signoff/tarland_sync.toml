include = "signoff/tarland_sync.limits.toml"
design = "design.json"

[files]
synth = "build/flow/base/synth/synth.v"
def = "build/flow/results/asap7/tarland_sync/base/6_final.def"
gds = "build/flow/results/asap7/tarland_sync/base/6_final.gds"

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
[[crossing]]
scheme = "synchroniser"
from = ["registers.config_side.cfg_up", "registers.config_side.cfg_idle", "registers.config_side.commit_toggle",
        "registers.config_side.clear_toggle", "registers.config_side.read_toggle"]
modes = ["func"]
reason = "link state and request toggles from cfg_clk, each through sync_2ff into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["registers.core_side.core_up", "registers.core_side.core_idle", "registers.core_side.commit_ack",
        "registers.core_side.clear_ack", "registers.core_side.read_ack"]
modes = ["func"]
reason = "link state and acknowledge toggles from core_clk, each through sync_2ff into cfg_clk"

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

# In shift mode every register loads its scan input and the reset pins bypass their
# synchronizers, so no crossing carries functional data.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "registers.config_side.*", "registers.core_side.*"]
modes = ["shift"]
reason = "scan shift: each chain stays on one clock, and the functional paths between the clocks are not selected"

# SCAN
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement; scan_enable low selects the functional data"

# POWER
[power]
mode = "func"

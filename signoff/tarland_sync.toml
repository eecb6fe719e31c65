include = "signoff/tarland_sync.limits.toml"
design = "design.json"

# The layout variant of the Makefile; -D variant=NAME judges another one.
[vars]
variant = "base"

[files]
synth = "build/flow/$variant/synth/synth.v"
def = "build/flow/results/asap7/tarland_sync/$variant/6_final.def"
gds = "build/flow/results/asap7/tarland_sync/$variant/6_final.gds"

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

# The register-by-register comparison from matched start states finds the CORDIC's registers
# differing, while the equivalence proof from reset (make equiv) shows the netlist equal to the
# RTL: synthesis has used states that the CORDIC pipeline never reaches after a reset.
[[retimed]]
registers = ["refine.u_cordic.*"]
reason = "proved equal to the RTL from reset by the project's equivalence check; the differences lie in states that no run from reset reaches"

# SCAN
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement; scan_enable low selects the functional data"

# POWER
# The parent's straps are taken to cross the M9 straps every 20 um, so each M9 strap is fed at
# those points. They follow the strap pitch of flow/pdn.tcl (10.8 um, VSS first at 3.08 um).
[power]
mode = "func"
sources.VDD = [
    ["M9", 6.28, 10.0], ["M9", 6.28, 30.0], ["M9", 6.28, 50.0], ["M9", 6.28, 70.0], ["M9", 6.28, 90.0],
    ["M9", 6.28, 110.0], ["M9", 6.28, 130.0], ["M9", 17.08, 10.0], ["M9", 17.08, 30.0], ["M9", 17.08, 50.0],
    ["M9", 17.08, 70.0], ["M9", 17.08, 90.0], ["M9", 17.08, 110.0], ["M9", 17.08, 130.0], ["M9", 27.88, 10.0],
    ["M9", 27.88, 30.0], ["M9", 27.88, 50.0], ["M9", 27.88, 70.0], ["M9", 27.88, 90.0], ["M9", 27.88, 110.0],
    ["M9", 27.88, 130.0], ["M9", 38.68, 10.0], ["M9", 38.68, 30.0], ["M9", 38.68, 50.0], ["M9", 38.68, 70.0],
    ["M9", 38.68, 90.0], ["M9", 38.68, 110.0], ["M9", 38.68, 130.0], ["M9", 49.48, 10.0], ["M9", 49.48, 30.0],
    ["M9", 49.48, 50.0], ["M9", 49.48, 70.0], ["M9", 49.48, 90.0], ["M9", 49.48, 110.0], ["M9", 49.48, 130.0],
    ["M9", 60.28, 10.0], ["M9", 60.28, 30.0], ["M9", 60.28, 50.0], ["M9", 60.28, 70.0], ["M9", 60.28, 90.0],
    ["M9", 60.28, 110.0], ["M9", 60.28, 130.0], ["M9", 71.08, 10.0], ["M9", 71.08, 30.0], ["M9", 71.08, 50.0],
    ["M9", 71.08, 70.0], ["M9", 71.08, 90.0], ["M9", 71.08, 110.0], ["M9", 71.08, 130.0], ["M9", 81.88, 10.0],
    ["M9", 81.88, 30.0], ["M9", 81.88, 50.0], ["M9", 81.88, 70.0], ["M9", 81.88, 90.0], ["M9", 81.88, 110.0],
    ["M9", 81.88, 130.0], ["M9", 92.68, 10.0], ["M9", 92.68, 30.0], ["M9", 92.68, 50.0], ["M9", 92.68, 70.0],
    ["M9", 92.68, 90.0], ["M9", 92.68, 110.0], ["M9", 92.68, 130.0], ["M9", 103.48, 10.0], ["M9", 103.48, 30.0],
    ["M9", 103.48, 50.0], ["M9", 103.48, 70.0], ["M9", 103.48, 90.0], ["M9", 103.48, 110.0], ["M9", 103.48, 130.0],
    ["M9", 114.28, 10.0], ["M9", 114.28, 30.0], ["M9", 114.28, 50.0], ["M9", 114.28, 70.0], ["M9", 114.28, 90.0],
    ["M9", 114.28, 110.0], ["M9", 114.28, 130.0], ["M9", 125.08, 10.0], ["M9", 125.08, 30.0], ["M9", 125.08, 50.0],
    ["M9", 125.08, 70.0], ["M9", 125.08, 90.0], ["M9", 125.08, 110.0], ["M9", 125.08, 130.0], ["M9", 135.88, 10.0],
    ["M9", 135.88, 30.0], ["M9", 135.88, 50.0], ["M9", 135.88, 70.0], ["M9", 135.88, 90.0], ["M9", 135.88, 110.0],
    ["M9", 135.88, 130.0], ["M9", 146.68, 10.0], ["M9", 146.68, 30.0], ["M9", 146.68, 50.0], ["M9", 146.68, 70.0],
    ["M9", 146.68, 90.0], ["M9", 146.68, 110.0], ["M9", 146.68, 130.0], ["M9", 157.48, 10.0], ["M9", 157.48, 30.0],
    ["M9", 157.48, 50.0], ["M9", 157.48, 70.0], ["M9", 157.48, 90.0], ["M9", 157.48, 110.0], ["M9", 157.48, 130.0],
    ["M9", 168.28, 50.0], ["M9", 168.28, 70.0], ["M9", 168.28, 90.0], ["M9", 168.28, 110.0], ["M9", 168.28, 130.0],
    ["M9", 179.08, 50.0], ["M9", 179.08, 70.0], ["M9", 179.08, 90.0], ["M9", 179.08, 110.0], ["M9", 179.08, 130.0],
    ["M9", 189.88, 50.0], ["M9", 189.88, 70.0], ["M9", 189.88, 90.0], ["M9", 189.88, 110.0], ["M9", 189.88, 130.0],
    ["M9", 200.68, 50.0], ["M9", 200.68, 70.0], ["M9", 200.68, 90.0], ["M9", 200.68, 110.0], ["M9", 200.68, 130.0],
    ["M9", 211.48, 50.0], ["M9", 211.48, 70.0], ["M9", 211.48, 90.0], ["M9", 211.48, 110.0], ["M9", 211.48, 130.0],
    ["M9", 222.28, 50.0], ["M9", 222.28, 70.0], ["M9", 222.28, 90.0], ["M9", 222.28, 110.0], ["M9", 222.28, 130.0],
]
sources.VSS = [
    ["M9", 3.08, 10.0], ["M9", 3.08, 30.0], ["M9", 3.08, 50.0], ["M9", 3.08, 70.0], ["M9", 3.08, 90.0],
    ["M9", 3.08, 110.0], ["M9", 3.08, 130.0], ["M9", 13.88, 10.0], ["M9", 13.88, 30.0], ["M9", 13.88, 50.0],
    ["M9", 13.88, 70.0], ["M9", 13.88, 90.0], ["M9", 13.88, 110.0], ["M9", 13.88, 130.0], ["M9", 24.68, 10.0],
    ["M9", 24.68, 30.0], ["M9", 24.68, 50.0], ["M9", 24.68, 70.0], ["M9", 24.68, 90.0], ["M9", 24.68, 110.0],
    ["M9", 24.68, 130.0], ["M9", 35.48, 10.0], ["M9", 35.48, 30.0], ["M9", 35.48, 50.0], ["M9", 35.48, 70.0],
    ["M9", 35.48, 90.0], ["M9", 35.48, 110.0], ["M9", 35.48, 130.0], ["M9", 46.28, 10.0], ["M9", 46.28, 30.0],
    ["M9", 46.28, 50.0], ["M9", 46.28, 70.0], ["M9", 46.28, 90.0], ["M9", 46.28, 110.0], ["M9", 46.28, 130.0],
    ["M9", 57.08, 10.0], ["M9", 57.08, 30.0], ["M9", 57.08, 50.0], ["M9", 57.08, 70.0], ["M9", 57.08, 90.0],
    ["M9", 57.08, 110.0], ["M9", 57.08, 130.0], ["M9", 67.88, 10.0], ["M9", 67.88, 30.0], ["M9", 67.88, 50.0],
    ["M9", 67.88, 70.0], ["M9", 67.88, 90.0], ["M9", 67.88, 110.0], ["M9", 67.88, 130.0], ["M9", 78.68, 10.0],
    ["M9", 78.68, 30.0], ["M9", 78.68, 50.0], ["M9", 78.68, 70.0], ["M9", 78.68, 90.0], ["M9", 78.68, 110.0],
    ["M9", 78.68, 130.0], ["M9", 89.48, 10.0], ["M9", 89.48, 30.0], ["M9", 89.48, 50.0], ["M9", 89.48, 70.0],
    ["M9", 89.48, 90.0], ["M9", 89.48, 110.0], ["M9", 89.48, 130.0], ["M9", 100.28, 10.0], ["M9", 100.28, 30.0],
    ["M9", 100.28, 50.0], ["M9", 100.28, 70.0], ["M9", 100.28, 90.0], ["M9", 100.28, 110.0], ["M9", 100.28, 130.0],
    ["M9", 111.08, 10.0], ["M9", 111.08, 30.0], ["M9", 111.08, 50.0], ["M9", 111.08, 70.0], ["M9", 111.08, 90.0],
    ["M9", 111.08, 110.0], ["M9", 111.08, 130.0], ["M9", 121.88, 10.0], ["M9", 121.88, 30.0], ["M9", 121.88, 50.0],
    ["M9", 121.88, 70.0], ["M9", 121.88, 90.0], ["M9", 121.88, 110.0], ["M9", 121.88, 130.0], ["M9", 132.68, 10.0],
    ["M9", 132.68, 30.0], ["M9", 132.68, 50.0], ["M9", 132.68, 70.0], ["M9", 132.68, 90.0], ["M9", 132.68, 110.0],
    ["M9", 132.68, 130.0], ["M9", 143.48, 10.0], ["M9", 143.48, 30.0], ["M9", 143.48, 50.0], ["M9", 143.48, 70.0],
    ["M9", 143.48, 90.0], ["M9", 143.48, 110.0], ["M9", 143.48, 130.0], ["M9", 154.28, 10.0], ["M9", 154.28, 30.0],
    ["M9", 154.28, 50.0], ["M9", 154.28, 70.0], ["M9", 154.28, 90.0], ["M9", 154.28, 110.0], ["M9", 154.28, 130.0],
    ["M9", 165.08, 10.0], ["M9", 165.08, 30.0], ["M9", 165.08, 50.0], ["M9", 165.08, 70.0], ["M9", 165.08, 90.0],
    ["M9", 165.08, 110.0], ["M9", 165.08, 130.0], ["M9", 175.88, 50.0], ["M9", 175.88, 70.0], ["M9", 175.88, 90.0],
    ["M9", 175.88, 110.0], ["M9", 175.88, 130.0], ["M9", 186.68, 50.0], ["M9", 186.68, 70.0], ["M9", 186.68, 90.0],
    ["M9", 186.68, 110.0], ["M9", 186.68, 130.0], ["M9", 197.48, 50.0], ["M9", 197.48, 70.0], ["M9", 197.48, 90.0],
    ["M9", 197.48, 110.0], ["M9", 197.48, 130.0], ["M9", 208.28, 50.0], ["M9", 208.28, 70.0], ["M9", 208.28, 90.0],
    ["M9", 208.28, 110.0], ["M9", 208.28, 130.0], ["M9", 219.08, 50.0], ["M9", 219.08, 70.0], ["M9", 219.08, 90.0],
    ["M9", 219.08, 110.0], ["M9", 219.08, 130.0],
]

include = ["signoff/tarland_sync.limits.toml", "signoff/tarland_sync.common.toml"]

# The layout variant of the Makefile; -D variant=NAME judges another one.
[vars]
variant = "base"

[files]
synth = "build/flow/$variant/synth/synth.v"
def = "build/flow/results/asap7/tarland_sync/$variant/6_final.def"
gds = "build/flow/results/asap7/tarland_sync/$variant/6_final.gds"

# PINS OF RELEASE 1.3
# The block drops into the chip top in place of release 1.3, so its ports, pins, pin order and
# outline are held to release 1.3's placement stage, which make signoff rebuilds from that
# release's commit.
[frozen]
start = "build/release-1.3/build/flow/base/export/placed.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout in release 1.3's ports, pins and outline, with spare cells, that the chip top takes in its place"

# TARGETS OF THIS RELEASE
# Power on the locked workload at TT: release 1.3's 33.823 mW with room for the spare registers,
# their clock buffers and leakage.
[[goal]]
figure = "power_mw"
max = 34.3

# Cell area: release 1.3's goal of 7,250 um2 plus the spare plan's 163 um2 (physical design notes,
# spare area and power).
[[goal]]
figure = "cell_area_um2"
max = 7413

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

# The chip top's flat timing reads hold a few ps worse than the block alone.
[[goal]]
figure = "hold_slack_ns"
min = 0.010

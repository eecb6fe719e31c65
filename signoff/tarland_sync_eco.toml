include = ["signoff/tarland_sync.limits.toml", "signoff/tarland_sync.common.toml"]

# The metal-only ECO rehearsal, made by make eco from the routed layout of the release. It keeps
# the release's synthesis, so equiv proves its netlist against the same synthesized one.
[vars]
variant = "eco"

[files]
synth = "build/flow/base/synth/synth.v"
def = "build/flow/results/asap7/tarland_sync/$variant/6_final.def"
gds = "build/flow/results/asap7/tarland_sync/$variant/6_final.gds"

# FROZEN LAYOUT
# Only the signal layers and their vias may change. Spares are reconnected where they stand, so
# the cells, their places, the fill and the clock tree are those of the release.
[frozen]
start = "build/flow/results/asap7/tarland_sync/base/6_final.def"
keep = ["base_layers", "logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only ECO on the spares of the routed layout of the release"

# TARGETS OF THE ECO
# No cell is added, removed, moved or resized. The rerouted nets are the eight that
# eco/metal_rehearsal.tcl states before the run: the split net, the spare buffer's output, the
# cloned gate's two inputs and its output, the clone's output, and the tie nets of the two
# clusters whose spares are taken.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 8
max = 8

# The change must keep the release's margins.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010

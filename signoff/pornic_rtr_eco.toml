include = ["signoff/pornic_rtr.limits.toml", "signoff/pornic_rtr.common.toml"]
design = "designs/pornic_rtr_eco.json"

# The patched RTL resynthesized, and the routed top after the ECO
[files]
synth = "build/eco/synth/pornic_rtr.v"
def = "build/eco/final/pornic_rtr.def"
gds = "build/eco/final/pornic_rtr.gds"

# The ECO starts from release 1.1's routed top and keeps its ports, pins,
# outline, clock tree and placement
[frozen]
start = "build/pornic_rtr/final/pornic_rtr.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_41107_", "_41108_", "_41109_", "_41110_", "_41111_", "_41112_"]
reason = "the six gates of release 1.1's injection ready compare that only the old cones of ready_held[0] and ready_held[1] used, removed when the patched cones took their place"

# ECO targets from the netlist compare: the patched cones of the two
# ready registers hold 48 cells on 93 nets, and the frozen cones 53 cells on
# 98 nets. The ECO adds at most the new cones, removes at most the old ones,
# reroutes at most the nets of both, and moves and resizes no cell of the
# released layout.
[[goal]]
figure = "cells_added"
max = 48

[[goal]]
figure = "cells_removed"
max = 53

[[goal]]
figure = "nets_rerouted"
max = 191

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

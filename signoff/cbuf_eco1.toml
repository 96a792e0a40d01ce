include = ["signoff/cbuf.limits.toml", "signoff/cbuf.common.toml"]
name = "cbuf_eco1"
design = "eco/design.json"

[files]
synth = "build/cbuf_eco1/synth/cbuf_synth.v"
def = "build/cbuf_eco1/final.def"
gds = "build/cbuf_eco1/final.gds"

# HAND-OFF ABSTRACTS
[[rebuilt]]
committed = "views/1.1/cbuf.lef"
built = "build/cbuf_eco1/handoff/cbuf.lef"

[[rebuilt]]
committed = "views/1.1/*.lib"
built = "build/cbuf_eco1/handoff/*.lib"

# FROZEN LAYOUT
# ECO 1 starts from the routed layout of release 1.0 and adds the fill FIFO's new register
# with three gates beside it.
[frozen]
start = "build/cbuf/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_fill_fifo.g_framing.peer_running*"]
reason = "the fix adds one register, which is a new sink of the NoC clock tree"

# GOALS OF THE CHANGE
# The fix needs one register and three gates, whose pins touch eight nets: four new ones,
# the core reset as the NoC side sees it, the hold register's output, the scan enable and the
# NoC clock leaf of the hold register. No placed cell may move.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8

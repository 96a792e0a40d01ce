include = ["signoff/cbuf_1200_compact.limits.toml", "signoff/cbuf.common.toml"]
name = "cbuf_1200_compact_eco2"
design = "eco/design.json"

# MODES
# The SDC files of the patched copy, which add the spare synchronizers of the fix to the
# crossings, take the clock periods from the level's design file.
[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/cbuf_func.sdc"]
vars = { DESIGN_FILE = "design.json" }

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/cbuf_shift.sdc"]
vars = { DESIGN_FILE = "design.json" }

# CROSSINGS OF THE FIX
# Each FIFO's NoC side hold register enters two spare flops of the core clock. The drain FIFO's
# register is a spare NoC flop, named by its output net.
[[crossing]]
scheme = "synchroniser"
from = ["u_fill_fifo.wr_clearing", "eco2_drain_rd_clearing_n"]
reason = "the NoC side's registered hold level of each FIFO, which the core side waits on; it changes only once a reset or a handshake level has been registered on the NoC side, and each enters a two-flop synchronizer of the core clock"

[files]
synth = "build/cbuf_1200_compact_eco2/synth/cbuf_synth.v"
def = "build/cbuf_1200_compact_eco2/final.def"
gds = "build/cbuf_1200_compact_eco2/final.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/3.1/cbuf_compact.lef"
built = "build/cbuf_1200_compact_eco2/handoff/cbuf_compact.lef"

[[rebuilt]]
committed = "views/3.1/*.lib"
built = "build/cbuf_1200_compact_eco2/handoff/*.lib"

[[rebuilt]]
committed = "views/3.1/*.sdc"
built = "build/cbuf_1200_compact_eco2/handoff/*.sdc"

[[rebuilt]]
committed = "views/3.1/cbuf_compact.v.gz"
built = "build/cbuf_1200_compact_eco2/handoff/cbuf_compact.v.gz"

[[rebuilt]]
committed = "views/3.1/cbuf_compact.gds.gz"
built = "build/cbuf_1200_compact_eco2/handoff/cbuf_compact.gds.gz"

# FROZEN LAYOUT
# ECO 2 starts from the routed layout of release 3.0 and connects spare cells of its base
# layers: no cell is added, removed, resized or moved, and the clock tree keeps its sinks.
[frozen]
start = "build/cbuf_1200_compact/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "a metal-only fix, made with spare cells of the frozen base layers"

# GOALS OF THE CHANGE
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

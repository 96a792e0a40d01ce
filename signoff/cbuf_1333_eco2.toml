include = ["signoff/cbuf_1333.limits.toml", "signoff/cbuf.common.toml"]
name = "cbuf_1333_eco2"
design = "eco/design_1333.json"

# MODES
# The SDC files of the patched copy, which add the spare synchronizers of the fix to the
# crossings, take the clock periods from the level's design file.
[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/cbuf_func.sdc"]
vars = { DESIGN_FILE = "design_1333.json" }

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/cbuf_1333_shift.sdc"]
vars = { DESIGN_FILE = "design_1333.json" }

# SCAN ENABLE
# As in release 4.1: the crossing search holds the inserted scan enable at 0 in every mode, so
# this entry matches no crossing and stands in the pending list with the own check that takes
# its place.
[[crossing]]
scheme = "other"
from = ["scan_en"]
modes = ["shift"]
reason = "in scan shift scan_en is timed as a port against the budget of each clock, since it reaches the scan flops and clock gates of both; both clocks run at 10 ns and it changes only between shifting and capture"

# CROSSINGS OF THE FIX
# Each FIFO's NoC side hold register enters two spare flops of the core clock. The drain FIFO's
# register is a spare NoC flop, named by its output net.
[[crossing]]
scheme = "synchroniser"
from = ["u_fill_fifo.wr_clearing", "eco2_drain_rd_clearing_n"]
reason = "the NoC side's registered hold level of each FIFO, which the core side waits on; it changes only once a reset or a handshake level has been registered on the NoC side, and each enters a two-flop synchronizer of the core clock"

[files]
synth = "build/cbuf_1333_eco2/synth/cbuf_synth.v"
def = "build/cbuf_1333_eco2/final.def"
gds = "build/cbuf_1333_eco2/final.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/4.2/cbuf.lef"
built = "build/cbuf_1333_eco2/handoff/cbuf.lef"

[[rebuilt]]
committed = "views/4.2/*.lib"
built = "build/cbuf_1333_eco2/handoff/*.lib"

[[rebuilt]]
committed = "views/4.2/*.sdc"
built = "build/cbuf_1333_eco2/handoff/*.sdc"

[[rebuilt]]
committed = "views/4.2/cbuf.v.gz"
built = "build/cbuf_1333_eco2/handoff/cbuf.v.gz"

[[rebuilt]]
committed = "views/4.2/cbuf.gds.gz"
built = "build/cbuf_1333_eco2/handoff/cbuf.gds.gz"

# FROZEN LAYOUT
# ECO 2 starts from the routed layout of release 4.1 and connects spare cells of its base
# layers: no cell is added, removed, resized or moved, and the clock tree keeps its sinks.
[frozen]
start = "build/cbuf_1333/final.def"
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

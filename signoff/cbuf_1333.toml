include = ["signoff/cbuf_1333.limits.toml", "signoff/cbuf.common.toml"]
design = "design_1333.json"

# MODES
# The SDC files take the clock periods from the level's design file.
[[mode]]
name = "func"
sdc = ["constraints/cbuf_func.sdc"]
vars = { DESIGN_FILE = "design_1333.json" }

[[mode]]
name = "shift"
sdc = ["constraints/cbuf_1333_shift.sdc"]
vars = { DESIGN_FILE = "design_1333.json" }

# SCAN ENABLE
# The grade leaves scan_en free in shift, where it reaches both clocks' registers. The crossing
# search holds the inserted scan enable at 0 in every mode, so this entry matches no crossing
# and stands in the pending list with the own check that takes its place.
[[crossing]]
scheme = "other"
from = ["scan_en"]
modes = ["shift"]
reason = "in scan shift scan_en is timed as a port against the budget of each clock, since it reaches the scan flops and clock gates of both; both clocks run at 10 ns and it changes only between shifting and capture"

[files]
synth = "build/cbuf_1333/synth/cbuf_synth.v"
def = "build/cbuf_1333/final.def"
gds = "build/cbuf_1333/final.gds"

# HAND-OFF VIEWS
# Release 4.1's abstract, timing models, hand-off SDC, netlist and GDS under the cell name cbuf.
[[rebuilt]]
committed = "views/4.1/cbuf.lef"
built = "build/cbuf_1333/handoff/cbuf.lef"

[[rebuilt]]
committed = "views/4.1/*.lib"
built = "build/cbuf_1333/handoff/*.lib"

[[rebuilt]]
committed = "views/4.1/*.sdc"
built = "build/cbuf_1333/handoff/*.sdc"

[[rebuilt]]
committed = "views/4.1/cbuf.v.gz"
built = "build/cbuf_1333/handoff/cbuf.v.gz"

[[rebuilt]]
committed = "views/4.1/cbuf.gds.gz"
built = "build/cbuf_1333/handoff/cbuf.gds.gz"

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

# The grade's shift SDC leaves scan_en free and times it against both clocks, so it is a
# synchronous input there. The crossing search holds it at 0 as the inserted scan enable and
# finds no crossing from it, so it has no [[crossing]] entry.

[files]
synth = "build/cbuf_1333/synth/cbuf_synth.v"
def = "build/cbuf_1333/final.def"
gds = "build/cbuf_1333/final.gds"

# HAND-OFF VIEWS
# Release 4.0's abstract, timing models, hand-off SDC, netlist and GDS under the cell name cbuf.
[[rebuilt]]
committed = "views/4.0/cbuf.lef"
built = "build/cbuf_1333/handoff/cbuf.lef"

[[rebuilt]]
committed = "views/4.0/*.lib"
built = "build/cbuf_1333/handoff/*.lib"

[[rebuilt]]
committed = "views/4.0/*.sdc"
built = "build/cbuf_1333/handoff/*.sdc"

[[rebuilt]]
committed = "views/4.0/cbuf.v.gz"
built = "build/cbuf_1333/handoff/cbuf.v.gz"

[[rebuilt]]
committed = "views/4.0/cbuf.gds.gz"
built = "build/cbuf_1333/handoff/cbuf.gds.gz"

include = ["signoff/cbuf_1200_compact.limits.toml", "signoff/cbuf.common.toml"]
design = "design.json"

# MODES
# The SDC files take the clock periods from the level's design file.
[[mode]]
name = "func"
sdc = ["constraints/cbuf_func.sdc"]
vars = { DESIGN_FILE = "design.json" }

[[mode]]
name = "shift"
sdc = ["constraints/cbuf_shift.sdc"]
vars = { DESIGN_FILE = "design.json" }

[files]
synth = "build/cbuf_1200_compact/synth/cbuf_synth.v"
def = "build/cbuf_1200_compact/final.def"
gds = "build/cbuf_1200_compact/final.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/3.0/cbuf_compact.lef"
built = "build/cbuf_1200_compact/handoff/cbuf_compact.lef"

[[rebuilt]]
committed = "views/3.0/*.lib"
built = "build/cbuf_1200_compact/handoff/*.lib"

# Release 3.0.1 reissued the hand-off SDC pair with its periods as numbers.
[[rebuilt]]
committed = "views/3.0.1/*.sdc"
built = "build/cbuf_1200_compact/handoff/*.sdc"

[[rebuilt]]
committed = "views/3.0/cbuf_compact.v.gz"
built = "build/cbuf_1200_compact/handoff/cbuf_compact.v.gz"

[[rebuilt]]
committed = "views/3.0/cbuf_compact.gds.gz"
built = "build/cbuf_1200_compact/handoff/cbuf_compact.gds.gz"

include = ["signoff/cbuf_1200.limits.toml", "signoff/cbuf.common.toml"]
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
synth = "build/cbuf/synth/cbuf_synth.v"
def = "build/cbuf/final.def"
gds = "build/cbuf/final.gds"

# HAND-OFF ABSTRACTS
[[rebuilt]]
committed = "views/2.2/cbuf.lef"
built = "build/cbuf/handoff/cbuf.lef"

[[rebuilt]]
committed = "views/2.2/*.lib"
built = "build/cbuf/handoff/*.lib"

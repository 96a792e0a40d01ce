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
sdc = ["constraints/cbuf_shift.sdc"]
vars = { DESIGN_FILE = "design_1333.json" }

[files]
synth = "build/cbuf_1333/synth/cbuf_synth.v"
def = "build/cbuf_1333/final.def"
gds = "build/cbuf_1333/final.gds"

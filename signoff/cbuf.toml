include = ["signoff/cbuf.limits.toml", "signoff/cbuf.common.toml"]
design = "design.json"

[files]
synth = "build/cbuf/synth/cbuf_synth.v"
def = "build/cbuf/final.def"
gds = "build/cbuf/final.gds"

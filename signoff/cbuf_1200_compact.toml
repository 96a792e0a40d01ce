include = ["signoff/cbuf_1200_compact.limits.toml", "signoff/cbuf.common.toml"]
design = "design.json"

[files]
synth = "build/cbuf_1200_compact/synth/cbuf_synth.v"
def = "build/cbuf_1200_compact/final.def"
gds = "build/cbuf_1200_compact/final.gds"

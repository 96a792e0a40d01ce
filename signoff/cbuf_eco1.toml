include = ["signoff/cbuf.limits.toml", "signoff/cbuf.common.toml"]
name = "cbuf_eco1"
design = "eco/design.json"

[files]
synth = "build/cbuf_eco1/synth/cbuf_synth.v"
def = "build/cbuf_eco1/final.def"
gds = "build/cbuf_eco1/final.gds"

# FROZEN LAYOUT
# ECO 1 starts from the routed layout of release 1.0 and adds the fill FIFO's new register
# with three gates beside it.
[frozen]
start = "build/cbuf/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_fill_fifo.g_framing.peer_running*"]
reason = "the fix adds one register, which is a new sink of the NoC clock tree"

BUILD ?= build/cbuf_1200_compact
SIGNOFF_CONFIG = signoff/cbuf_1200_compact.toml
LEVEL_TARGETS = levels/cbuf_1200_compact.tcl
LEVEL_SETTINGS = levels/cbuf_1200_compact.tcl
RELEASE = 3.0
CELL_NAME = cbuf_compact

# OWN CHECKS
LEVEL_CI_CHECKS =
LEVEL_SIGNOFF_CHECKS =

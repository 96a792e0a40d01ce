BUILD ?= build/cbuf_1200_compact
DESIGN_FILE = design.json
SIGNOFF_CONFIG = signoff/cbuf_1200_compact.toml
LEVEL_TARGETS = levels/cbuf_1200_compact.tcl
LEVEL_SETTINGS = levels/cbuf_1200_compact.tcl
RELEASE = 3.0
# The hand-off SDC pair was reissued with its periods as numbers, the layout and other views unchanged.
SDC_RELEASE = 3.0.1
CELL_NAME = cbuf_compact

# OWN CHECKS
# The layout must equal release 3.0's. The benches of its core period run with cbuf_1200.
LEVEL_CI_CHECKS = layout-sums-placed
LEVEL_SIGNOFF_CHECKS = layout-sums-final

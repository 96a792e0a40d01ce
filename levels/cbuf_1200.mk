BUILD ?= build/cbuf
DESIGN_FILE = design.json
SIGNOFF_CONFIG = signoff/cbuf_1200.toml
LEVEL_TARGETS = levels/cbuf_1200.tcl
LEVEL_SETTINGS =
RELEASE = 2.2
CELL_NAME = cbuf

# OWN CHECKS
# The checks of the RTL and benches run with this level. The layout must equal release 2.2's.
LEVEL_CI_CHECKS = layout-sums-placed layout-sums-fault
LEVEL_SIGNOFF_CHECKS = test reset-seeds spacing-sweep layout-sums-final

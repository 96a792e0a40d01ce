BUILD ?= build/cbuf_1333
DESIGN_FILE = design_1333.json
SIGNOFF_CONFIG = signoff/cbuf_1333.toml
LEVEL_TARGETS = levels/cbuf_1333.tcl
LEVEL_SETTINGS = levels/cbuf_1333.tcl
RELEASE = 4.1
CELL_NAME = cbuf
# The grade drops into release 2.2's place: its abstract must keep release 2.2's outline and pins.
PIN_COMPAT_REFERENCE = views/2.2/cbuf.lef
# The grade times scan_en in shift, against both clocks, where the 1.2 GHz levels hold it.
LEVEL_SHIFT_SDC = constraints/cbuf_1333_shift.sdc
SCAN_EN_TIMED = 1

# OWN CHECKS
# The benches and reset seeds at the grade's core period of 0.750 ns. The layout must equal
# release 4.1's, which supersedes release 4.0.
LEVEL_CI_CHECKS = layout-sums-placed
LEVEL_SIGNOFF_CHECKS = test reset-seeds spacing-sweep layout-sums-final

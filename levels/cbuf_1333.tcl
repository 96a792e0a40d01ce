# OUTLINE TARGETS
# Release 2.2's outline, which the grade keeps so that it drops into release 2.2's place: 52%
# starting utilization (cells, taps and macros over the core) at a core height of 1.5 times the
# width, with the supply ring in the margin.
set level_name cbuf_1333
set die_area_max 28700.0
set utilization_target 52.0
set utilization_tolerance 2.0
set aspect_min 1.48
set aspect_max 1.52
set ring_margin 4.32
set macro_halo 2.0

# KEEP-OUT
# A square of a fifth of the die height at the die's northeast corner, ring margin included.
set keepout_share 0.2
set keepout_side ""

# SPARE CELLS
# The grade's cover is set from its own timing after the tree: every register endpoint under
# 100 ps there had under 163 ps at placement, so the plan takes endpoints up to 170 ps of
# placement slack, and places a cluster within 8 um of each, as the derivative does.
set spare_endpoint_slack 170
set spare_endpoint_reach 8.0
# At 0.750 ns the release path from core_rst_n into the core reset synchronizer keeps 67 ps after
# the tree, and core_reset_noc_seen_n 82 ps, but neither shows at placement, whose port budgets
# count from an ideal clock. The reset synchronizers and that register are therefore named.
set spare_named_endpoints {u_core_reset.* u_noc_reset.* u_core_reset_noc.* core_reset_noc_seen_n*}

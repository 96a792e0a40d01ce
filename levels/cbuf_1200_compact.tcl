# OUTLINE TARGETS
set level_name cbuf_1200_compact
set die_area_max 25800.0
set utilization_target 59.0
set utilization_tolerance 2.0
set aspect_min 1.3
set aspect_max 1.6
set ring_margin 4.32
set macro_halo 2.0

# KEEP-OUT
# The SoC's process and thermal monitor keeps its 41.04 um square at the northeast corner.
set keepout_share ""
set keepout_side 41.04

# OUTLINE
# 651 rows of core, the least that holds a four-high stack at a 43.2 um pitch with its end
# halos, at release 2.2's width.
set core_sites 2427
set core_rows 651

# COLUMNS AND STACKS
# The base, delta and index macros of lane i stand at 6.48 + 43.2 i um, lane 0 southmost.
# Buffer A's stack ends one halo below the core edge, buffer B's 2 um below the keep-out.
set shares {west 14.0 lane 25.6 gap 3.3 act 35.6}
set macro_lane_pitch 43.2
set macro_lane_bottom 6.48
set stack_tops {0 core 1 keepout}

# SUPPLY GRID
# The west edges of the ten M9 strap groups, in um from the die's origin.
set strap_groups {7.584 19.270 30.993 41.335 55.472 75.236 89.0 100.005 112.4065 124.808}

# SPARE CELLS
# The tree costs some of the derivative's compressor and decompressor endpoints over 20 ps,
# so the plan takes endpoints up to 140 ps of placement slack.
set spare_endpoint_slack 140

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
# 682 rows of core, and the widest die on the site grid under the cap.
set core_sites 2318
set core_rows 682

# COLUMNS AND STACKS
# The base, delta and index macros of lane i stand at 12.96 + 43.2 i um, lane 0 southmost,
# the highest places that keep their top halos in the core. Buffer A's stack ends one halo
# below the core edge, buffer B's 2 um below the keep-out.
set shares {west 14.0 lane 25.6 gap 3.3 act 35.6}
set macro_lane_pitch 43.2
set macro_lane_bottom 12.96
set stack_tops {0 core 1 keepout}

# SUPPLY GRID
# The west edges of the ten M9 strap groups, in um from the die's origin: one centred in the
# west strip, the base column, the lane channel, the delta column, the index column, buffer A
# and buffer B, and three across the activation channel, as in release 2.2.
set strap_groups {7.07 18.19 28.96 38.32 52.45 72.0 85.0 95.6 106.2 118.92}

# SPARE CELLS
# The derivative's taller tree and its hold repair cost some endpoints about 70 ps of setup
# (the fill FIFO's wr_ready from 131 to 64 ps), and later stages move cells a few um, so the
# plan takes endpoints up to 170 ps of placement slack and places a cluster within 8 um of each.
set spare_endpoint_slack 170
set spare_endpoint_reach 8.0

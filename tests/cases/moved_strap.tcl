# RELEASE 2.2 WITH ONE SETTING CHANGED
# The group at 87.6205 um moves east by one M9 track, 0.08 um. The strap writer snaps a
# shorter move back to the same track.
set strap_groups {7.584 19.270 30.993 41.335 55.472 75.236 87.7005 100.005 112.4065 124.808}

# OUTLINE
# At 5.714 ns repair adds about 500 buffers and resizes 3,400 cells in the
# strip, whose rows were already 93% full. The 7 mm2 of the die plan leave
# 21 um of height over the 150 MHz outline. With all of it in the strip,
# the global route still ended over in the north margin beside the
# feedthrough's first stage on every seed, so each margin takes 3 um of it
# and gains a row.
set strip 400.0
set edge_margin 25.0

# SPARE CELLS
# In the taller strip the three lines stand 133 um apart, and at a pitch of
# 170 um the registers at the strip's edges needed 18 groups of their own
# (2.1% of the cells). Groups 160 um apart on the lines reach them. The
# placer's reach is kept 2 um short, since the floorplan check measures to
# the group's nearest free cell rather than its centre.
set spare_pitch 160.0
set spare_reach 98.0

# PLACEMENT
# At 5.714 ns seeds 1, 2 and 3 gave 0, 0 and 0 tracks over.
set place_seed [flow_env FLOW_PLACE_SEED 1]

# OUTLINE
# At 5.714 ns repair adds about 500 buffers and resizes 3,400 cells in the
# strip, whose rows were already 93% full. The 7 mm2 of the die plan leave
# 21 um of height over release 1.3's outline, and the strip takes 20 of it.
set strip 406.0

# PLACEMENT
set place_seed [flow_env FLOW_PLACE_SEED $place_seed]

# PLACEMENT
# At 5.714 ns an SRAM read fails by 0.36 ns on an ideal clock, so placement
# and repair pulled the capture wires together under bank 0 and buffered
# them, and the global route ended one track over there. The tree's lead
# meets those reads, and placement now assumes its lower bound.
set placement_sram_lead 0.55

# At 5.714 ns the queue's read multiplexer does not crowd, and the padding
# raised the global route to three tracks over by the gap under bank 0.
set read_mux_sites 0

# FLOORPLAN
set die_area {0 0 1440 965}
set core_area {4.8 3.78 1435.2 956.34}
set site CoreSite

# Three rows of SRAMs stand at the north edge, row 1 outermost, each with a
# band of write and capture registers under it. The full row is the
# northernmost because no other row's nets need to pass it.
set bank_master RM_IHPSG13_1P_256x48_c2_bm_bist
set tap_store_master RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_rows {
    {bank4 tap_store}
    {bank2 bank3}
    {bank0 bank1}
}
set row_sides {24.48 60.0 60.0}             ;# west of the first and east of the last macro of each row
set band 50.0                               ;# registers under each macro row
set macro_halo_x 5.0                        ;# rows cut beside each macro
set macro_halo_y 2.0                        ;# and above and below it
set upper_density 0                         ;# placer's density over the bands and gaps above the lowest row, percent

# PINS
set pin_layer Metal4
set pin_pitch 1.92                          ;# four Metal4 tracks
set pin_group_gap 9.6
set clock_pin_x 1430.4                      ;# south-east corner, next to the die centre

# POWER
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_grid_halo 1.0                      ;# inside the cut rows, so the next rail gets its vias

# ROUTING LAYERS
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# SCAN
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains 8
set lockup_latch sg13g2_dllrq_1
set tie_high sg13g2_tiehi

# PLACEMENT
set place_density 0.62
set placement_sram_lead 0                   ;# ns of SRAM clock lead that placement assumes
# At 6.666 ns the search queue's read multiplexer (65 AOI22 and 16 NAND4 in
# 60 x 70 um by the south-east corner) read 101% of what detailed routing can
# fill. One free site beside each of its cells brings that corner under 99%.
set read_mux_registers {u_search_control.g_entry*}
set read_mux_sites 1
set tie_separation 1.0
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SPARE CELLS
# Every group holds a register with a read mux for a new status or control
# bit, and gates for an inverted, gated or changed control or comparison. A
# NAND2 or NOR2 with its inputs joined serves as an inverter, and two in
# series as a buffer. A pitch of 170 um along lines 147 um apart reaches
# 98 um from every point.
set spare_kinds {
    {mixed {sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_nand2_1 sg13g2_nor2_1}}
}
set spare_pitch 170.0
set spare_line_pitch 147.0
set spare_reach 100.0
set spare_line_width 25.0                   ;# a group takes one or two rows
set tie_low sg13g2_tielo
set fanout_limit 8                          ;# the Liberty limit, tie cells too

# CLOCK TREE
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8                    ;# the Liberty fanout limit binds the tree too
set clock_cluster_diameter 100
set clock_max_skew 0.15
set sram_clock_lead 0.65                    ;# SRAM clock pins ahead of the register leaves
# The eco stage moves a tap only where the extracted lead leaves the plan's
# 0.5 to 0.8 ns. Its distance model does not see the feed wire's way round
# the macro rows, and inside that range it moved bank 4 to a tap 0.3 ns late.
set sram_clock_tolerance 0.15
set sram_clock_buffer sg13g2_buf_4
set sram_clock_buffer_delay 0.21            ;# the feed buffer and the SRAM's own buffer
set sram_clock_feed_delay 0.0004            ;# ns a micron of wire from the feed buffer
set sram_clock_tries 40                     ;# taps tried for each SRAM
set sram_clock_feed sg13g2_buf_16           ;# drives the wire from the tap to the SRAM buffer
set sram_clock_feed_layers Metal4-Metal5     ;# that wire's layers, over the SRAMs
set hold_margin 0.1

# ROUTING
# The lighter Metal2 and Metal3 adjustments keep room for the wires that pass
# the macro rows and run along the bands to the gaps; the trial route at
# placement uses them too. In the band under the lowest macro row, by the
# gap, the global route at 0.15 on Metal5 filled that band past what detailed
# routing can fill and left Metal3 edges over. With Metal5 at 0.3 and Metal3
# at 0.15 every area stays at or under 100%.
set route_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.15 Metal5 0.3}

# The capture wires of all five banks meet the broadcast registers west of
# the gap, and one gcell edge there takes 23 horizontal wires against an
# adjusted capacity of 22. The flow lets that one track stand, and the
# detailed route must still end clean.
set global_route_overflow_limit 1           ;# tracks over the adjusted capacity
set detailed_route_iterations 16             ;# a route that has not closed by then will not
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set antenna_diode sg13g2_antennanp
set antenna_gates {}                        ;# {instance pin} that get a diode in a last round

# OUTLINE
# The die is built around the partition abstract: two columns of partitions
# with the clock channel between them and the side margins outside, two rows
# with the central strip between them and the edge margins outside.
set channel 40.0                            ;# track budget below
set side_margin 10.0
# The edge margins hold the feedthrough's first and last stages, the AXI
# port registers and their buffers, and were about 30% full at 30 um, while
# the strip's rows were 84% full. At 22 um each margin keeps three rows; at
# 20 um the south margin's two rows were cut away with the partitions' halo
# and the feedthrough's last stage found no room. The 16 um go to the strip.
set strip 386.0
set edge_margin 22.0
set core_inset 1.0                          ;# keeps the outer rails on the die
set site CoreSite
set row_height 3.78
set column_pitch 0.48                       ;# vertical layers, Metal2 and Metal4

# Channel track budget, per partition row. Metal2 and Metal4 give 83 tracks
# each across the 40 um, and the via stacks of the TopMetal1 supply pair take
# about 12 of each, which leaves 142. The channel carries the clk and aclk
# trunks at double spacing (6 tracks), the two raw resets (2), the trunks of
# the reset, scan enable and test mode trees to the margins (4), and the
# eight scan inputs on their way to group 0 (8). That makes 20 tracks. The
# scan outputs leave from the south margin beside their pins. In the south
# row the AXI bits next to the channel may take part of the rest.

# MACROS
set group_master bsync_group
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
# Rows stop 5 um short of every macro. At 2 um the first row above the gate
# schedule SRAM left 520 NW.b1 markers (PWell under 1.8 um between its N-well
# and the SRAM's) along the SRAM's top edge.
set macro_halo 5.0
set sram_end_room 60.0                      ;# west and east port registers beside the SRAMs

# PINS
set edge_pin_layer TopMetal1
set edge_pin_length 3.28
set channel_pin_inset 4.0                   ;# clear of the channel's rows
set strip_pin_inset 5.0
set gcell 7.2                               ;# the global route's grid, 15 Metal2 tracks
set channel_pin_clearance 14.4              ;# two gcells between the AXI pins and the channel
# The AXI bits cross the south partition row on TopMetal1, one in a gcell
# column. With every column of the band taken, one more wire that the global
# route moved into it read 111% of what detailed routing can fill, so the
# band leaves one column free after every three. The feedthrough has too few
# columns for that.
set crossing_run 3

# POWER
set rail_width 0.44
set strap_width 2.2                         ;# TopMetal1, in VDD and VSS pairs
set strap_spacing 5.0
set strap_pitch 75.6
set top_strap_width 7.5                     ;# TopMetal2, in VDD and VSS pairs; a pair fits a 22 um margin
set top_strap_spacing 5.0
set top_strap_pair_pitch 100.0              ;# rounded to fit the margins and the strip
set sram_strap_width 2.0
set sram_strap_pitch 12.0

# ROUTING LAYERS
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
# The strip is routed harder than a partition: at 0.65 on Metal2 and 0.5 on
# Metal3 its global route overflowed by 52,000 tracks. At 0.3 on Metal3 the
# strip's horizontal wires past the SRAMs' inner ends still overflowed.
# At 0.2 on Metal3 and 0.15 on Metal5 the global route filled the strip's
# logic clusters to its adjusted capacity, which is more than detailed
# routing can fill there (tightest area 106 to 111% on three placement
# seeds). At 0.35 and 0.3 it spreads those wires: 100% on all three.
set route_adjustments {Metal2 0.3 Metal3 0.35 Metal4 0.15 Metal5 0.3 TopMetal1 0.0}

# The channel takes the layers' own adjustments. A region adjustment of 0.3
# on its Metal2 and Metal4 (release 1.2), once set to keep the AXI bits out,
# ended inside the gcell rows at the channel's foot and mouth, which the
# global route then counted as full (15 of 15 Metal2 tracks at the mouth,
# 3 to 10 without it), and the route overflowed there. The AXI bus now keeps
# to its own layers (below).

# Over the strip SRAMs only Metal5, between the SRAM grid's straps, and
# TopMetal1 are free. With the global route taking them at the strip's rate,
# detailed routing left 92 shorts and spacing faults over the estimate store
# and the gate schedule, so the global route sees half of both there.
set sram_route_adjustment 0.5

# The AXI bus crosses the south partition row on TopMetal1, as the plan has
# it. Its port registers stand at the strip's south edge beside the channel,
# and the global route took some bits straight up the channel's Metal2 and
# Metal4 instead, where they overflowed its foot and its mouth. The bus nets,
# from each pin through its port buffers, keep to Metal5 and TopMetal1, where
# the router has a step for it.
set crossing_ports {s_axi_*}
set crossing_layers Metal5-TopMetal1

# The nets of the ports that match patterns, each followed through the
# buffers on its way to or from the logic.
proc port_buffer_nets {patterns} {
    set block [ord::get_db_block]
    set nets {}
    foreach port [get_ports $patterns] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        while {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
            set next "NULL"
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[string match *_buf_* [[$inst getMaster] getName]] && [llength [$net getITerms]] <= 2} {
                    set other [$inst findITerm [expr {[$iterm isInputSignal] ? "X" : "A"}]]
                    set next [$other getNet]
                }
            }
            set net $next
        }
    }
    return $nets
}

proc adjust_routing {} {
    foreach {layer adjustment} $::route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    flow_hook net_layers [port_buffer_nets $::crossing_ports] $::crossing_layers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} {
            continue
        }
        set sram [$inst getBBox]
        set box [lmap value [list [$sram xMin] [$sram yMin] [$sram xMax] [$sram yMax]] {expr {double($value) / $dbu}}]
        foreach layer {Metal5 TopMetal1} {
            set_global_routing_region_adjustment $box -layer $layer -adjustment $::sram_route_adjustment
        }
    }
}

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
set place_density 0.6
# The place stage's legalizing searches at most 50 um up or down. The strip's
# top rows fill up with the feedthrough's centre stage, and the wider search
# sent registers from there across a partition row into the north margin,
# 1 mm off.
set legalize_displacement {500 50}   ;# um across, um up or down
set placement_sram_lead 0                   ;# ns of SRAM clock lead that placement assumes
# The uplink gain table's select gates (AOI22, NAND4) pack the strip beside
# the switching points' gain registers: without free sites the global route
# read 111% of what detailed routing can fill there and ended two tracks
# over. One free site beside each spreads them.
set placement_padding {{sg13g2_a22oi_1 sg13g2_nand4_1} 1}
# The bits from the capture registers along each strip SRAM turn round its
# inner end. With the loop of release 2.2 packed over the estimate store's
# end, the global route ended two tracks over there; a soft blockage 150 um
# along the SRAM, 30 um beyond its end and 30 um above it keeps those tracks.
set sram_corner_keepout {150.0 30.0 30.0}   ;# um along the SRAM, beyond its end, above it

# The global route's overflow follows the placement's draw, so the top is
# routed on seeds 1, 2 and 3 and laid out with one that ends within the
# adjusted capacity: at 6.666 ns seeds 1, 2 and 3 gave 2, 0 and 5 tracks
# over. The route stage stops on any track over (below).
set place_seed [flow_env FLOW_PLACE_SEED 2]
set fanout_limit 8                           ;# the Liberty limit
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}   ;# by level, leaves first
set tree_hub_buffer sg13g2_buf_16
set crossing_buffer sg13g2_buf_16
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SPARE CELLS
# The partition's groups, with three lines through the strip (129 um apart,
# 170 um pitch, 92 um reach) and one along the north and south margins.
set spare_kinds {
    {mixed {sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_nand2_1 sg13g2_nor2_1}}
}
set spare_pitch 170.0
set spare_strip_lines 3
set spare_reach 100.0
set spare_line_width 25.0                   ;# a group takes one or two rows
set tie_low sg13g2_tielo

# CLOCK TREE
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8                    ;# the Liberty fanout limit binds the tree too
set clock_cluster_diameter 100
set clock_max_skew 0.15
set sram_master_pin A_CLK
set sram_clock_lead 0.65                    ;# SRAM clock pins ahead of the register leaves
set sram_clock_tolerance 0.1                ;# 0.55 to 0.75 ns, inside the plan's 0.5 to 0.8 ns
set sram_clock_buffer sg13g2_buf_4
set sram_clock_buffer_delay 0.35            ;# the SRAM's own buffer and the wire to it

# The partition's mean register clock arrival at the slow corner, as its
# views stage measured it, sets how far ahead its clock pin is fed.
set partition_clock_file [open $::env(FLOW_BLOCK_CLOCK)]
if {![regexp {^clk\s+([0-9.]+)} [read $partition_clock_file] -> partition_clock_latency]} {
    error "setup: no clk latency in $::env(FLOW_BLOCK_CLOCK)"
}
close $partition_clock_file

set partition_clock_buffer sg13g2_buf_8
set axi_clock_delay_cell sg13g2_dlygate4sd1_1
set axi_clock_tolerance 0.05
set hold_margin 0.1

# ROUTING
set global_route_overflow_limit 0           ;# tracks over the adjusted capacity
set detailed_route_iterations 16             ;# a route that has not closed by then will not
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set antenna_diode sg13g2_antennanp
set antenna_gates {}                        ;# {instance pin} that get a diode in a last round

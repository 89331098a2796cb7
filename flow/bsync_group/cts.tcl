set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# SRAM read data arrives 5.2 ns after the clock, so the SRAMs take their clock
# ahead of the register leaves. Their pins leave the net while the tree is
# built and are joined to an earlier point of it afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm A_CLK]
        lappend sram_pins $pin
        $pin disconnect
    }
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[flow_hook clock_tree_arguments]
repair_clock_nets
set ::clock_tree_built 1
flow_read_constraints
estimate_parasitics -placement

# Each SRAM gets a buffer of its own beside its clock pin, fed first from the
# nearest tree net whose arrival lies near the register leaves' mean less the
# lead and the chain's own delay, and then from the best of the nets tried in
# turn on estimated wires. Those nets lie high in the tree, up to 1 mm from
# the SRAM: hung on them directly (release 1.2), the wire to the SRAM held
# back every register below the same net by up to 0.2 ns, and the leaves
# spread 0.29 ns. A feed buffer beside the net's driver takes that wire
# instead.
set mean [clock_leaf_mean]
set taps [clock_taps]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach pin $sram_pins {
    set box [$pin getBBox]
    set tap [clock_nearest_tap $taps [expr {$mean - $sram_clock_lead - $sram_clock_buffer_delay}] \
        [$box xMin] [$box yMin] $clock_cluster_size $sram_clock_feed_delay]
    set inst [$pin getInst]
    set name "[$inst getName]_clock_buffer"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm A] connect [$block findNet [lindex $tap 0]]
    [$buffer findITerm X] connect $net
    $pin connect $net
    $buffer setLocation [$box xMin] [expr {[[$inst getBBox] yMin] - 10 * [$block getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
    clock_add_feed $pin $sram_clock_feed $sram_clock_feed_layers
}
detailed_placement
estimate_parasitics -placement
clock_retap_trial $sram_pins $mean $sram_clock_lead $clock_cluster_size $sram_clock_feed_delay $sram_clock_tries
detailed_placement
estimate_parasitics -placement
clock_report_leads [flow_report_file sram_clocks.txt] $sram_pins $mean $sram_clock_lead

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
flow_report_timing slow
flow_report_timing fast
report_clock_skew > [flow_report_file skew.txt]
report_clock_latency >> [flow_report_file skew.txt]
flow_report_design

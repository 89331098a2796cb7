set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Mean arrival at the clock pins of one clock's registers, macros left out.
proc leaf_mean {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set time [clock_arrival $pin]
        if {![[$inst getMaster] isBlock] && [clock_known $time]} {
            lappend times $time
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# MACRO CLOCK PINS
# SRAM read data arrives 5.2 ns after the clock, so the strip's two SRAMs
# take their clock ahead of the register leaves. A partition's own tree adds
# its latency behind its clock pin, and its pin budgets count from the top's
# mean arrival, so its pin is fed that much ahead of the mean. These pins
# leave the net while the tree is built and are joined to an earlier point of
# it afterwards, each through a buffer of its own.
set sram_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
        lappend sram_pins [$inst findITerm $sram_master_pin]
    } elseif {$master eq $group_master} {
        lappend partition_pins [$inst findITerm clk]
    }
}
foreach pin [concat $sram_pins $partition_pins] {
    $pin disconnect
}

# TREES
# The clk trunk comes up the channel from the pin at its foot.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[flow_hook clock_tree_arguments]
repair_clock_nets
set ::clock_tree_built 1

# TRUNK
# The tree builder sizes its cells for skew, so the long nets of the clk
# trunk are driven by small buffers, and every leaf waits for them. Each
# buffer of the clk tree above the leaves whose net spans more than
# trunk_span microns becomes the root cell, which takes the insertion delay
# down for all leaves below it alike.
set trunk_span 300                          ;# microns: a longer clk tree net gets the root cell
set um [$block getDbUnitsPerMicron]
set trunk_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_*_clk $name] || [string match clkbuf_leaf_* $name]
        || [[$inst getMaster] getName] eq $clock_root_buffer} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {(max(0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($um)}]
    if {$span > $trunk_span} {
        $inst swapMaster [[ord::get_db] findMaster $clock_root_buffer]
        incr trunk_cells
    }
}
flow_read_constraints
estimate_parasitics -placement

# AXI CLOCK
# The AXI slave's registers meet clk registers in both directions within one
# clk period, so the aclk tree is delayed at its root until its leaves arrive
# with the clk leaves. Their hold then needs no repair.
set clk_mean [leaf_mean clk]
set axi_port_net [[$block findBTerm aclk] getNet]
set delays 0
while {$clk_mean - [leaf_mean aclk] > $axi_clock_tolerance && $delays < 16} {
    set cell [insert_buffer -buffer_cell $axi_clock_delay_cell -net [get_nets [$axi_port_net getName]] \
        -buffer_name aclk_delay -net_name aclk_delay]
    set_dont_touch $cell
    incr delays
    estimate_parasitics -placement
}
set file [open [flow_report_file clock_means.txt] w]
puts $file [format "clk leaves %.3f ns, aclk leaves %.3f ns, %d delay cells at the aclk root, %d trunk buffers resized" \
    $clk_mean [leaf_mean aclk] $delays $trunk_cells]
close $file

# Each pin gets a buffer beside it, on the side away from its macro, fed
# first from the nearest tree net whose arrival lies near the register
# leaves' mean less the lead and the buffer's own delay, and then from the
# one that its measured delay asks for.
set taps [clock_taps]
set um [$block getDbUnitsPerMicron]
foreach {pins lead buffer_cell} [list $sram_pins $sram_clock_lead $sram_clock_buffer \
                                     $partition_pins $partition_clock_latency $partition_clock_buffer] {
    foreach pin $pins {
        set box [$pin getBBox]
        set tap [clock_nearest_tap $taps [expr {$clk_mean - $lead - $sram_clock_buffer_delay}] \
            [$box xMin] [$box yMin] $clock_cluster_size]
        set inst [$pin getInst]
        set name "[$inst getName]_clock_buffer"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
        set net [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm A] connect [$block findNet [lindex $tap 0]]
        [$buffer findITerm X] connect $net
        $pin connect $net
        set away [expr {[$box yCenter] < [[$inst getBBox] yCenter] ? -10 : 10}]
        $buffer setLocation [$box xMin] [expr {[$box yCenter] + $away * $um}]
        $buffer setPlacementStatus PLACED
    }
}
detailed_placement
estimate_parasitics -placement
foreach {pins lead} [list $sram_pins $sram_clock_lead $partition_pins $partition_clock_latency] {
    foreach pass {1 2} {
        if {[llength [clock_retap $pins $clk_mean $lead $sram_clock_tolerance $clock_cluster_size]] == 0} {
            break
        }
        estimate_parasitics -placement
    }
}
clock_report_leads [flow_report_file sram_clocks.txt] $sram_pins $clk_mean $sram_clock_lead
clock_report_leads [flow_report_file partition_clocks.txt] $partition_pins $clk_mean $partition_clock_latency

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

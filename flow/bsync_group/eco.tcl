set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# TIMING ON THE ROUTED DATABASE
flow_extract
flow_report_timing slow _before
flow_report_timing fast _before

remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# SRAM CLOCK LEADS
# The tree set the leads from estimated wires. On extracted ones a far SRAM
# can drift out of its range, and its buffer then takes another tap.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins [$inst findITerm A_CLK]
    }
}
set retapped [clock_retap $sram_pins [clock_leaf_mean] $sram_clock_lead $sram_clock_tolerance $clock_cluster_size \
    $sram_clock_feed_delay]

# REPAIR
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
set diodes [edge_diodes_place [edge_diodes_inputs] $antenna_diode edge_diode]
puts "eco: $diodes diodes beside new first gates of the inputs"
detailed_placement
check_placement -verbose

# Every net on a cell that is new, moved or resized loses its wire and is
# routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $retapped {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set file [open [flow_report_file changes.txt] w]
puts $file "cells before [dict size $before], after [llength [$block getInsts]], SRAM clock taps moved [expr {[llength $retapped] / 2}], nets routed again [dict size $touched]"
close $file
global_route -end_incremental -congestion_report_file [flow_report_file congestion.rpt]

# ROUTE
filler_placement $fill_cells
global_connect
detailed_route -output_drc [flow_report_file drc.rpt] -droute_end_iter $detailed_route_iterations -verbose 1
check_antennas -report_file [flow_report_file antennas.rpt]
set file [open [flow_report_file summary.txt] w]
puts $file "router violations [detailed_route_num_drvs]"
close $file

# ANTENNA MARGIN
# The stricter deck on the merged GDS reads up to the limit on nets that the
# router passes. A last round puts a diode beside each gate that the level's
# antenna_gates list names, from an earlier run of that deck.
if {[llength $antenna_gates] > 0} {
    remove_fillers
    global_route -start_incremental
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    set diodes [edge_diodes_place [edge_diodes_listed $antenna_gates] $antenna_diode antenna_margin 2.0]
    puts "eco: $diodes diodes beside the listed gates"
    detailed_placement
    check_placement -verbose
    set touched [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets routed again for the antenna margin"
    global_route -end_incremental -congestion_report_file [flow_report_file congestion_antenna_margin.rpt]
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc [flow_report_file drc_antenna_margin.rpt] -droute_end_iter $detailed_route_iterations -verbose 1
    check_antennas -report_file [flow_report_file antennas_antenna_margin.rpt]
    set file [open [flow_report_file summary.txt] w]
    puts $file "router violations [detailed_route_num_drvs]"
    close $file
}

# REPORTS
flow_extract
flow_report_timing slow
flow_report_timing fast
flow_report_design
clock_report_leads [flow_report_file sram_clocks.txt] $sram_pins [clock_leaf_mean] $sram_clock_lead

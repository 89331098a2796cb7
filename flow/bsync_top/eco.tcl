set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
adjust_routing
set block [ord::get_db_block]

# TIMING ON THE ROUTED DATABASE
flow_extract
flow_report_timing slow _before
flow_report_timing fast _before

# Every net on a cell that is new, moved or resized loses its wire and is
# routed again.
proc reroute_changes {before extra_nets round} {
    set block [ord::get_db_block]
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
    foreach net $extra_nets {
        dict set touched [$net getName] $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set file [open [flow_report_file changes$round.txt] w]
    puts $file "cells before [dict size $before], after [llength [$block getInsts]], nets routed again [dict size $touched]"
    close $file
    global_route -end_incremental -congestion_report_file [flow_report_file congestion$round.rpt]

    filler_placement $::fill_cells
    global_connect
    detailed_route -output_drc [flow_report_file drc$round.rpt] -droute_end_iter $::detailed_route_iterations -verbose 1
    check_antennas -report_file [flow_report_file antennas$round.rpt]
    set file [open [flow_report_file summary.txt] w]
    puts $file "router violations [detailed_route_num_drvs]"
    close $file
    flow_extract
}

# CLOCK LEAVES ON EXTRACTED WIRES
# The tree set the register leaves, the SRAM leads and the partition clock
# pins from estimated wires, which the routed tree does not keep: short
# branches come out early and the gated ones late. Each round measures the
# extracted tree, feeds every leaf group outside the register window, and
# every macro clock pin off its lead, from another tap, and routes the nets
# whose loads changed again. Two last rounds set the macro clock pins alone
# against the balanced mean.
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

proc cell_snapshot {} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $before
}

set balance_file [open [flow_report_file leaf_balance.txt] w]
set reference ""
for {set round 1} {$round <= $clock_balance_rounds + 2} {incr round} {
    remove_fillers
    global_route -start_incremental
    set before [cell_snapshot]
    if {$round <= $clock_balance_rounds} {
        lassign [balance_round clk $register_leaf_window $clock_cluster_size $balance_reach $balance_buffer \
            $balance_buffer_delay $reference] report changed mean
        if {$reference eq ""} {
            set reference $mean
        }
        detailed_placement
    } else {
        set report "macro clock pins alone"
        set changed {}
    }
    set clk_mean [clock_leaf_mean]
    foreach net [concat \
        [clock_retap $sram_pins $clk_mean $sram_clock_lead $sram_clock_tolerance $clock_cluster_size] \
        [clock_retap $partition_pins $clk_mean $partition_clock_latency $sram_clock_tolerance $clock_cluster_size]] {
        lappend changed [$net getName]
    }
    puts $balance_file "round $round: $report, [llength $changed] nets changed"
    flush $balance_file
    set live {}
    foreach name [lsort -unique $changed] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend live $net
        }
    }
    reroute_changes $before $live _balance
    if {![llength $changed] && $round >= $clock_balance_rounds} {
        break
    }
}
puts $balance_file "after: [lindex [balance_round clk {-1e9 1e9} $clock_cluster_size 0 $balance_buffer 0] 0]"
close $balance_file

remove_fillers
global_route -start_incremental
set before [cell_snapshot]
set clk_mean [clock_leaf_mean]

# REPAIR
# The reset, scan enable and test mode trees, the partition crossings and the
# long port nets stay held, as placement left them.
repair_timing -hold -hold_margin $hold_margin
repair_design
repair_timing -setup
set diodes [edge_diodes_place [concat [edge_diodes_block_outputs $group_master] [edge_diodes_inputs]] \
    $antenna_diode edge_diode]
puts "eco: $diodes diodes beside new gates that the partitions and the inputs drive"
detailed_placement
check_placement -verbose

reroute_changes $before {} ""

# SECOND ROUND
# Routing the repaired nets can leave a path of the top short again. One more
# round repairs on the extracted wires, with the global route open, so that
# new buffers get routes.
if {[worst_slack -max -corner slow] < 0} {
    flow_report_timing slow _first_round
    remove_fillers
    global_route -start_incremental
    set before [cell_snapshot]
    repair_timing -setup
    edge_diodes_place [concat [edge_diodes_block_outputs $group_master] [edge_diodes_inputs]] $antenna_diode edge_diode
    detailed_placement
    check_placement -verbose
    reroute_changes $before {} _second_round
}

# ANTENNA MARGIN
# The stricter deck on the merged GDS reads up to the limit on nets that the
# router passes. A last round puts a diode beside each gate that the level's
# antenna_gates list names, from an earlier run of that deck.
if {[llength $antenna_gates] > 0} {
    remove_fillers
    global_route -start_incremental
    set before [cell_snapshot]
    set diodes [edge_diodes_place [edge_diodes_listed $antenna_gates] $antenna_diode antenna_margin 2.0]
    puts "eco: $diodes diodes beside the listed gates"
    detailed_placement
    check_placement -verbose
    reroute_changes $before {} _antenna_margin
}

# REPORTS
flow_report_timing slow
flow_report_timing fast
flow_report_design
clock_report_leads [flow_report_file sram_clocks.txt] $sram_pins $clk_mean $sram_clock_lead
clock_report_leads [flow_report_file partition_clocks.txt] $partition_pins $clk_mean $partition_clock_latency

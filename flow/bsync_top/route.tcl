set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# EDGE DIODES
# Beside each gate that a partition output drives, and beside the first gate
# of each input, which the chip's router cannot see behind the pin either.
set diodes [edge_diodes_place [concat [edge_diodes_block_outputs $group_master] [edge_diodes_inputs]] \
    $antenna_diode edge_diode]
puts "route: $diodes diodes beside the gates that the partitions and the inputs drive"
detailed_placement
global_connect

# GLOBAL ROUTE
adjust_routing
flow_global_route [flow_report_file congestion.rpt] $global_route_overflow_limit
estimate_parasitics -global_routing
flow_report_timing slow _global
flow_report_timing fast _global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [flow_report_file congestion_repaired.rpt]

# Placement kept the trees, the crossings and the long port nets from
# repair. Antenna repair and the router must reach them too, so they are
# released here and held again once routed.
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets $net
        $net setDoNotTouch 0
    }
}
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose

# FILL
# Fill goes in ahead of detailed routing, and without decap cells, which break
# the Metal1 spacing rules next to some cells.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc [flow_report_file drc.rpt] -droute_end_iter $detailed_route_iterations -verbose 1
check_antennas -report_file [flow_report_file antennas.rpt]
foreach net $held_nets {
    $net setDoNotTouch 1
}
set file [open [flow_report_file summary.txt] w]
puts $file "router violations [detailed_route_num_drvs]"
close $file
report_wire_length -summary -detailed_route >> [flow_report_file summary.txt]

# REPORTS
flow_extract
flow_report_timing slow
flow_report_timing fast
flow_report_design

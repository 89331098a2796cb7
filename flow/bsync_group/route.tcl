set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# EDGE DIODES
set diodes [edge_diodes_place [edge_diodes_inputs] $antenna_diode edge_diode]
puts "route: $diodes diodes beside the first gates of the inputs"
detailed_placement
global_connect

# GLOBAL ROUTE
flow_global_route [flow_report_file congestion.rpt] $global_route_overflow_limit
estimate_parasitics -global_routing
flow_report_timing slow _global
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
set file [open [flow_report_file summary.txt] w]
puts $file "router violations [detailed_route_num_drvs]"
close $file
report_wire_length -summary -detailed_route >> [flow_report_file summary.txt]

# REPORTS
flow_extract
flow_report_timing slow
flow_report_timing fast
flow_report_design

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITION ANTENNAS
# The partition abstract has no antenna values, so the router sees neither
# the gates behind a partition input nor the wire that a partition output
# brings into a gate. A diode stands beside every partition input pin and
# beside every gate input that a partition output drives. The clock pins are
# left out, since their nets belong to the tree.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $group_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set targets [list $iterm]
        } else {
            set targets {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend targets $load
                }
            }
        }
        # A diode joins the nets that placement kept from repair as well.
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach target $targets {
            set diode [odb::dbInst_create $block $diode_master "partition_antenna_$diodes"]
            [$diode findITerm A] connect $net
            set box [$target getBBox]
            $diode setLocation [$box xMin] [$box yMin]
            $diode setPlacementStatus PLACED
            incr diodes
        }
        $net setDoNotTouch $held
    }
}
puts "route: $diodes antenna diodes at the partitions' pins"
global_connect
detailed_placement

# GLOBAL ROUTE
adjust_routing
global_route -allow_congestion -congestion_report_file [flow_report_file congestion.rpt] -verbose
estimate_parasitics -global_routing
flow_report_timing slow _global
flow_report_timing fast _global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [flow_report_file congestion_repaired.rpt]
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

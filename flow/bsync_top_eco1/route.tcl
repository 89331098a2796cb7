# ROUTING LAYERS
# The change keeps to Metal2 to Metal4, so that Metal5, TopMetal1 and
# TopMetal2 and the vias between them stay as taped in. Every other net is a
# fixed special net here, so no other wire can move.
set change_layers Metal2-Metal4
set_routing_layers -signal $change_layers -clock $change_layers

# GLOBAL ROUTE
# The held wires fill much of the capacity, so the global route may end over
# it; the detailed route is judged instead.
global_route -allow_congestion -congestion_report_file [flow_report_file route_congestion.rpt] -verbose

# DETAILED ROUTE
detailed_route -output_drc [flow_report_file route_drc.rpt] -droute_end_iter 16 -verbose 1

# The held special nets break the merged shapes of each release wire into
# pieces, which the router reports (off-grid patches, notches); those were
# clean as drawn. A violation counts here when it names a net of the change,
# except the short of each branch's tap with its own old wire, which is one
# net in the spliced layout.
proc change_violations {report} {
    set block [ord::get_db_block]
    set in [open $report]
    set text [read $in]
    close $in
    set taps [dict create]
    foreach bterm [$block getBTerms] {
        if {[string match eco1_tap_* [$bterm getName]]} {
            dict set taps [[$bterm getNet] getName] 1
        }
    }
    set count 0
    set total 0
    foreach item [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        incr total
        regexp {srcs:([^\n]*)} $item -> sources
        set nets [regexp -all -inline {[^ \t]+} [regsub -all {net:} $sources {}]]
        set change 0
        foreach net $nets {
            set db_net [$block findNet $net]
            if {$db_net ne "NULL" && ![$db_net isSpecial]} {
                set change 1
            }
        }
        if {$change && [string match "*Short*" [lindex [split $item \n] 0]] && [llength $nets] == 2
                && [dict exists $taps [lindex $nets 0]]} {
            set change 0
        }
        incr count $change
    }
    return [list $count $total]
}

# ANTENNAS
# Only metal bridges mend a violation here: the change has no diode to spend.
if {[check_antennas -report_file [flow_report_file route_antennas.rpt]] > 0} {
    repair_antennas sg13g2_antennanp -jumper_only
    detailed_route -output_drc [flow_report_file route_drc.rpt] -droute_end_iter 16 -verbose 1
    if {[check_antennas -report_file [flow_report_file route_antennas.rpt]] > 0} {
        error "eco1: antenna violations left after bridging, see [flow_report_file route_antennas.rpt]"
    }
}

lassign [change_violations [flow_report_file route_drc.rpt]] count total
set out [open [flow_report_file route_summary.txt] w]
puts $out "router violations on the change's nets $count (of $total in the session)"
close $out
if {$count > 0} {
    error "eco1: $count router violations on the change's nets, see [flow_report_file route_drc.rpt]"
}

write_def [file join $::env(FLOW_BUILD) eco1 routed.def]
set ::flow_saved 1

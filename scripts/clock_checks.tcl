set check_name clock_checks
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
source [file join [file dirname [info script]] timing_setup.tcl]
set report $report_dir/clock_checks_${level}_${mode}_$corner.rpt

proc numeric {values} {
    lsearch -all -inline -not -regexp $values {INF|^$}
}

proc span {values} {
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]
}

# INSERTION DELAY AND SKEW
# Latency is taken at the rising clock pin of every edge-triggered register,
# midway between early and late. SRAMs and clock gates are no sinks of the
# tree: the SRAM clocks are tapped early on purpose, so they are reported
# apart, as their lead on the registers.
report_clock_latency -include_internal_latency -digits 3 > $report
report_clock_skew -setup -include_internal_latency -digits 3 >> $report
report_clock_skew -hold -include_internal_latency -digits 3 >> $report

foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set registers {}
    set memories {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set cell [$pin instance]
        if {[get_property $cell is_clock_gate]} continue
        set times [numeric [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]]
        if {[llength $times] != 2} continue
        set latency [expr {([tcl::mathop::+ {*}$times]) / 2.0 - $rise}]
        if {[get_property $cell is_memory]} {
            lappend memories $latency
        } else {
            lappend registers $latency
        }
    }
    if {![llength $registers]} {
        result 0 "$name tree" "no register reached by the clock"
        continue
    }
    lassign [span $registers] low mean high
    result info "$name insertion" [format "%.3f to %.3f ns, mean %.3f ns, skew %.3f ns over %d registers" \
        $low $high $mean [expr {$high - $low}] [llength $registers]]
    if {[llength $memories]} {
        lassign [span $memories] low middle high
        result info "$name SRAM lead" [format "SRAM clock pins %.3f to %.3f ns ahead of the mean register (%d SRAMs)" \
            [expr {$mean - $high}] [expr {$mean - $low}] [llength $memories]]
    }
}

# CLOCK SLEW LIMITS
# The limits are read from the constraint file's set_max_transition lines with
# -clock_path; the clocks they name are resolved in this session.
set limits {}
set channel [open $sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
foreach line [split $text \n] {
    set line [string trim $line]
    if {![regexp {^set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} continue
    if {[catch {llength $line}] || [catch {
        set words [lrange $line 1 end]
        set value [lindex [lsearch -all -inline -regexp $words {^[0-9.]+$}] 0]
        set clocks [lmap clock [uplevel #0 [list subst [lindex $words end]]] {get_full_name $clock}]
    }] || $value eq "" || ![llength $clocks]} {
        result 0 "clock slew" "cannot read '$line' in $sdc"
        continue
    }
    foreach clock $clocks {
        if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} { dict set limits $clock $value }
    }
}

# Every leaf pin that a clock reaches is read: the tree's buffers, inverters,
# gates and muxes, inputs and outputs, and the sinks' clock pins.
if {![dict size $limits]} {
    result na "clock slew" "the constraints set no set_max_transition -clock_path, so no clock slew limit applies"
} else {
    set read 0
    set over {}
    set worst_margin ""
    foreach pin [get_pins -hierarchical *] {
        if {![$pin is_leaf] || ![sta::is_clock $pin]} continue
        set slew [numeric [list [get_property $pin slew_max]]]
        if {![llength $slew]} continue
        set limit ""
        foreach clock [get_property $pin clocks] {
            set clock_name [get_full_name $clock]
            if {[dict exists $limits $clock_name] && ($limit eq "" || [dict get $limits $clock_name] < $limit)} {
                set limit [dict get $limits $clock_name]
            }
        }
        if {$limit eq ""} continue
        incr read
        set margin [expr {$limit - $slew}]
        if {$worst_margin eq "" || $margin < $worst_margin} {
            set worst_margin $margin
            set worst [format "%.3f ns at %s (limit %s)" $slew [get_full_name $pin] $limit]
        }
        if {$margin < 0} { lappend over [get_full_name $pin] }
    }
    set channel [open $report a]
    puts $channel "\nClock pins over their slew limit: [llength $over]"
    foreach pin $over { puts $channel "  $pin" }
    close $channel
    if {!$read} {
        result 0 "clock slew" "no clock pin read for the clocks [dict keys $limits]"
    } else {
        result [expr {![llength $over]}] "clock slew" "[llength $over] of $read clock pins over, worst $worst"
    }
}

finish

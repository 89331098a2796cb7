set check_name clock_checks
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
source [file join [file dirname [info script]] timing_setup.tcl]
set report $report_dir/clock_checks_${level}_${mode}_$corner.rpt

# SRAM clock pins lead the register leaves of their own tree by 0.5 to 0.8 ns.
# The window is set for the SRAM read path at the slow corner, so it binds
# there and is only reported at the fast corner.
set sram_lead {0.5 0.8}
set sram_lead_binds [expr {$corner eq "slow"}]

# Tree limits of the timing plan, at both corners: the latest register leaf,
# the spread of the register leaves, each partition copy's mean against the
# top's registers, and the aclk leaves against the clk registers they meet.
set tree_limits [dict create \
    group {insertion 1.8 skew 0.25} \
    top {insertion 3.0 skew 0.30 copy_offset 0.1 aclk_offset 0.2}]
proc tree_limit {name} {
    if {![dict exists $::tree_limits $::level $name]} { return "" }
    dict get $::tree_limits $::level $name
}

proc numeric {values} {
    lsearch -all -inline -not -regexp $values {INF|^$}
}

proc span {values} {
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]
}

# Latency of a clock pin, midway between early and late, from the clock edge.
proc latency {pin rise} {
    set times [numeric [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]]
    if {[llength $times] != 2} { return "" }
    expr {[tcl::mathop::+ {*}$times] / 2.0 - $rise}
}

# A pin belongs to the tree of its partition copy, or to the level's own.
proc tree_of {name} {
    if {[regexp {^(u_group[0-9]+)/} $name -> instance]} { return $instance }
    return $::level
}

# PARASITICS
# A clock net left without parasitics would be timed as a bare wire, so the
# net of every clock leaf must be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
set found 0
foreach line [split $annotation \n] {
    if {[regexp {^Found [0-9]+ } $line]} {
        incr found
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        dict set bare $name 1
    }
}
set leaf_drivers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set leaf_drivers [get_full_name $driver] 1
    }
}
set unannotated {}
foreach name [dict keys $leaf_drivers] {
    if {[dict exists $bare $name]} { lappend unannotated $name }
}
if {$found != 2} {
    result 0 parasitics "cannot read the annotation report"
} elseif {![dict size $leaf_drivers]} {
    result 0 parasitics "no clock leaf net found"
} else {
    set text "[llength $unannotated] of [dict size $leaf_drivers] clock leaf nets without parasitics"
    if {[llength $unannotated]} { append text " ([join [lrange $unannotated 0 4] {, }])" }
    result [expr {![llength $unannotated]}] parasitics $text
}

# INSERTION DELAY AND SKEW
# Latency is taken at the rising clock pin of every edge-triggered register.
# SRAMs and clock gates are no sinks of the tree: the SRAM clocks are tapped
# early on purpose, so they are reported apart, as their lead on the mean
# register of their tree.
report_clock_latency -include_internal_latency -digits 3 > $report
report_clock_skew -setup -include_internal_latency -digits 3 >> $report
report_clock_skew -hold -include_internal_latency -digits 3 >> $report
set channel [open $report a]

set means {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set trees {}
    set srams {}
    set unclocked {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set cell [$pin instance]
        if {[get_property $cell is_clock_gate]} continue
        set value [latency $pin $rise]
        if {$value eq ""} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        set pin_name [get_full_name $pin]
        if {[get_property $cell is_memory]} {
            lappend srams [list $pin_name [tree_of $pin_name] $value]
        } else {
            dict lappend trees [tree_of $pin_name] $value
        }
    }
    if {[llength $unclocked]} {
        result 0 "$name tree" "[llength $unclocked] clock pins without an arrival [join [lrange $unclocked 0 2] {, }]"
    }
    if {![dict size $trees]} {
        result 0 "$name tree" "no register reached by the clock"
        continue
    }
    set registers [concat {*}[dict values $trees]]
    lassign [span $registers] low mean high
    dict set means $name $mean
    set text [format "min %.3f mean %.3f max %.3f ns, skew %.3f ns over %d registers" \
        $low $mean $high [expr {$high - $low}] [llength $registers]]
    if {$name eq "clk"} {
        append text [format " (limits %.2f ns and %.2f ns)" [tree_limit insertion] [tree_limit skew]]
        result [expr {$high <= [tree_limit insertion] && $high - $low <= [tree_limit skew]}] "$name insertion" $text
    } else {
        result info "$name insertion" $text
    }

    # Partition copies at the top
    set tree_means {}
    foreach tree [dict keys $trees] {
        dict set tree_means $tree [lindex [span [dict get $trees $tree]] 1]
    }
    if {[dict size $trees] > 1 && [dict exists $trees top]} {
        foreach tree [lsort [dict keys $trees]] {
            lassign [span [dict get $trees $tree]] low middle high
            set offset [expr {$middle - [dict get $tree_means top]}]
            set text [format "min %.3f mean %.3f max %.3f ns, skew %.3f ns, mean %+.3f ns on the top's registers (limit %.2f ns)" \
                $low $middle $high [expr {$high - $low}] $offset [tree_limit copy_offset]]
            result [expr {abs($offset) <= [tree_limit copy_offset]}] "$name $tree" $text
        }
    }

    # SRAM lead
    if {![llength $srams]} continue
    set leads {}
    set outside {}
    puts $channel "\nSRAM clock lead on the mean register of the tree, $name (window $sram_lead ns)"
    foreach sram $srams {
        lassign $sram pin_name tree value
        if {![dict exists $tree_means $tree]} {
            result 0 "$name SRAM lead" "no register in the tree of $pin_name"
            continue
        }
        set lead [expr {[dict get $tree_means $tree] - $value}]
        lappend leads $lead
        lassign $sram_lead least most
        set flag ""
        if {$lead < $least || $lead > $most} {
            lappend outside $pin_name
            set flag "  outside"
        }
        puts $channel [format "  %-60s %.3f%s" $pin_name $lead $flag]
    }
    if {![llength $leads]} continue
    lassign [span $leads] low middle high
    set text [format "%d SRAMs %.3f to %.3f ns ahead of their tree's mean register" [llength $leads] $low $high]
    if {$sram_lead_binds} {
        append text ", [llength $outside] outside [join $sram_lead { to }] ns"
        if {[llength $outside]} { append text " ([join [lrange $outside 0 2] {, }])" }
        result [expr {![llength $outside]}] "$name SRAM lead" $text
    } else {
        result info "$name SRAM lead" $text
    }
}
close $channel

# AXI CLOCK
# The aclk leaves are compared with the clk registers that the AXI slave's
# registers meet, those in their fan-in and their fan-out.
proc clock_pins_of {pins clock} {
    set found {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set cell [$pin instance]
        if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
            if {$clock in [lmap each [get_property $clock_pin clocks] {get_full_name $each}]} {
                dict set found [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    dict values $found
}

if {[dict exists $means aclk] && [dict exists $means clk]} {
    set ends {}
    foreach cell [all_registers -clock aclk -edge_triggered -cells] {
        foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
            lappend ends {*}[get_fanin -to $pin -flat -startpoints_only]
        }
        foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
            lappend ends {*}[get_fanout -from $pin -flat -endpoints_only]
        }
    }
    set met [clock_pins_of $ends clk]
    set rise [sta::time_sta_ui [lindex [[get_clocks clk] waveform] 0]]
    set values [numeric [lmap pin $met {latency $pin $rise}]]
    if {![llength $values]} {
        result 0 "aclk crossings" "no clk register found in the fan-in or fan-out of the aclk registers"
    } else {
        lassign [span $values] low middle high
        set offset [expr {[dict get $means aclk] - $middle}]
        result [expr {abs($offset) <= [tree_limit aclk_offset]}] "aclk crossings" \
            [format "aclk mean %.3f ns, the %d clk registers it meets %.3f to %.3f ns, mean %.3f ns (%+.3f ns, limit %.2f ns)" \
            [dict get $means aclk] [llength $values] $low $high $middle $offset [tree_limit aclk_offset]]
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

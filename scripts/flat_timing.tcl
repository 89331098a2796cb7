set check_name flat_timing
set level top
source [file join [file dirname [info script]] timing_setup.tcl]
set report $report_dir/flat_timing_${mode}_${corner}_paths.rpt
set period [get_property [get_clocks clk] period]

# PARTITION BUDGETS
# The boundary is judged against the partition's own constraint set, so its
# delays and uncertainties are read from that file.
set budget {}
set channel [open $group_sdc]
while {[gets $channel line] >= 0} {
    foreach {command key} {set_input_delay input set_output_delay output} {
        if {[regexp "^\\s*$command\\s" $line]} {
            foreach side {max min} {
                if {[regexp -- "-$side\\s+(\[-0-9.\]+)" $line -> value]} { dict set budget ${key}_$side $value }
            }
        }
    }
    if {[regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)} $line -> side value]} {
        dict set budget uncertainty_$side $value
    }
}
close $channel
foreach key {input_max input_min output_max output_min uncertainty_setup uncertainty_hold} {
    if {![dict exists $budget $key]} {
        result 0 inputs "no $key in $group_sdc"
        finish
    }
}

# WHOLE DESIGN
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
result [expr {$setup >= 0}] setup [format "worst slack %.3f ns" $setup]
result [expr {$hold >= 0}] hold [format "worst slack %.3f ns" $hold]
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report

# BOUNDARY
# The reference of each copy is the mean clock arrival at its own registers,
# midway between early and late, as the partition constraints assume.
proc numeric {values} {
    lsearch -all -inline -not -regexp $values {INF|^$}
}

# Hierarchical pins carry no timing, so a partition pin is timed at the leaf
# pins inside the copy on its net: the port buffer's input for an input, its
# output for an output, next to the pin.
proc inner_pins {pin instance role} {
    set found {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [$other is_$role] && [string match $instance/* [get_full_name $other]]} {
            lappend found $other
        }
    }
    $pins finish
    return $found
}

proc pin_values {pins properties} {
    set values {}
    foreach pin $pins {
        lappend values {*}[numeric [lmap property $properties {get_property $pin $property}]]
    }
    return $values
}

foreach instance $instances {
    set latencies {}
    foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
        if {![string match $instance/* [get_full_name $pin]]} continue
        set cell [$pin instance]
        if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {[llength [numeric [list $late $early]]] == 2} { lappend latencies [expr {($late + $early) / 2.0}] }
    }
    if {![llength $latencies]} {
        result 0 $instance "no clocked register reached"
        continue
    }
    set reference [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

    set in_late {}
    set in_early {}
    set out_setup {}
    set out_hold {}
    set slack_setup {}
    set slack_hold {}
    set inputs {}
    set outputs {}
    set unconstrained 0
    foreach pin [get_pins $instance/*] {
        set name [get_full_name $pin]
        if {[regexp {/clk$} $name]} continue
        set input [expr {[get_property $pin direction] eq "input"}]
        set leaves [inner_pins $pin $instance [expr {$input ? "load" : "driver"}]]
        set late [pin_values $leaves {arrival_max_rise arrival_max_fall}]
        set early [pin_values $leaves {arrival_min_rise arrival_min_fall}]
        set setup_slack [pin_values $leaves {slack_max_rise slack_max_fall}]
        set hold_slack [pin_values $leaves {slack_min_rise slack_min_fall}]
        if {![llength $late] || ![llength $setup_slack]} {
            incr unconstrained
            continue
        }
        lappend slack_setup {*}$setup_slack
        lappend slack_hold {*}$hold_slack
        if {$input} {
            lappend inputs $pin
            lappend in_late [expr {[tcl::mathfunc::max {*}$late] - $reference}]
            lappend in_early [expr {[tcl::mathfunc::min {*}$early] - $reference}]
            continue
        }
        lappend outputs $pin
        set required {}
        foreach leaf $leaves {
            foreach edge {rise fall} {
                set values [numeric [list [get_property $leaf arrival_max_$edge] [get_property $leaf slack_max_$edge]]]
                if {[llength $values] == 2} { lappend required [tcl::mathop::+ {*}$values] }
            }
        }
        lappend out_setup [expr {$period + $reference - [tcl::mathfunc::min {*}$required] - [dict get $budget uncertainty_setup]}]
        set required {}
        foreach leaf $leaves {
            foreach edge {rise fall} {
                set values [numeric [list [get_property $leaf arrival_min_$edge] [get_property $leaf slack_min_$edge]]]
                if {[llength $values] == 2} { lappend required [tcl::mathop::- {*}$values] }
            }
        }
        if {[llength $required]} {
            lappend out_hold [expr {[tcl::mathfunc::max {*}$required] - $reference - [dict get $budget uncertainty_hold]}]
        }
    }

    set worst_setup [expr {[llength $slack_setup] ? [format %.3f [tcl::mathfunc::min {*}$slack_setup]] : "none"}]
    set worst_hold [expr {[llength $slack_hold] ? [format %.3f [tcl::mathfunc::min {*}$slack_hold]] : "none"}]
    result [expr {$worst_setup ne "none" && $worst_setup >= 0 && $worst_hold ne "none" && $worst_hold >= 0}] \
        $instance "boundary slack setup $worst_setup ns, hold $worst_hold ns ([llength $inputs] inputs,\
        [llength $outputs] outputs timed, $unconstrained pins untimed in this mode)"

    # Inputs arrive within the budget's window after the reference; outputs
    # leave the top no more than the budget's share of the cycle, and no hold
    # demand beyond the budget's minimum.
    set checks {}
    if {[llength $in_late]} {
        set late [tcl::mathfunc::max {*}$in_late]
        set early [tcl::mathfunc::min {*}$in_early]
        lappend checks [expr {$late <= [dict get $budget input_max] && $early >= [dict get $budget input_min]}] \
            [format "inputs %.3f to %.3f ns after the mean clock (budget %.3f to %.3f)" $early $late \
                [dict get $budget input_min] [dict get $budget input_max]]
    }
    if {[llength $out_setup]} {
        set need [tcl::mathfunc::max {*}$out_setup]
        set hold_need [expr {[llength $out_hold] ? [tcl::mathfunc::max {*}$out_hold] : "none"}]
        lappend checks [expr {$need <= [dict get $budget output_max] && \
                              ($hold_need eq "none" || $hold_need <= 0.0 - [dict get $budget output_min])}] \
            [format "outputs need %.3f ns setup and %s ns hold outside (budget %.3f and %.3f)" $need \
                [expr {$hold_need eq "none" ? "no" : [format %.3f $hold_need]}] \
                [dict get $budget output_max] [expr {0.0 - [dict get $budget output_min]}]]
    }
    if {![llength $checks]} {
        result 0 "$instance budget" "no timed boundary pin"
    }
    foreach {ok text} $checks {
        result $ok "$instance budget" [format "%s (reference %.3f ns)" $text $reference]
    }

    set in_pins [lmap pin $inputs {get_full_name $pin}]
    set out_pins [lmap pin $outputs {get_full_name $pin}]
    foreach {label pins} [list inputs $in_pins outputs $out_pins] {
        if {![llength $pins]} continue
        foreach side {max min} {
            set channel [open $report a]
            puts $channel "\n# $instance $label, $side"
            close $channel
            report_checks -through [get_pins $pins] -path_delay $side -group_path_count 1 \
                -format full_clock_expanded -digits 3 >> $report
        }
    }
}

finish

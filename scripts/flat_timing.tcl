source [file join [file dirname [info script]] flat_timing_common.tcl]
set stem $report_dir/flat_timing_${mode}_$corner
file delete $stem.txt ${stem}_paths.rpt ${stem}_ports.tsv
set summary [open $stem.txt w]
puts $summary "# Flat timing of bsync_top with every bsync_group copy, $mode mode, $corner corner, written by scripts/flat_timing.tcl"

# PARTITION CONTEXT
# The partition alone with its own constraint set, in a session of its own,
# gives the budget lines of every port and the times that its sign-off saw
# next to each port.
set partition_stem $report_dir/partition/flat_timing_partition_${mode}_$corner
set threads [env_or CHECK_THREADS 2]
if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit \
        [file join $root scripts flat_timing_partition.tcl] > $partition_stem.log 2>@1} message]} {
    result 0 inputs "the partition session failed, see $partition_stem.log"
    finish
}
if {![file readable $partition_stem.tsv]} {
    result 0 inputs "the partition session wrote no $partition_stem.tsv"
    finish
}

set ports {}
set port_order {}
set reference_latency {}
set partition_worst {}
set partition_clock {}
set channel [open $partition_stem.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    lassign $fields record port direction key value
    switch -- $record {
        port {
            lappend port_order $port
            dict set ports $port direction $direction
            dict set ports $port facts $value
            dict set ports $port points {}
        }
        reference { dict set reference_latency $port $value }
        worst { set partition_worst $value }
        clock { set partition_clock [list $port $value] }
        measure { dict set ports $port $key $value }
        point { dict set ports $port points $key $value }
        default {
            result 0 inputs "unknown line in $partition_stem.tsv: $line"
            finish
        }
    }
}
close $channel
if {![llength $port_order] || [llength $partition_worst] != 2 || [llength [lindex $partition_clock 1]] != 2} {
    result 0 inputs "no partition port, worst slack or clock latency in $partition_stem.tsv"
    finish
}

# FLAT DESIGN
# The top's netlist links the partition's netlist into every copy, and each
# copy gets the partition's parasitics.
require_files [concat $libraries [list $group_netlist $group_spef $top_netlist $top_spef $top_sdc]]
read_libraries
read_or_fail read_verilog $group_netlist
read_or_fail read_verilog $top_netlist
if {[catch {link_design bsync_top} message]} {
    result 0 inputs "bsync_top does not link: $message"
    finish
}
set instances [lsort [lmap cell [get_cells -quiet * -filter "ref_name == bsync_group"] { get_full_name $cell }]]
if {[llength $instances] != 4} {
    result 0 inputs "the top holds [llength $instances] copies of bsync_group ([join $instances {, }]), not 4"
    finish
}
read_or_fail read_spef $top_spef
foreach instance $instances {
    read_or_fail read_spef -path $instance $group_spef
}

# Only a driver without a load may lack parasitics (the top's unread AXI
# inputs); any other means a SPEF that missed its instance.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    result 0 inputs "cannot read report_parasitic_annotation"
    finish
}
set top_ports [port_pins]
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [expr {[dict exists $top_ports $name] ? [dict get $top_ports $name] : [get_pins -quiet $name]}]
    if {$pin eq "" || [llength [lmap other [leaf_pins $pin] { if {$other eq $pin || [get_property $other direction] ne "input"} continue; set other }]]} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    result 0 parasitics "[llength $loaded] loaded drivers without parasitics: [join [lrange $loaded 0 9] {, }]"
} else {
    result 1 parasitics "every loaded driver annotated ($count unannotated drivers have no load)"
}

read_constraints $top_sdc
sta::find_requireds
result info inputs "top [file tail $top_netlist] and [file tail $top_spef] from [file dirname [file dirname $top_netlist]],\
    partition [file tail $group_netlist] and [file tail $group_spef] from [file dirname [file dirname $group_netlist]]"

# WHOLE DESIGN
set flat_worst {}
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    lappend flat_worst $worst
    if {abs($worst) > 1e-3} {
        result 0 $check "no constrained path"
    } else {
        result [expr {$worst >= 0}] $check "internal worst slack [ns $worst] ns"
    }
}

# BOUNDARY
# Each port is judged as its partition constraint set treats it. A budgeted
# port compares the flat times at its boundary points with the times that the
# partition's own run saw there, both counted from the reference register's
# clock latency. The difference is the port's slack against its budget, and
# the budget less that slack is the delay that the flat layout would write
# into the partition's constraints. A port held by case analysis must be held
# at the same value in the flat run, and a port that the partition leaves
# untimed must be untimed in the flat run too. An output that nothing in the
# top reads has nothing to meet.
proc side_state {held points index} {
    if {$held ne ""} { return "held $held" }
    if {![dict size $points]} { return unloaded }
    dict for {point times} $points {
        dict for {edge values} $times {
            if {[lindex $values $index] ne ""} { return timed }
        }
    }
    return untimed
}

# A point's own slack can't be worse than the worst slack of the design, so a
# time that breaks this is the timer's fault and fails the port.
proc consistent {points side worst} {
    set index [expr {$side eq "max" ? 4 : 5}]
    dict for {point times} $points {
        dict for {edge values} $times {
            set slack [lindex $values $index]
            if {$slack ne "" && $slack < $worst - 1e-12} { return 0 }
        }
    }
    return 1
}

proc compare {part_points flat_points index part_clock flat_clock direction check} {
    set slacks {}
    dict for {point times} $part_points {
        if {![dict exists $flat_points $point]} continue
        dict for {edge values} $times {
            set part_value [lindex $values $index]
            set flat_value [lindex [dict get $flat_points $point $edge] $index]
            if {$part_value eq "" || $flat_value eq ""} continue
            set part_value [expr {$part_value - $part_clock}]
            set flat_value [expr {$flat_value - $flat_clock}]
            # A later arrival or an earlier setup requirement takes setup
            # budget; the reverse takes hold budget.
            set later [expr {$direction eq "input" ? $flat_value - $part_value : $part_value - $flat_value}]
            lappend slacks [expr {$check eq "setup" ? -$later : $later}]
        }
    }
    if {![llength $slacks]} { return {} }
    expr {[tcl::mathfunc::min {*}$slacks] * 1e9}
}

# INSERTION DELAY
# The late clock arrival at the first load behind each copy's clock pin, and
# how far the partition's own tree carries it to the reference register,
# flat and in the partition alone.
lassign $partition_clock clock_load clock_alone
set reference [lindex [dict keys $reference_latency] 0]
if {[llength [dict get $reference_latency $reference]] != 2} {
    result 0 inputs "no clock at the partition's reference register $reference"
    finish
}
set tree_alone [expr {([lindex [dict get $reference_latency $reference] 0] - [lindex $clock_alone 0]) * 1e9}]
foreach instance $instances {
    set load_latency [clock_latency [get_pins $instance/$clock_load]]
    set reference_pin [get_pins -quiet $instance/$reference]
    set reference_latency_flat [expr {$reference_pin eq "" ? {} : [clock_latency $reference_pin]}]
    if {[llength $load_latency] != 2 || [llength $reference_latency_flat] != 2} {
        result 0 "$instance clock" "no clock at $instance/$clock_load or $instance/$reference"
        continue
    }
    set arrival [expr {[lindex $load_latency 0] * 1e9}]
    set tree [expr {[lindex $reference_latency_flat 0] * 1e9 - $arrival}]
    result info "$instance clock" [format "%s at %.3f ns, reference register %.3f ns behind it (%.3f ns in the partition alone)" \
        $clock_load $arrival $tree $tree_alone]
}

set rows {}
foreach instance $instances {
    set flat_latency {}
    foreach port $port_order {
        set record [dict get $ports $port]
        set direction [dict get $record direction]
        set facts [dict get $record facts]
        if {[dict exists $facts clock]} continue
        set pin [get_pins -quiet $instance/$port]
        if {$pin eq ""} {
            foreach check {setup hold} { lappend rows [list $instance $port $direction $check - "no pin" - - - 0] }
            continue
        }

        set reference [dict get $record reference]
        if {![dict exists $flat_latency $reference]} {
            set reference_pin [get_pins -quiet $instance/$reference]
            dict set flat_latency $reference [expr {$reference_pin eq "" ? {} : [clock_latency $reference_pin]}]
        }
        set part_latency [dict get $reference_latency $reference]
        set flat_reference [dict get $flat_latency $reference]

        set leaves [leaf_pins $pin $instance/]
        set point_pins [boundary_points $leaves $direction]
        set flat_points {}
        foreach point $point_pins {
            dict set flat_points [string range [get_full_name $point] [string length $instance/] end] [pin_times $point]
        }
        set part_points [dict get $record points]
        set part_held [expr {[dict exists $record held] ? [dict get $record held] : ""}]
        if {[dict exists $facts held]} { set part_held [dict get $facts held] }
        set flat_held [held_value [expr {$direction eq "input" ? $leaves : $point_pins}]]
        set outside [lmap other [leaf_pins $pin] {
            if {[string match $instance/* [get_full_name $other]]} continue
            if {[get_property $other direction] ne [expr {$direction eq "input" ? "output" : "input"}]} continue
            set other
        }]
        set budgeted [expr {[dict exists $facts delay_max] && [dict exists $facts delay_min]}]

        foreach {check side index} {setup max 0 hold min 1} {
            # Setup counts an arrival from the late reference latency and a
            # requirement from the early one; hold the reverse.
            set worst_index $index
            set latency_side [expr {$direction eq "input" ? $index : 1 - $index}]
            if {$direction eq "output"} { incr index 2 }
            set part_state [side_state $part_held $part_points $index]
            set flat_state [side_state $flat_held $flat_points $index]
            if {$flat_state eq "untimed" && ![llength $outside]} {
                set flat_state [expr {$direction eq "input" ? "undriven" : "unread"}]
            }
            set budget [expr {$budgeted ? [dict get $facts delay_$side] : "-"}]
            set slack -
            set equivalent -
            set ok 0
            if {!$budgeted && $part_held eq ""} {
                set note "no budget line"
            } elseif {$part_state eq "timed" && $flat_state eq "timed"} {
                if {![llength $part_latency] || ![llength $flat_reference]} {
                    set note "no clock at $reference"
                } elseif {![consistent $part_points $side [lindex $partition_worst $worst_index]] ||
                          ![consistent $flat_points $side [lindex $flat_worst $worst_index]]} {
                    set note "slack at a boundary point below the worst slack"
                } else {
                    set slack [compare $part_points $flat_points $index [lindex $part_latency $latency_side] \
                        [lindex $flat_reference $latency_side] $direction $check]
                    if {$slack eq ""} {
                        set slack -
                        set note "boundary cells differ between the levels"
                    } else {
                        set ok [expr {$slack >= 0}]
                        if {$budgeted} {
                            set equivalent [expr {$side eq "max" ? $budget - $slack : $budget + $slack}]
                        }
                        set note timed
                    }
                }
            } elseif {$part_state eq $flat_state} {
                set ok 1
                set note "$part_state at both levels"
            } elseif {$part_state eq "timed" && $flat_state eq "unread"} {
                set ok 1
                set note "not read by the top"
            } else {
                set note "partition $part_state, flat $flat_state"
            }
            lappend rows [list $instance $port $direction $check $budget $note $equivalent $slack $reference $ok]
        }
    }
}

set out [open ${stem}_ports.tsv w]
puts $out [join {instance port direction check budget_ns state flat_delay_ns slack_ns reference verdict} \t]
foreach row $rows {
    lassign $row instance port direction check budget note equivalent slack reference ok
    if {$equivalent ne "-"} { set equivalent [format %.3f $equivalent] }
    if {$slack ne "-"} { set slack [format %.3f $slack] }
    puts $out [join [list $instance $port $direction $check $budget $note $equivalent $slack $reference [expr {$ok ? "ok" : "fail"}]] \t]
}
close $out

set budgets [lsort -unique [lmap row $rows { lassign $row - - direction check budget; if {$budget eq "-"} continue; list $direction $check $budget }]]
result info budgets "from [file tail $group_sdc] as applied: [join [lmap item $budgets { join $item { } }] {, }] ns"

foreach instance $instances {
    foreach direction {input output} {
        set text {}
        set failed {}
        set count 0
        foreach check {setup hold} {
            set worst {}
            foreach row $rows {
                lassign $row row_instance port row_direction row_check budget note equivalent slack reference ok
                if {$row_instance ne $instance || $row_direction ne $direction || $row_check ne $check} continue
                if {$check eq "setup"} { incr count }
                if {!$ok} { lappend failed "$port $check ($note[expr {$slack ne "-" ? [format ", %.3f ns" $slack] : ""}])" }
                if {$slack ne "-" && ($worst eq "" || $slack < [lindex $worst 0])} { set worst [list $slack $port] }
            }
            if {$worst eq ""} {
                lappend text "$check none timed"
            } else {
                lappend text [format "%s %.3f ns (%s)" $check {*}$worst]
            }
        }
        set states {}
        foreach row $rows {
            lassign $row row_instance port row_direction row_check budget note
            if {$row_instance ne $instance || $row_direction ne $direction || $row_check ne "setup"} continue
            dict incr states [expr {$note eq "timed" ? "timed" : $note}]
        }
        set tally [join [lmap {state number} $states { string cat "$number " $state }] ", "]
        set line "worst [join $text {, }]; $count ports: $tally"
        if {[llength $failed]} {
            append line "; [llength $failed] failed: [join [lrange $failed 0 5] {; }][expr {[llength $failed] > 6 ? " ..." : ""}]"
        }
        result [expr {![llength $failed]}] "$instance ${direction}s" $line
    }
}

# WORST PATHS
# Paths inside one copy, inside the top alone, and across each copy's
# boundary, in each direction. These come last because a report with -from,
# -to or -through leaves the timer's arrivals filtered.
set report ${stem}_paths.rpt
set out [open $report w]
puts $out "# Worst flat paths, $mode mode, $corner corner, written by scripts/flat_timing.tcl"
close $out
proc paths {title side args} {
    set out [open $::report a]
    puts $out "\n# $title, [dict get {max setup min hold} $side]\n"
    close $out
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 3 {*}$args >> $::report
}
set top_cells [get_cells * -filter "ref_name != bsync_group"]
foreach side {max min} {
    paths "inside the top" $side -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]
}
set clock_ports [lmap port $port_order { if {![dict exists [dict get $ports $port facts] clock]} continue; set port }]
foreach instance $instances {
    set cells [get_cells $instance/*]
    set inputs [lmap pin [get_pins $instance/* -filter "direction == input"] {
        if {[lindex [split [get_full_name $pin] /] end] in $clock_ports} continue
        set pin
    }]
    set outputs [get_pins $instance/* -filter "direction == output"]
    foreach side {max min} {
        paths "inside $instance" $side -from $cells -to $cells
        paths "into $instance" $side -through $inputs
        paths "out of $instance" $side -through $outputs
    }
}

finish

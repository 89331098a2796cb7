proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {text} {
    puts "FAIL  tapein views: $text"
    exit 1
}

set design [env_or TAPEIN_DESIGN ""]
set mode [env_or TAPEIN_MODE ""]
set corner [env_or TAPEIN_CORNER ""]
set libraries [env_or TAPEIN_LIBS ""]
set netlist [env_or TAPEIN_NETLIST ""]
set spef [env_or TAPEIN_SPEF ""]
set sdc [env_or TAPEIN_SDC ""]
set sdc_out [env_or TAPEIN_SDC_OUT ""]
set clock_out [env_or TAPEIN_CLOCK_OUT ""]

if {$design eq "" || $corner eq "" || ($sdc ne "" && $mode ni {func shift})} {
    fail "TAPEIN_DESIGN, TAPEIN_CORNER and, with TAPEIN_SDC, TAPEIN_MODE (func or shift) must be set"
}
foreach file [concat $libraries [list $netlist] [lsearch -all -inline -not [list $spef $sdc] {}]] {
    if {![file readable $file]} { fail "cannot read '$file'" }
}

# DESIGN
foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
if {[catch {link_design $design} message]} { fail "$design does not link: $message" }
puts "tapein views: $design linked from [file tail $netlist], [llength [get_cells *]] instances,\
    [llength [get_ports *]] ports"
if {$spef eq ""} { exit 0 }

read_spef $spef
report_parasitic_annotation
if {$sdc eq ""} { exit 0 }

# The constraints take the mode from SIGNOFF_MODE, and after the tree they
# refer the port budgets to the layout's mean clock arrival.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} { fail "no clock after reading $sdc in mode $mode" }

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "tapein views: %s %s %s worst setup slack %.3f ns, hold %.3f ns" $design $mode $corner $setup $hold]

# EFFECTIVE SDC
# The written file holds the mode's own clocks, cases and budgets, with the
# budgets' reference pins resolved, so it needs neither SIGNOFF_MODE nor the
# sign-off helper that the source constraints call.
if {$sdc_out ne ""} {
    write_sdc -no_timestamp -digits 4 $sdc_out.body
    if {![file size $sdc_out.body]} { fail "empty $sdc_out" }
    set channel [open $sdc_out w]
    puts $channel "# $design, mode $mode: written by scripts/tapein_views.tcl from [file tail $sdc] on the final netlist"
    puts $channel "# and its $corner parasitics"
    set body [open $sdc_out.body]
    fcopy $body $channel
    close $body
    close $channel
    file delete $sdc_out.body
}

# CLOCK ARRIVALS
# Each register's arrival is taken midway between early and late. SRAMs and
# the partitions' clock pins are listed apart, since the tree drives them
# early on purpose.
proc numeric {values} {
    lsearch -all -inline -not -regexp $values {INF|^$}
}

proc arrival_row {label pins} {
    set mids {}
    set earliest {}
    set latest {}
    foreach pin $pins {
        set late [numeric [list [get_property $pin arrival_max_rise]]]
        set early [numeric [list [get_property $pin arrival_min_rise]]]
        if {![llength $late] || ![llength $early]} continue
        lappend mids [expr {($late + $early) / 2.0}]
        lappend earliest $early
        lappend latest $late
    }
    if {![llength $mids]} {
        return [format "%-34s %6d %8s %8s %8s" $label 0 - - -]
    }
    return [format "%-34s %6d %8.3f %8.3f %8.3f" $label [llength $mids] [tcl::mathfunc::min {*}$earliest] \
        [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] [tcl::mathfunc::max {*}$latest]]
}

proc crossing_slack {from to side} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return "-" }
    return [format %.3f [get_property [lindex $ends 0] slack]]
}

if {$clock_out ne ""} {
    set channel [open $clock_out w]
    puts $channel "$design, mode $mode, corner $corner, from [file tail $netlist] and [file tail $spef]"
    puts $channel [format "worst slack in this session: setup %.3f ns, hold %.3f ns" $setup $hold]
    puts $channel ""
    puts $channel [format "%-34s %6s %8s %8s %8s" "clock sinks (arrival from the pin, ns)" count earliest mean latest]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set registers {}
        set macros {}
        foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
            set cell [$pin instance]
            if {[get_property $cell ref_name] eq "bsync_group"} continue
            if {[get_property $cell is_memory]} {
                lappend macros $pin
            } else {
                lappend registers $pin
            }
        }
        puts $channel [arrival_row "$name registers" $registers]
        if {[llength $macros]} { puts $channel [arrival_row "$name SRAM clock pins" $macros] }
    }

    # A hardened block's clock pin has no register behind it at this level.
    set blocks [get_cells -quiet -filter "ref_name == bsync_group" *]
    foreach block $blocks {
        puts $channel [arrival_row "[get_name $block]/clk" [get_pins [get_name $block]/clk]]
    }

    set names [lmap clock [all_clocks] {get_name $clock}]
    if {[llength $names] > 1} {
        puts $channel ""
        puts $channel [format "%-34s %8s %8s" "worst slack between clocks (ns)" setup hold]
        foreach from $names {
            foreach to $names {
                if {$from eq $to} continue
                puts $channel [format "%-34s %8s %8s" "$from to $to" [crossing_slack $from $to max] \
                    [crossing_slack $from $to min]]
            }
        }
    }
    close $channel
}

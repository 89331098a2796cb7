set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set mode [env_or CHECK_MODE ""]
set corner [env_or CHECK_CORNER ""]
set report_dir [file normalize [env_or FLAT_TIMING_DIR $root/build/checks/flat_timing]]
file mkdir $report_dir $report_dir/partition

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# RESULT LINES
# A result is 1 or 0, or 'info' for a figure without a limit.
proc result {ok name text} {
    set state [dict get {1 PASS 0 FAIL info INFO} $ok]
    if {$state eq "FAIL"} { incr ::failures }
    set line [format "%s  %-5s %-4s %-16s %s" $state $::mode $::corner $name $text]
    puts $line
    if {[info exists ::summary]} { puts $::summary $line }
}

proc finish {} {
    set verdict [expr {$::failures ? "FAIL" : "PASS"}]
    set line "$verdict  flat timing $::mode $::corner: $::failures failed"
    puts $line
    if {[info exists ::summary]} {
        puts $::summary $line
        close $::summary
    }
    exit [expr {$::failures > 0}]
}

# LIBRARIES
# The same views as the sign-off runs and the layout flow: the platform's
# standard cells and the kit's SRAMs.
set corner_names {slow {1p08V_125C 1p08V_125C slow_1p08V_125C} fast {1p32V_m40C 1p32V_m55C fast_1p32V_m40C}}
if {$mode ni {func shift} || ![dict exists $corner_names $corner]} {
    result 0 inputs "CHECK_MODE must be func or shift and CHECK_CORNER slow or fast"
    finish
}
lassign [dict get $corner_names $corner] cell_corner sram_corner spef_corner
set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram_dir [env_or PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform/lib/sg13g2_stdcell_${corner}_$cell_corner.lib]
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    lappend libraries $sram_dir/${sram}_${corner}_$sram_corner.lib
}

# LAYOUT FILES
set group_signoff [env_or GROUP_SIGNOFF $root/build/signoff/bsync_group]
set top_signoff [env_or TOP_SIGNOFF $root/build/signoff/bsync_top]
set group_netlist [env_or CHECK_GROUP_NETLIST $group_signoff/layout/final.v]
set group_spef [env_or CHECK_GROUP_SPEF $group_signoff/parasitics/$spef_corner.spef]
set group_sdc [env_or CHECK_GROUP_SDC $root/constraints/bsync_group.sdc]
set top_netlist [env_or CHECK_TOP_NETLIST $top_signoff/layout/final.v]
set top_spef [env_or CHECK_TOP_SPEF $top_signoff/parasitics/$spef_corner.spef]
set top_sdc [env_or CHECK_TOP_SDC $root/constraints/bsync_top.sdc]

proc require_files {files} {
    set missing [lmap file $files { if {[file readable $file] && [file size $file] > 0} continue; set file }]
    if {[llength $missing]} {
        result 0 inputs "cannot read [join $missing {, }]"
        finish
    }
}

proc read_libraries {} {
    foreach library $::libraries {
        read_or_fail read_liberty $library
    }
}

# A command that fails to read its file fails the check.
proc read_or_fail {args} {
    if {[catch {uplevel #0 $args} message]} {
        result 0 inputs "[lindex $args 0] [lindex $args end]: $message"
        finish
    }
}

# The constraints take the mode from SIGNOFF_MODE and, read after the tree,
# count the port budgets from its propagated latencies.
proc read_constraints {sdc} {
    set ::SIGNOFF_MODE $::mode
    set ::env(SIGNOFF_MODE) $::mode
    set ::clock_tree_built 1
    set here [pwd]
    cd $::root
    set failed [catch {read_sdc $sdc} message]
    cd $here
    if {$failed} {
        result 0 inputs "read_sdc $sdc: $message"
        finish
    }
    set_propagated_clock [all_clocks]

    # The sign-off runs' analysis: on-chip variation, with recovery, removal
    # and clock gating checks.
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# BOUNDARY POINTS
# A partition port is a hierarchical pin in the flat design and has no timing
# of its own, so each port is timed at the leaf pins next to it, which are the
# same instances at both levels: past the port buffer of an input (its output
# carries the slew of the real driver), before the port buffer of an output
# (its input carries the delay into the real load).
proc one_stage {cell} {
    set view [$cell liberty_cell]
    expr {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter])}
}

# Pins of the top level's ports by name.
proc port_pins {} {
    set found {}
    set pins [[sta::top_instance] pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        dict set found [get_full_name $pin] $pin
    }
    $pins finish
    return $found
}

# Leaf pins on the net of a port or hierarchical pin, within the prefix.
proc leaf_pins {pin {prefix ""}} {
    set found {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [string match $prefix* [get_full_name $other]]} { lappend found $other }
    }
    $pins finish
    return $found
}

# A cell without outputs, an antenna diode, is no boundary point.
proc boundary_points {leaves direction} {
    set points {}
    foreach pin $leaves {
        set pin_direction [get_property $pin direction]
        set cell [$pin instance]
        if {![llength [get_pins -of_objects $cell -filter "direction == output"]]} {
            continue
        }
        if {$direction eq "input" && $pin_direction eq "input"} {
            if {[one_stage $cell]} {
                lappend points {*}[get_pins -of_objects $cell -filter "direction == output"]
            } else {
                lappend points $pin
            }
        } elseif {$direction eq "output" && $pin_direction eq "output"} {
            if {[one_stage $cell]} {
                lappend points {*}[get_pins -of_objects $cell -filter "direction == input"]
            } else {
                lappend points $pin
            }
        }
    }
    return $points
}

# Worst arrival, required time and slack of each edge at a pin, in seconds,
# or {} where none: {rise|fall {arrival_max arrival_min required_max
# required_min slack_max slack_min}}.
proc pin_times {pin} {
    set times {}
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            foreach side {max min} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set arrival [$path arrival]
                    set required [$path required]
                    if {abs($arrival) >= 1e-3} continue
                    dict lappend times $edge arrival_$side $arrival
                    # A pin on no constrained path reads a required time of
                    # exactly zero (or of infinity), never a real one.
                    if {$required != 0.0 && abs($required) < 1e-3} {
                        dict lappend times $edge required_$side $required
                        dict lappend times $edge slack_$side [expr {$side eq "max" ? $required - $arrival : $arrival - $required}]
                    }
                }
                $paths finish
            }
        }
    }
    set worst {}
    foreach edge {rise fall} {
        set values {}
        foreach {key pick} {arrival_max max arrival_min min required_max min required_min max slack_max min slack_min min} {
            if {[dict exists $times $edge $key]} {
                lappend values [tcl::mathfunc::$pick {*}[dict get $times $edge $key]]
            } else {
                lappend values {}
            }
        }
        dict set worst $edge $values
    }
    return $worst
}

# Latest and earliest rising clock arrival at a register's clock pin.
proc clock_latency {pin} {
    set late {}
    set early {}
    foreach vertex [$pin vertices] {
        foreach side {max min} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![string match "*(clock*" [$path tag]]} continue
                if {$side eq "max"} { lappend late [$path arrival] } else { lappend early [$path arrival] }
            }
            $paths finish
        }
    }
    if {![llength $late] || ![llength $early]} { return {} }
    list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]
}

# Constant value at every one of the pins, or {} when any is live.
proc held_value {pins} {
    set values [lsort -unique [lmap pin $pins { sta::pin_sim_logic_value $pin }]]
    expr {[llength $values] == 1 && [lindex $values 0] in {0 1} ? [lindex $values 0] : {}}
}

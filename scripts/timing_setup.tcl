set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0
set instances {u_group0 u_group1 u_group2 u_group3}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set mode [env_or CHECK_MODE ""]
set corner [env_or CHECK_CORNER ""]
set report_dir [env_or CHECK_REPORT_DIR $root/build/checks/$check_name]
file mkdir $report_dir
set summary [open $report_dir/${check_name}_${level}_${mode}_$corner.txt w]

# A result is 1 or 0, or 'info' for a figure without a limit and 'na' for a
# check that has no limit to hold here.
proc result {ok name text} {
    set state [dict get {1 PASS 0 FAIL info INFO na N/A} $ok]
    if {$state eq "FAIL"} { incr ::failures }
    set line [format "%s  %-5s %-5s %-5s %-16s %s" $state $::level $::mode $::corner $name $text]
    puts $line
    puts $::summary $line
}

proc finish {} {
    close $::summary
    puts "$::check_name ($::level, $::mode, $::corner): $::failures failed"
    exit [expr {$::failures > 0}]
}

# LIBRARIES
set kit [env_or PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set level_srams {
    group {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
    top {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
}
set corner_names {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}}
if {$mode ni {func shift} || ![dict exists $corner_names $corner] || ![dict exists $level_srams $level]} {
    result 0 inputs "CHECK_MODE must be func or shift, CHECK_CORNER slow or fast and the level group or top"
    finish
}
lassign [dict get $corner_names $corner] cell_corner sram_corner
# Standard cells from the platform's Liberty, which the flow and sign-off read.
set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set libraries [list $platform/lib/sg13g2_stdcell_${corner}_$cell_corner.lib]
foreach sram [dict get $level_srams $level] {
    lappend libraries $kit/sg13g2_sram/lib/${sram}_${corner}_$sram_corner.lib
}

# LAYOUT FILES
# The top is read flat: its netlist links the partition's netlist into all
# four copies, and each copy gets the partition's parasitics.
set group_netlist [env_or CHECK_GROUP_NETLIST $root/build/bsync_group/final/bsync_group.v]
set group_spef [env_or CHECK_GROUP_SPEF $root/build/bsync_group/final/bsync_group_$corner.spef]
set group_sdc [env_or CHECK_GROUP_SDC $root/constraints/bsync_group.sdc]
set top_netlist [env_or CHECK_TOP_NETLIST $root/build/bsync_top/final/bsync_top.v]
set top_spef [env_or CHECK_TOP_SPEF $root/build/bsync_top/final/bsync_top_$corner.spef]
set top_sdc [env_or CHECK_TOP_SDC $root/constraints/bsync_top.sdc]

set inputs [concat $libraries [list $group_netlist $group_spef $group_sdc]]
if {$level eq "top"} {
    lappend inputs $top_netlist $top_spef $top_sdc
}
set missing {}
foreach file $inputs {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
    result 0 inputs "cannot read [join $missing {, }]"
    finish
}

foreach library $libraries {
    read_liberty $library
}
read_verilog $group_netlist
if {$level eq "top"} {
    read_verilog $top_netlist
}
if {[catch {link_design bsync_$level} message]} {
    result 0 inputs "bsync_$level does not link: $message"
    finish
}
if {$level eq "top"} {
    read_spef $top_spef
    foreach instance $instances {
        if {[get_cells -quiet $instance] eq ""} {
            result 0 inputs "no instance $instance"
            finish
        }
        read_spef -path $instance $group_spef
    }
    set sdc $top_sdc
} else {
    read_spef $group_spef
    set sdc $group_sdc
}

# The constraints take the mode from SIGNOFF_MODE, and read after the tree
# they take its propagated latencies for the port budgets.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

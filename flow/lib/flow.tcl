# Shared steps of every level's layout. Make hands the settings over in the
# environment (FLOW_*), one stage per session of the router.

proc flow_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc flow_file {stage suffix} {
    set folder [file join $::env(FLOW_BUILD) $stage]
    file mkdir $folder
    return [file join $folder $::env(FLOW_DESIGN).$suffix]
}

proc flow_report_file {name} {
    set folder [file join $::env(FLOW_BUILD) reports]
    file mkdir $folder
    return [file join $folder $::env(FLOW_STAGE)_$name]
}

# HOOKS
# Options and steps that only the installed router knows come from its hook
# file, named in FLOW_HOOKS, as procs hook_NAME that take the arguments given
# here and return extra arguments. A router without the hook skips the step.
proc flow_hook {name args} {
    set hooks [flow_env FLOW_HOOKS]
    if {$hooks ne "" && [info procs ::hook_$name] eq ""} {
        source $hooks
    }
    if {[info procs ::hook_$name] eq ""} {
        return {}
    }
    return [::hook_$name {*}$args]
}

# LIBRARIES
proc flow_read_libraries {} {
    set platform $::env(FLOW_PLATFORM)
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach lef [flow_env FLOW_MACRO_LEFS] {
        read_lef $lef
    }

    define_corners {*}$::env(FLOW_CORNERS)
    foreach corner $::env(FLOW_CORNERS) {
        foreach lib $::env(FLOW_LIBS_[string toupper $corner]) {
            read_liberty -corner $corner $lib
        }

        # A block's budgeted view times the late paths only, and its own view
        # the early ones.
        foreach lib [flow_env FLOW_LIBS_[string toupper $corner]_EARLY] {
            read_liberty -corner $corner -min $lib
        }
    }
}

# PARASITICS
# Sign-off extracts once with the kit's rules and the technology LEF's cut
# resistances, and times the slow corner with 12% more capacitance and the
# fast corner with 12% less. The flow's estimates and extractions are scaled
# the same way, so that repair sees sign-off's slack.
set flow_capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

# The platform's wire values, per corner. The database does not keep them,
# so they are read again after each restore.
proc flow_read_parasitic_model {} {
    set in [open $::env(FLOW_PLATFORM)/setRC.tcl]
    set commands [lsearch -all -inline -regexp [split [read $in] "\n"] {^\s*set_(layer|wire)_rc\s}]
    close $in
    foreach corner $::env(FLOW_CORNERS) {
        set scale [dict get $::flow_capacitance_scale $corner]
        foreach command $commands {
            set index [lsearch -exact $command -capacitance]
            if {$index >= 0} {
                lset command [expr {$index + 1}] [expr {[lindex $command [expr {$index + 1}]] * $scale}]
            }
            {*}$command -corner $corner
        }
    }
}

# The platform's via values replace the technology LEF's cut resistances in
# the database, so extraction takes them back from the LEF first.
proc flow_lef_cut_resistances {} {
    set in [open $::env(FLOW_PLATFORM)/lef/sg13g2_tech.lef]
    set text [read $in]
    close $in
    set resistances {}
    foreach {- layer body} [regexp -all -inline {LAYER\s+(\S+)\s*\n(.*?)\nEND\s+\1} $text] {
        if {[regexp {TYPE\s+CUT} $body] && [regexp {\n\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
            dict set resistances $layer $ohms
        }
    }
    if {[dict size $resistances] == 0} {
        error "flow: no cut resistance in the technology LEF"
    }
    return $resistances
}

# The timer takes the extraction only through a SPEF, which the stage keeps
# at nominal capacitance, with a scaled copy for each corner.
proc flow_extract {} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} [flow_lef_cut_resistances] {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
    set spef [flow_file $::env(FLOW_STAGE) spef]
    write_spef $spef
    foreach corner $::env(FLOW_CORNERS) {
        set in [open $spef]
        set text [read $in]
        close $in
        set scale [dict get $::flow_capacitance_scale $corner]
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
            error "flow: no capacitance unit in $spef"
        }
        set scaled [flow_file $::env(FLOW_STAGE) $corner.spef]
        set out [open $scaled w]
        puts -nonewline $out $text
        close $out
        read_spef -corner $corner $scaled
    }
}

proc flow_read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# OPEN AND SAVE
# A stage starts from the netlist or from the database of the stage before.
proc flow_open {} {
    set_thread_count $::env(THREADS)
    flow_read_libraries
    set from $::env(FLOW_FROM)
    if {[file extension $from] eq ".v"} {
        read_verilog $from
        link_design $::env(FLOW_TOP)
    } else {
        read_db $from
    }
    flow_read_parasitic_model
    flow_read_constraints
}

# A stage script may save early and go on with trials that are not kept; the
# driver then saves nothing more.
proc flow_save {} {
    set ::flow_saved 1
    set stage $::env(FLOW_STAGE)
    write_db [flow_file $stage odb]
    write_def [flow_file $stage def]
    write_verilog [flow_file $stage v]
    write_sdc [flow_file $stage sdc]
}

# GLOBAL ROUTE
# The router carries on past overflow while the edges over their adjusted
# capacity still have free tracks, and writes its congestion report only when
# there is overflow. The tracks over capacity, summed from the report, are
# written beside it, and more than max_tracks stop the stage.
proc flow_global_route {report {max_tracks 0}} {
    file delete -force $report
    global_route -congestion_report_file $report -verbose
    set edges 0
    set tracks 0
    if {[file exists $report]} {
        set file [open $report]
        set text [read $file]
        close $file
        set edges [regexp -all {violation type:} $text]
        foreach {match value} [regexp -all -inline {congestion:(\d+)} $text] {
            incr tracks $value
        }
        if {$edges > 0 && $tracks == 0} {
            error "global route: $edges congested edges in $report, but no track count read"
        }
    }
    set file [open [flow_report_file overflow.txt] w]
    puts $file "overflow_tracks $tracks edges $edges"
    close $file
    if {$tracks > $max_tracks} {
        error "global route over its adjusted capacity by $tracks tracks on $edges gcell edges (at most $max_tracks), see $report"
    }
}

# REPORTS
proc flow_report_timing {corner {tag ""}} {
    set file [flow_report_file timing_$corner$tag.txt]
    set out [open $file w]
    foreach {check kind} {setup max hold min} {
        puts $out [format "worst %s slack %.3f ns, total negative %.3f ns" $check \
            [worst_slack -$kind -corner $corner] [total_negative_slack -$kind -corner $corner]]
        set ends {}
        foreach path [find_timing_paths -corner $corner -path_delay $kind -group_path_count 5 \
                          -unique_paths_to_endpoint] {
            lappend ends [list [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] \
                              [get_full_name [$path endpoint]]]
        }
        foreach end [lrange [lsort -real -index 0 $ends] 0 4] {
            puts $out [format "  %8.3f  %s -> %s" {*}$end]
        }
    }
    close $out
    foreach kind {max min} {
        report_checks -corner $corner -path_delay $kind -group_path_count 5 -format end -digits 3 >> $file
        report_checks -corner $corner -path_delay $kind -group_path_count 5 -fields {slew capacitance fanout} \
            -digits 3 >> $file
    }
}

proc flow_report_design {} {
    set file [flow_report_file design.txt]
    report_design_area > $file
    report_cell_usage >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $file
}

# Worst setup slack at the slow corner by path class, from a saved layout
# stage (PATH_STUDY_OUT names the table). A class that matches no pin fails.
set ::flow_saved 1
if {[flow_env PATH_STUDY_CLOCKS ideal] eq "propagated"} {
    set ::clock_tree_built 1
    flow_read_constraints
}
estimate_parasitics -placement

proc study_pins {patterns direction} {
    set pins {}
    foreach pattern $patterns {
        if {[string match port:* $pattern]} {
            set ports [expr {$direction eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
            foreach port $ports {
                if {[string match [string range $pattern 5 end] [get_full_name $port]]} {
                    lappend pins $port
                }
            }
        } elseif {[string match cell:* $pattern]} {
            set cells [get_cells -quiet [string range $pattern 5 end]]
            if {[llength $cells] == 0} {
                continue
            }
            set registers [dict create]
            foreach register [all_registers -cells] {
                dict set registers [get_full_name $register] 1
            }
            set cells [lmap cell $cells { if {![dict exists $registers [get_full_name $cell]]} continue; set cell }]
            if {[llength $cells] == 0} {
                continue
            }
            set pins [concat $pins $cells]
        } else {
            set pins [concat $pins [get_pins -quiet $pattern]]
        }
    }
    return $pins
}

set out [open $::env(PATH_STUDY_OUT) w]
puts $out [format "%-28s %9s  %s" class slack "worst path"]
foreach {name from to} $::path_classes {
    set arguments {}
    if {$from ne ""} {
        set pins [study_pins $from from]
        if {[llength $pins] == 0} {
            error "path study: class $name matches no start in $from"
        }
        lappend arguments -from $pins
    }
    if {$to ne ""} {
        set pins [study_pins $to to]
        if {[llength $pins] == 0} {
            error "path study: class $name matches no end in $to"
        }
        lappend arguments -to $pins
    }
    set paths [find_timing_paths -corner slow -path_delay max -group_path_count 1 -sort_by_slack {*}$arguments]
    if {[llength $paths] == 0} {
        puts $out [format "%-28s %9s  %s" $name untimed -]
        continue
    }
    set path [lindex $paths 0]
    foreach other $paths {
        if {[$other slack] < [$path slack]} {
            set path $other
        }
    }
    puts $out [format "%-28s %9.3f  %s -> %s" $name [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $out

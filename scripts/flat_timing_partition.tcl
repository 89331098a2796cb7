source [file join [file dirname [info script]] flat_timing_common.tcl]
set stem $report_dir/partition/flat_timing_partition_${mode}_$corner
file delete $stem.tsv $stem.sdc

require_files [concat $libraries [list $group_netlist $group_spef $group_sdc]]
read_libraries
read_or_fail read_verilog $group_netlist
if {[catch {link_design bsync_group} message]} {
    result 0 inputs "bsync_group does not link: $message"
    finish
}
read_or_fail read_spef $group_spef
read_constraints $group_sdc
sta::find_requireds

# CONSTRAINT SET AS APPLIED
# The partition's constraints as the timer holds them, one line for each
# port, are read back in a safe interpreter: every command is recorded with
# its objects as kind:name.
write_sdc -no_timestamp -digits 6 $stem.sdc
set reader [interp create -safe]
foreach kind {port pin clock cell net lib_cell lib_pin} {
    $reader eval [list proc get_${kind}s {args} "return \[lmap name \[lindex \$args end\] {string cat $kind: \$name}\]"]
}
$reader eval {
    proc current_design {args} {}
    set ::records {}
    proc unknown {args} { lappend ::records $args; return }
}
set channel [open $stem.sdc]
set text [read $channel]
close $channel
if {[catch {$reader eval $text} message]} {
    result 0 inputs "cannot read back the constraints: $message"
    finish
}
set records [$reader eval {set ::records}]
interp delete $reader

# Options that take a value; every other word with a dash is a flag.
set valued {-clock -reference_pin -from -to -through -comment -name -period -waveform -lib_cell -pin -library
    -from_pin -to_pin}
proc parse {words} {
    set options {}
    set positional {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in $::valued} {
            dict lappend options $word {*}[lindex $words [incr i]]
        } elseif {[string match -* $word] && ![string is double $word]} {
            dict set options $word 1
        } else {
            lappend positional $word
        }
    }
    list $options $positional
}

set constraints {}
foreach record $records {
    set command [lindex $record 0]
    lassign [parse [lrange $record 1 end]] options positional
    switch -- $command {
        create_clock {
            foreach object [lindex $positional end] { dict set constraints $object clock 1 }
        }
        set_case_analysis {
            foreach object [lindex $positional end] { dict set constraints $object held [lindex $positional 0] }
        }
        set_input_delay - set_output_delay {
            set sides [lmap side {max min} { if {[dict exists $options -$side]} { set side } else continue }]
            if {![llength $sides]} { set sides {max min} }
            set reference [expr {[dict exists $options -reference_pin] ? [lindex [dict get $options -reference_pin] 0] : ""}]
            foreach object [lindex $positional end] {
                foreach side $sides { dict set constraints $object delay_$side [lindex $positional 0] }
                dict set constraints $object reference [string range $reference 4 end]
            }
        }
    }
}

# PORTS
# Each port gets a line with what the constraint set says of it, and each
# leaf pin beside it a line with its times. The clock latency of the port's
# reference register, or of the clock port's first load for a port without
# one, is written once, so that the flat run can count from the same pin.
set port_pins [port_pins]
set clock_ports [lmap {key facts} $constraints { if {![string match port:* $key] || ![dict exists $facts clock]} continue; string range $key 5 end }]
if {[llength $clock_ports] != 1 || ![dict exists $port_pins [lindex $clock_ports 0]]} {
    result 0 inputs "the partition's constraints create [llength $clock_ports] clocks on its ports, not one"
    finish
}
set clock_loads [lmap pin [leaf_pins [dict get $port_pins [lindex $clock_ports 0]]] {
    if {[get_property $pin direction] ne "input"} continue
    set pin
}]
set clock_reference [get_full_name [lindex $clock_loads 0]]
set latencies {}
set out [open $stem.tsv.new w]
puts $out [join {record port direction key value} \t]
puts $out [join [list worst {} {} slack [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]] \t]
puts $out [join [list clock $clock_reference {} latency [clock_latency [get_pins $clock_reference]]] \t]
foreach port [lsort -dictionary [dict keys $port_pins]] {
    set direction [get_property [get_ports $port] direction]
    if {$direction ni {input output}} continue
    set leaves [leaf_pins [dict get $port_pins $port]]
    set key port:$port
    set facts [expr {[dict exists $constraints $key] ? [dict get $constraints $key] : {}}]
    puts $out [join [list port $port $direction facts $facts] \t]
    if {[dict exists $facts clock]} continue

    set points [boundary_points $leaves $direction]
    set reference $clock_reference
    if {[dict exists $facts reference] && [dict get $facts reference] ne ""} { set reference [dict get $facts reference] }
    if {![dict exists $latencies $reference]} {
        set pin [get_pins -quiet $reference]
        dict set latencies $reference [expr {$pin eq "" ? {} : [clock_latency $pin]}]
        puts $out [join [list reference $reference {} latency [dict get $latencies $reference]] \t]
    }
    puts $out [join [list measure $port $direction reference $reference] \t]
    set held [held_value [expr {$direction eq "input" ? $leaves : $points}]]
    if {$held ne ""} {
        puts $out [join [list measure $port $direction held $held] \t]
    }
    foreach point $points {
        puts $out [join [list point $port $direction [get_full_name $point] [pin_times $point]] \t]
    }
}
close $out
file rename -force $stem.tsv.new $stem.tsv
puts "partition context written to $stem.tsv"
exit 0

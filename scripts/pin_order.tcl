if {$argc != 4} {
    puts stderr "usage: tclsh pin_order.tcl group|top DEF TABLE PARTITION_DEF"
    exit 2
}
lassign $argv level def_file table_file partition_def
set root [file dirname [file dirname [file normalize [info script]]]]
set failures {}

proc stray {text} {
    lappend ::failures $text
}

proc give_up {text} {
    puts "FAIL  pin order $::level: $text"
    exit 1
}

# FLOW SETTINGS
# Pitches, layers and margins come from the level's own settings, so the
# check follows them when they change. Only plain 'set NAME VALUE' lines are
# taken, since the settings file also reads what the flow passes it.
if {$level ni {group top}} { give_up "level must be group or top" }
set design [expr {$level eq "group" ? "bsync_group" : "bsync_top"}]
set wanted [dict get {
    group {pin_layer pin_pitch pin_group_gap clock_pin_x}
    top {edge_pin_layer channel_pin_inset strip_pin_inset}
} $level]
if {[catch {open $root/flow/$design/setup.tcl} settings]} { give_up "cannot read flow/$design/setup.tcl" }
foreach line [split [read $settings] \n] {
    if {[regexp {^set (\w+)\s+([^\s;$\[]+)\s*(;#.*)?$} $line -> name value] && $name in $wanted} {
        set $name $value
    }
}
close $settings
foreach name $wanted {
    if {![info exists $name]} { give_up "flow/$design/setup.tcl sets no $name" }
}

# DEF PINS
proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc die_box {text} {
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] ||
        ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
        give_up "no UNITS or DIEAREA"
    }
    return [list $units [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
        [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
}

if {![file readable $def_file]} { give_up "cannot read $def_file" }
set text [read_text $def_file]
lassign [die_box $text] units die_x0 die_y0 die_x1 die_y1
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < $start} { give_up "no PINS section in $def_file" }
set section [string range $text $start $end]

# Partition placements give the strip and the channel as built.
set partitions [regexp -all -inline {\n\s*-\s+(\S+)\s+bsync_group\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text]
unset text

# Each pin is kept as direction, layer, edge and the centre of its shape,
# and each supply pin as its shapes.
set pins [dict create]
set supplies [dict create]
foreach entry [split [string map [list " ;\n" \x01] $section] \x01] {
    if {![regexp {^\s*(?:PINS \d+ ;\s*)?-\s+(\S+)\s+\+\s+NET} $entry -> name]} continue
    if {[string match "*+ SPECIAL*" $entry] || [regexp {USE (POWER|GROUND)} $entry]} {
        if {[regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $entry -> px py]} {
            foreach {- layer rx0 ry0 rx1 ry1} [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry] {
                dict lappend supplies "$name $layer" [list [expr {double($px + $rx0) / $units}] \
                    [expr {double($py + $ry0) / $units}] [expr {double($px + $rx1) / $units}] \
                    [expr {double($py + $ry1) / $units}]]
            }
        }
        continue
    }
    set direction [expr {[regexp {DIRECTION (\w+)} $entry -> value] ? $value : "?"}]
    if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer rx0 ry0 rx1 ry1] ||
        ![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> px py orient]} {
        stray "$name: no placed shape in the DEF"
        continue
    }
    if {$orient ne "N"} {
        stray "$name: shape orientation $orient, only N is read"
        continue
    }
    set x0 [expr {double($px + $rx0) / $units}]
    set x1 [expr {double($px + $rx1) / $units}]
    set y0 [expr {double($py + $ry0) / $units}]
    set y1 [expr {double($py + $ry1) / $units}]
    set edges {}
    if {abs($y0 - $die_y0) < 1e-3} { lappend edges S }
    if {abs($y1 - $die_y1) < 1e-3} { lappend edges N }
    if {abs($x0 - $die_x0) < 1e-3} { lappend edges W }
    if {abs($x1 - $die_x1) < 1e-3} { lappend edges E }
    set edge [expr {[llength $edges] == 1 ? [lindex $edges 0] : "-"}]
    dict set pins $name [dict create direction [string tolower $direction] layer $layer edge $edge \
        x [expr {($x0 + $x1) / 2}] y [expr {($y0 + $y1) / 2}] group ""]
}
if {![dict size $pins]} { give_up "no signal pin in $def_file" }
set centre [expr {($die_x0 + $die_x1) / 2}]

# RULES
proc ports {patterns} {
    set found {}
    foreach name [dict keys $::pins] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return [lsort -dictionary $found]
}

proc claim {group names} {
    if {![llength $names]} { stray "$group: no port in the DEF" }
    foreach name $names {
        set owner [dict get $::pins $name group]
        if {$owner ne ""} {
            stray "$name: in both $owner and $group"
        }
        dict set ::pins $name group $group
    }
}

proc value {name key} {
    return [dict get $::pins $name $key]
}

proc require_edge {names edge layers} {
    foreach name $names {
        if {[value $name edge] ne $edge} {
            stray "$name: on edge [value $name edge], not $edge"
        }
        if {[value $name layer] ni $layers} {
            stray "$name: on [value $name layer], not [join $layers { or }]"
        }
    }
}

# The pins must follow the list in one direction along the edge, strictly.
proc require_monotonic {group names axis {sense any}} {
    if {[llength $names] < 2} return
    set values [lmap name $names {value $name $axis}]
    set rising [expr {[lindex $values 1] > [lindex $values 0]}]
    if {$sense eq "up" && !$rising || $sense eq "down" && $rising} {
        stray "$group: [lindex $names 1] is on the wrong side of [lindex $names 0]"
        return
    }
    foreach previous [lrange $names 0 end-1] name [lrange $names 1 end] {
        set step [expr {[value $name $axis] - [value $previous $axis]}]
        if {($rising && $step <= 0) || (!$rising && $step >= 0)} {
            stray "$group: $name out of order after $previous"
        }
    }
}

proc require_window {names axis low high} {
    foreach name $names {
        set at [value $name $axis]
        if {$at < $low - 1e-3 || $at > $high + 1e-3} {
            stray [format "%s: %s = %.3f outside %.3f to %.3f" $name $axis $at $low $high]
        }
    }
}

proc span {names axis} {
    set values [lmap name $names {value $name $axis}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Groups on different layers may share a stretch of the edge. A group lies
# above another when both of its ends do.
proc require_above {upper lower} {
    lassign $upper upper_name upper_names
    lassign $lower lower_name lower_names
    lassign [span $upper_names y] upper_low upper_high
    lassign [span $lower_names y] lower_low lower_high
    if {$upper_low <= $lower_low || $upper_high <= $lower_high} {
        stray "$upper_name ([format %.2f $upper_low] to [format %.2f $upper_high] um) is not above\
            $lower_name ([format %.2f $lower_low] to [format %.2f $lower_high] um)"
        return
    }
    set upper_layers [lsort -unique [lmap name $upper_names {value $name layer}]]
    set lower_layers [lsort -unique [lmap name $lower_names {value $name layer}]]
    set shared [lmap layer $upper_layers {expr {$layer in $lower_layers ? $layer : [continue]}}]
    if {$upper_low < $lower_high && [llength $shared]} {
        stray "$upper_name and $lower_name overlap on [join $shared {, }]"
    }
}

if {$level eq "group"} {
    # PARTITION
    # The floorplan script's own pin list gives the order, clock first at the
    # south-east corner and then westward at a fixed pitch.
    set script [read_text $root/flow/bsync_group/floorplan.tcl]
    if {![regexp {\nset pin_groups (\{.*?\n\})} $script -> pin_groups]} {
        give_up "flow/bsync_group/floorplan.tcl states no pin_groups"
    }
    set x $clock_pin_x
    set index 0
    foreach patterns [lindex $pin_groups 0] {
        set group "group [incr index] ([join $patterns { }])"
        set names {}
        foreach pattern $patterns {
            lappend names {*}[ports [list $pattern]]
        }
        claim $group $names
        require_edge $names S [list $pin_layer]
        foreach name $names {
            if {abs([value $name x] - $x) > 1e-3} {
                stray [format "%s: x = %.3f, stated %.3f" $name [value $name x] $x]
            }
            set x [expr {$x - $pin_pitch}]
        }
        set x [expr {$x - $pin_group_gap}]
    }
} else {
    # TOP
    # The rules restate flow/bsync_top/pins.tcl.
    # The strip lies between the two partition rows and the channel between
    # the two columns, as placed.
    if {![file readable $partition_def]} { give_up "cannot read $partition_def" }
    set channel_text [open $partition_def]
    set head [read $channel_text 4000]
    close $channel_text
    lassign [die_box $head] - group_x0 group_y0 group_x1 group_y1
    set group_width [expr {$group_x1 - $group_x0}]
    set group_height [expr {$group_y1 - $group_y0}]
    if {[llength $partitions] != 16} { give_up "[expr {[llength $partitions] / 4}] partitions placed, not 4" }
    set south_tops {}
    set north_bottoms {}
    set west_rights {}
    set east_lefts {}
    foreach {- name px py} $partitions {
        set px [expr {double($px) / $units}]
        set py [expr {double($py) / $units}]
        if {$py + $group_height / 2 < ($die_y0 + $die_y1) / 2} {
            lappend south_tops [expr {$py + $group_height}]
        } else {
            lappend north_bottoms $py
        }
        if {$px + $group_width / 2 < $centre} {
            lappend west_rights [expr {$px + $group_width}]
        } else {
            lappend east_lefts $px
        }
    }
    if {[llength $south_tops] != 2 || [llength $west_rights] != 2} { give_up "partitions are not placed 2 x 2" }
    set strip_bottom [tcl::mathfunc::max {*}$south_tops]
    set strip_top [tcl::mathfunc::min {*}$north_bottoms]
    set channel_west [tcl::mathfunc::max {*}$west_rights]
    set channel_east [tcl::mathfunc::min {*}$east_lefts]

    set axi [ports {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]
    set west_count [expr {([llength $axi] + 1) / 2}]
    set axi_west [lrange $axi 0 [expr {$west_count - 1}]]
    set axi_east [lrange $axi $west_count end]
    claim "AXI west" $axi_west
    claim "AXI east" $axi_east
    require_edge $axi S [list $edge_pin_layer]
    require_monotonic "AXI west" $axi_west x down
    require_monotonic "AXI east" $axi_east x up
    require_window $axi_west x $die_x0 $channel_west
    require_window $axi_east x $channel_east $die_x1

    set inputs [ports [list {ft_in\[*}]]
    set outputs [ports [list {ft_out\[*}]]
    claim "feedthrough in" $inputs
    claim "feedthrough out" $outputs
    require_edge $inputs N [list $edge_pin_layer]
    require_edge $outputs S [list $edge_pin_layer]
    set width [llength $inputs]
    set half [expr {$width / 2}]
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set in "ft_in\[$bit\]"
        set out "ft_out\[$bit\]"
        if {![dict exists $pins $in] || ![dict exists $pins $out]} {
            stray "feedthrough bit $bit: missing $in or $out"
            continue
        }
        lappend bits $in
        if {abs([value $in x] - [value $out x]) > 1e-3} {
            stray [format "feedthrough bit %d: in at x = %.3f, out at %.3f" $bit [value $in x] [value $out x]]
        }
        if {($bit < $half) != ([value $in x] < $centre)} {
            stray "feedthrough bit $bit: on the wrong side of the die centre"
        }
    }
    require_monotonic "feedthrough" $bits x up
    if {[llength $outputs] != $width} { stray "feedthrough: $width inputs, [llength $outputs] outputs" }

    set names [ports {clk aclk rst_n aresetn scan_en test_mode scan_in* scan_out*}]
    claim "clock, reset and test" $names
    require_edge $names S {Metal2 Metal4}
    require_window $names x [expr {$channel_west + $channel_pin_inset}] [expr {$channel_east - $channel_pin_inset}]

    set west {}
    foreach stem {dl3_ dl2_ ul_in_ dl1_ dl0_} {
        set names [ports [list $stem*]]
        claim "west $stem*" $names
        require_edge $names W {Metal3 Metal5}
        require_window $names y [expr {$strip_bottom + $strip_pin_inset}] [expr {$strip_top - $strip_pin_inset}]
        require_monotonic "west $stem*" $names y
        dict set west $stem [list "$stem*" $names]
    }
    if {[dict size $west] == 5 && [llength [lindex [dict get $west ul_in_] 1]]} {
        foreach stem {dl0_ dl1_} { require_above [dict get $west $stem] [dict get $west ul_in_] }
        foreach stem {dl2_ dl3_} { require_above [dict get $west ul_in_] [dict get $west $stem] }
    }

    foreach stem {rf_gate ul_out_} {
        set names [ports [list $stem*]]
        claim "east $stem*" $names
        require_edge $names E {Metal3 Metal5}
        require_window $names y [expr {$strip_bottom + $strip_pin_inset}] [expr {$strip_top - $strip_pin_inset}]
        require_monotonic "east $stem*" $names y
    }
}

# COMMON RULES
# Every pin belongs to a stated group, and no two pins share a spot on one
# layer of one edge.
dict for {name data} $pins {
    if {[dict get $data group] eq ""} { stray "$name: in no stated group" }
}
set spots [dict create]
dict for {name data} $pins {
    set key [format "%s %s %.3f %.3f" [dict get $data edge] [dict get $data layer] [dict get $data x] [dict get $data y]]
    if {[dict exists $spots $key]} {
        stray "$name: on the same spot as [dict get $spots $key]"
    }
    dict set spots $key $name
}

# TABLE
# Order runs west to east on the south and north edges and south to north on
# the west and east edges.
set rows {}
foreach edge {S E N W} {
    set axis [expr {$edge in {S N} ? "x" : "y"}]
    set names [dict keys [dict filter $pins script {name data} {expr {[dict get $data edge] eq $edge}}]]
    set sorted [lsort -command [list apply {{axis a b} {
        set difference [expr {[value $a $axis] - [value $b $axis]}]
        if {$difference != 0} { return [expr {$difference < 0 ? -1 : 1}] }
        return [string compare [value $a layer] [value $b layer]]
    }} $axis] $names]
    set order 0
    foreach name $sorted {
        lappend rows [list $name $edge [value $name layer] [value $name $axis] [incr order] \
            [value $name direction] [value $name group]]
    }
}
foreach name [dict keys [dict filter $pins script {name data} {expr {[dict get $data edge] eq "-"}}]] {
    lappend rows [list $name - [value $name layer] [value $name x] - [value $name direction] [value $name group]]
}

set edge_names {S south E east N north W west - off-edge}
set channel [open $table_file w]
puts $channel "$design pins from [file tail $def_file], die [format %.2f [expr {$die_x1 - $die_x0}]] x\
    [format %.2f [expr {$die_y1 - $die_y0}]] um, position in um along the edge"
puts $channel ""
puts $channel [format "%-20s %-6s %-10s %10s %6s %-7s %s" port edge layer position order dir group]
foreach row $rows {
    lassign $row name edge layer position order direction group
    puts $channel [format "%-20s %-6s %-10s %10.3f %6s %-7s %s" $name [dict get $edge_names $edge] $layer \
        $position $order $direction $group]
}
# SUPPLY PINS
# Straps are summed up per net and layer: their width, the pitch between
# straps of one net, the first and last centre and the span along them.
if {[dict size $supplies]} {
    puts $channel ""
    puts $channel [format "%-5s %-10s %5s %-10s %7s %8s %10s %10s %s" net layer count direction width pitch first last span]
}
dict for {key shapes} $supplies {
    lassign $key net layer
    set across {}
    set along {}
    set widths {}
    set horizontal 0
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        set horizontal [expr {($x1 - $x0) > ($y1 - $y0)}]
        lappend widths [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
        lappend across [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
        lappend along {*}[expr {$horizontal ? [list $x0 $x1] : [list $y0 $y1]}]
    }
    set across [lsort -real $across]
    set steps [lmap a [lrange $across 0 end-1] b [lrange $across 1 end] {format %.2f [expr {$b - $a}]}]
    set pitch "-"
    if {[llength $steps]} {
        set counts [dict create]
        foreach step $steps { dict incr counts $step }
        set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    }
    puts $channel [format "%-5s %-10s %5d %-10s %7.2f %8s %10.2f %10.2f %.2f to %.2f" $net $layer [llength $shapes] \
        [expr {$horizontal ? "horizontal" : "vertical"}] [tcl::mathfunc::max {*}$widths] $pitch [lindex $across 0] \
        [lindex $across end] [tcl::mathfunc::min {*}$along] [tcl::mathfunc::max {*}$along]]
}

puts $channel ""
if {[llength $failures]} {
    foreach text $failures { puts $channel "STRAY  $text" }
    puts $channel "FAIL  [llength $failures] strays from the stated order"
} else {
    puts $channel "PASS  [llength $rows] pins in the stated order"
}
close $channel

set csv [open [file rootname $table_file].csv w]
puts $csv "port,edge,layer,position_um,order,direction,group"
foreach row $rows {
    lassign $row name edge layer position order direction group
    puts $csv [join [list $name [dict get $edge_names $edge] $layer [format %.3f $position] $order $direction \
        "\"$group\""] ,]
}
close $csv

if {[llength $failures]} {
    foreach text [lrange $failures 0 19] { puts "STRAY  $text" }
    if {[llength $failures] > 20} { puts "... [expr {[llength $failures] - 20}] more in $table_file" }
    puts "FAIL  pin order $design: [llength $failures] strays from the stated order ($table_file)"
    exit 1
}
puts "PASS  pin order $design: [llength $rows] pins in the stated order ($table_file)"

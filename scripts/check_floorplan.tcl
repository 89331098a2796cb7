set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0
set lines {}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc result {ok name text} {
    set state [expr {$ok ? "PASS" : "FAIL"}]
    if {!$ok} { incr ::failures }
    set line [format "%s  %-20s %s" $state $name $text]
    puts $line
    lappend ::lines $line
}

proc finish {} {
    set report [env_or CHECK_REPORT ""]
    if {$report ne ""} {
        file mkdir [file dirname $report]
        set out [open $report w]
        puts $out [join $::lines \n]
        close $out
    }
    puts "floorplan check ($::level): $::failures failed"
    exit [expr {$::failures > 0}]
}

# TARGETS
set level [env_or CHECK_LEVEL ""]
set targets {
    group {
        width 1440.0 height 965.0 outline_tolerance 4.0
        utilization 0.62 utilization_tolerance 0.01
        top_layer Metal5 macro_orient {R0}
        clock_pin clk clock_corner_share 0.05
        spare_share {0.01 0.02} spare_reach 100.0
    }
    top {
        max_aspect 1.3 max_area_mm2 7.0 max_channel 40.0
        top_layer TopMetal1 macro_orient {R0 MX MY R180}
        partition bsync_group
        spare_share {0.01 0.02} spare_reach 100.0
    }
}
if {![dict exists $targets $level]} {
    result 0 inputs "CHECK_LEVEL must be group or top, not '$level'"
    finish
}
set target [dict get $targets $level]
set allowed_orient {R0 MX MY R180}
set pin_spacing 40.0
set chains 8

# Top ports by edge, with bus indices taken off.
set port_sides {
    west  {dl0_valid dl0_data dl1_valid dl1_data dl2_valid dl2_data dl3_valid dl3_data ul_in_valid ul_in_data}
    east  {ul_out_valid ul_out_data rf_gate}
    north {ft_in}
    south {ft_out clk aclk rst_n aresetn scan_en test_mode scan_in scan_out
           s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata
           s_axi_wstrb s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready
           s_axi_araddr s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp}
}

# Quadrant and orientation of each partition copy, west/east then north/south.
set partition_places {
    u_group0 {west north R0}
    u_group1 {east north MY}
    u_group2 {west south MX}
    u_group3 {east south R180}
}

# LIBRARIES AND LAYOUT
set kit [env_or PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set macro_lefs [dict create \
    group [list RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist] \
    top [list RM_IHPSG13_1P_256x64_c2_bm_bist]]
set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach macro [dict get $macro_lefs $level] {
    lappend lef_files $kit/sg13g2_sram/lef/$macro.lef
}
if {$level eq "top"} {
    lappend lef_files [env_or GROUP_VIEWS $root/build/bsync_group/views]/bsync_group.lef
}
set lef_files [concat $lef_files [env_or CHECK_LEFS ""]]

set def_file [env_or CHECK_DEF ""]
foreach file [concat $lef_files [list $def_file]] {
    if {$file eq "" || ![file readable $file]} {
        result 0 inputs "cannot read '$file'"
        finish
    }
}
foreach file $lef_files {
    if {[catch {read_lef $file} message]} {
        result 0 inputs "read_lef $file: $message"
        finish
    }
}
if {[catch {read_def $def_file} message]} {
    result 0 inputs "read_def $def_file: $message"
    finish
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
        lappend cells $inst
    }
}

# FLOW SETTINGS
# The level's flow scripts are read line by line, its setup files first. Only
# plain 'set' commands are run, in a separate interpreter, so that settings
# written as variables can be resolved where a command uses them. A level
# whose settings override another's names its setup files in the order that
# the flow sources them (CHECK_FLOW_SETUP).
set flow_dir [env_or CHECK_FLOW_DIR $root/flow/bsync_$level]
set flow_files [lmap file [lsort [glob -nocomplain -directory $flow_dir *.tcl]] {file normalize $file}]
set setup_files [lmap file [env_or CHECK_FLOW_SETUP [file join $flow_dir setup.tcl]] {file normalize $file}]
foreach file $setup_files {
    if {![file readable $file]} { result 0 settings "cannot read the setup file $file" }
}
set flow_files [concat [lmap file $setup_files {expr {[file readable $file] ? $file : [continue]}}] \
    [lmap file $flow_files {expr {$file in $setup_files ? [continue] : $file}}]]
set settings [interp create]
set commands {}
foreach file $flow_files {
    set channel [open $file]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set pending ""
    foreach line [split $text \n] {
        append pending $line \n
        if {![info complete $pending]} continue
        set command [string trim $pending]
        set pending ""
        if {[regexp {^set\s} $command]} { catch {$settings eval $command} }
        lappend commands [list $file $command]
    }
}

proc setting_words {file command} {
    if {[catch {$::settings eval [list subst $command]} expanded] || [catch {llength $expanded}]} {
        result 0 settings "cannot read in [file tail $file]: $command"
        return {}
    }
    return $expanded
}

proc option_value {words option} {
    set index [lsearch -exact $words $option]
    if {$index < 0} { return "" }
    return [lindex $words [expr {$index + 1}]]
}

set layer_ranges {}
set halo {}
foreach entry $commands {
    lassign $entry file command
    foreach line [split $command \n] {
        set line [string trim $line]
        if {[regexp {^set_routing_layers\s} $line]} {
            set words [setting_words $file $line]
            foreach option {-signal -clock} {
                set value [option_value $words $option]
                set range [list $option $value [file tail $file]]
                if {$value ne "" && $range ni $layer_ranges} { lappend layer_ranges $range }
            }
        } elseif {[regexp {^cut_rows\s} $line]} {
            set words [setting_words $file $line]
            set x [option_value $words -halo_width_x]
            set y [option_value $words -halo_width_y]
            if {[string is double -strict $x] && [string is double -strict $y]} {
                set halo [list $x $y]
            } else {
                result 0 settings "cannot read the halo in [file tail $file]: $line"
            }
        }
    }
}
if {![llength $layer_ranges] && [$settings eval {info exists signal_layers}]} {
    lappend layer_ranges [list -signal [$settings eval {set signal_layers}] setup.tcl]
    if {[$settings eval {info exists clock_layers}]} {
        lappend layer_ranges [list -clock [$settings eval {set clock_layers}] setup.tcl]
    }
}
if {![llength $halo] && [$settings eval {info exists macro_halo}]} {
    set value [$settings eval {set macro_halo}]
    set halo [list $value $value]
}

# OUTLINE
if {$level eq "group"} {
    set plan_width [dict get $target width]
    set plan_height [dict get $target height]
    set tolerance [dict get $target outline_tolerance]
    set ok [expr {abs($die_width - $plan_width) <= $tolerance && abs($die_height - $plan_height) <= $tolerance}]
    result $ok outline [format "%.2f x %.2f um (plan %.0f x %.0f +/- %.0f um)" \
        $die_width $die_height $plan_width $plan_height $tolerance]
} else {
    set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
    set area [expr {$die_width * $die_height / 1e6}]
    result [expr {$aspect <= [dict get $target max_aspect]}] aspect \
        [format "%.3f (%.2f x %.2f um, at most %.1f)" $aspect $die_width $die_height [dict get $target max_aspect]]
    result [expr {$area <= [dict get $target max_area_mm2]}] area \
        [format "%.3f mm2 (at most %.1f)" $area [dict get $target max_area_mm2]]
}

# STARTING UTILIZATION
# Cells of the floorplan stage and the macros over the core area; fill, decap
# and antenna cells are not counted.
if {$level eq "group"} {
    set core_source "the flow's core_area"
    if {[$settings eval {info exists core_area}] && [llength [$settings eval {set core_area}]] == 4} {
        set core [$settings eval {set core_area}]
    } else {
        set core [box_um [$block getCoreArea]]
        set core_source "the rows"
    }
    set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
    # Starting utilization is taken on the netlist that enters the floorplan,
    # ahead of scan replacement, the tree and repair.
    set start_netlist [env_or CHECK_SYNTH_NETLIST ""]
    if {$start_netlist eq "" || ![file readable $start_netlist]} {
        result 0 utilization "cannot read the synthesized netlist '$start_netlist'"
    } else {
        set channel [open $start_netlist]
        set in_components 1
        set used 0.0
        set unknown {}
        while {[gets $channel line] >= 0} {
            if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\S+)\s*\(} $line -> master_name name]} continue
            if {$master_name in {module input output inout wire assign}} continue
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                lappend unknown $master_name
                continue
            }
            if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} continue
            set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        close $channel
        set utilization [expr {$used / $core_area}]
        set goal [dict get $target utilization]
        set tolerance [dict get $target utilization_tolerance]
        if {[llength $unknown]} {
            result 0 utilization "no LEF for [lsort -unique $unknown] in $start_netlist"
        } elseif {$used == 0.0} {
            result 0 utilization "no cells read from $start_netlist"
        } else {
            result [expr {abs($utilization - $goal) <= $tolerance}] utilization \
                [format "%.1f%% (%.3f mm2 of synthesized cells, spare cells not counted, over a core of %.3f mm2 from %s, plan %.0f%% +/- %.0f points)" \
                    [expr {100 * $utilization}] [expr {$used / 1e6}] [expr {$core_area / 1e6}] $core_source \
                    [expr {100 * $goal}] [expr {100 * $tolerance}]]
        }
    }
}

# MACRO ORIENTATION
set turned {}
set wrong {}
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni $allowed_orient} {
        lappend turned "[$inst getName] $orient"
    }
    if {[[$inst getMaster] getName] ne "bsync_group" && $orient ni [dict get $target macro_orient]} {
        lappend wrong "[$inst getName] $orient"
    }
}
result [expr {[llength $macros] > 0 && ![llength $turned]}] macro_orientation \
    "[llength $macros] macros, [llength $turned] outside R0/MX/MY/R180 [lrange $turned 0 3]"
if {$level eq "group"} {
    result [expr {![llength $wrong]}] sram_orientation "[llength $wrong] SRAMs not in R0 [lrange $wrong 0 3]"
}

# MACRO SPACING
# A pin edge is where a signal pin of the macro touches the outline, over the
# stretch that its pins take. Another macro faces that edge when it lies
# beyond it and overlaps that stretch, widened by the spacing at both ends.
proc pin_edges {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set edges [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getMPins] eq ""} continue
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        foreach edge {south north west east} touches [list [expr {$py0 - $y0 < 1.0}] [expr {$y1 - $py1 < 1.0}] \
                [expr {$px0 - $x0 < 1.0}] [expr {$x1 - $px1 < 1.0}]] {
            if {!$touches} continue
            set span [expr {$edge in {south north} ? [list $px0 $px1] : [list $py0 $py1]}]
            if {[dict exists $edges $edge]} {
                lassign [dict get $edges $edge] low high
                set span [list [expr {min($low, [lindex $span 0])}] [expr {max($high, [lindex $span 1])}]]
            }
            dict set edges $edge $span
        }
    }
    return $edges
}

set closest {}
set close_pairs {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    dict for {edge span} [pin_edges $inst] {
        lassign $span low high
        set low [expr {$low - $pin_spacing}]
        set high [expr {$high + $pin_spacing}]
        foreach other $macros {
            if {$other eq $inst} continue
            lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
            set across_x [expr {min($high, $ox1) - max($low, $ox0) > 0}]
            set across_y [expr {min($high, $oy1) - max($low, $oy0) > 0}]
            switch $edge {
                south { set gap [expr {$across_x && $oy1 <= $y0 ? $y0 - $oy1 : ""}] }
                north { set gap [expr {$across_x && $oy0 >= $y1 ? $oy0 - $y1 : ""}] }
                west  { set gap [expr {$across_y && $ox1 <= $x0 ? $x0 - $ox1 : ""}] }
                east  { set gap [expr {$across_y && $ox0 >= $x1 ? $ox0 - $x1 : ""}] }
            }
            if {$gap eq ""} continue
            if {$closest eq "" || $gap < $closest} { set closest $gap }
            if {$gap < $pin_spacing} {
                lappend close_pairs [format "%s(%s)-%s %.1f" [$inst getName] $edge [$other getName] $gap]
            }
        }
    }
}
if {$closest eq ""} {
    result 1 macro_spacing "no macro faces a pin edge of another"
} else {
    result [expr {![llength $close_pairs]}] macro_spacing \
        [format "closest %.1f um across a pin edge (at least %.0f) %s" $closest $pin_spacing [lrange $close_pairs 0 3]]
}

# HALOS
# Rows and placed cells must keep the flow's halo around every macro.
if {[llength $halo] != 2} {
    result 0 macro_halo "no macro halo (cut_rows -halo_width_x/-halo_width_y or macro_halo) in $flow_dir"
} else {
    lassign $halo halo_x halo_y
    set intruders {}
    set row_boxes [lmap row [$block getRows] {box_um [$row getBBox]}]
    set cell_boxes [lmap inst $cells {
        if {![$inst isPlaced]} continue
        list [$inst getName] {*}[box_um [$inst getBBox]]
    }]
    set margin 0.001
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set hx0 [expr {$x0 - $halo_x + $margin}]
        set hy0 [expr {$y0 - $halo_y + $margin}]
        set hx1 [expr {$x1 + $halo_x - $margin}]
        set hy1 [expr {$y1 + $halo_y - $margin}]
        foreach box $row_boxes {
            lassign $box rx0 ry0 rx1 ry1
            if {$rx0 < $hx1 && $rx1 > $hx0 && $ry0 < $hy1 && $ry1 > $hy0} {
                lappend intruders "row at ($rx0 $ry0) by [$inst getName]"
            }
        }
        foreach box $cell_boxes {
            lassign $box name cx0 cy0 cx1 cy1
            if {$cx0 < $hx1 && $cx1 > $hx0 && $cy0 < $hy1 && $cy1 > $hy0} {
                lappend intruders "$name by [$inst getName]"
            }
        }
    }
    result [expr {![llength $intruders]}] macro_halo \
        "[llength $intruders] rows or cells inside the $halo_x x $halo_y um halo [lrange $intruders 0 2]"
}

# PINS
proc port_base {name} { regsub {\[[0-9]+\]$} $name "" }

proc port_boxes {port} {
    set boxes {}
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] {*}[box_um $box]]
        }
    }
    return $boxes
}

proc port_side {port} {
    set sides {}
    foreach box [port_boxes $port] {
        lassign $box layer x0 y0 x1 y1
        if {$y0 <= $::die_y0 + 1.0} { dict set sides south 1 }
        if {$y1 >= $::die_y1 - 1.0} { dict set sides north 1 }
        if {$x0 <= $::die_x0 + 1.0} { dict set sides west 1 }
        if {$x1 >= $::die_x1 - 1.0} { dict set sides east 1 }
    }
    return [dict keys $sides]
}

set signal_ports {}
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} { lappend signal_ports $port }
}

set misplaced {}
set unplaced {}
set unlisted {}
foreach port $signal_ports {
    set name [$port getName]
    if {![llength [port_boxes $port]]} {
        lappend unplaced $name
        continue
    }
    if {$level eq "group"} {
        set wanted south
    } else {
        set wanted ""
        dict for {side names} $port_sides {
            if {[port_base $name] in $names} { set wanted $side }
        }
        if {$wanted eq ""} {
            lappend unlisted $name
            continue
        }
    }
    set found [port_side $port]
    if {$found ne $wanted} { lappend misplaced "$name on [expr {$found eq {} ? {no edge} : $found}], not $wanted" }
}
set text "[llength $signal_ports] signal pins, [llength $misplaced] off their edge, [llength $unplaced] unplaced"
if {$level eq "top"} { append text ", [llength $unlisted] without an edge in the port table" }
result [expr {[llength $signal_ports] && ![llength $misplaced] && ![llength $unplaced] && ![llength $unlisted]}] \
    pin_edges "$text [lrange [concat $misplaced $unplaced $unlisted] 0 3]"

# The partition's clock pin sits at the east end of its south edge, which is
# the corner next to the die centre in every copy.
if {$level eq "group"} {
    set clock_port [$block findBTerm [dict get $target clock_pin]]
    set share [dict get $target clock_corner_share]
    if {$clock_port eq "NULL" || ![llength [port_boxes $clock_port]]} {
        result 0 clock_pin "no placed pin [dict get $target clock_pin]"
    } else {
        lassign [lindex [port_boxes $clock_port] 0] layer x0 y0 x1 y1
        set from_corner [expr {$die_x1 - ($x0 + $x1) / 2.0}]
        set limit [expr {$share * $die_width}]
        result [expr {$from_corner <= $limit && [port_side $clock_port] eq "south"}] clock_pin \
            [format "%.1f um from the south-east corner on the %s edge (at most %.1f)" \
                $from_corner [port_side $clock_port] $limit]
    }
}

# ROUTING LAYERS
set top_layer [$tech findLayer [dict get $target top_layer]]
set top_level [$top_layer getRoutingLevel]
set bad_ranges {}
foreach range $layer_ranges {
    lassign $range option value file
    lassign [split $value -] low high
    set low_layer [$tech findLayer $low]
    set high_layer [$tech findLayer $high]
    if {$low_layer eq "NULL" || $high_layer eq "NULL"} {
        lappend bad_ranges "$option $value in $file unreadable"
    } elseif {[$high_layer getRoutingLevel] > $top_level} {
        lappend bad_ranges "$option $value in $file"
    }
}
if {![llength $layer_ranges]} {
    result 0 routing_setting "no set_routing_layers or signal_layers in $flow_dir"
} else {
    result [expr {![llength $bad_ranges]}] routing_setting \
        "[join [lsort -unique [lmap range $layer_ranges {lrange $range 0 1}]] {, }] (up to [$top_layer getName]) $bad_ranges"
}

set high_pins {}
foreach port $signal_ports {
    foreach box [port_boxes $port] {
        set layer [$tech findLayer [lindex $box 0]]
        if {[$layer getRoutingLevel] > $top_level} { lappend high_pins "[$port getName] [lindex $box 0]" }
    }
}
result [expr {![llength $high_pins]}] pin_layers \
    "[llength $high_pins] signal pins above [$top_layer getName] [lrange $high_pins 0 3]"

# Routed wires are read from the DEF text, NETS section only; supply wires in
# SPECIALNETS follow the grid's own layers.
set channel [open $def_file]
set in_nets 0
set wire_layers {}
while {[gets $channel line] >= 0} {
    if {!$in_nets} {
        if {[regexp {^\s*NETS\s} $line]} { set in_nets 1 }
        continue
    }
    if {[regexp {^\s*END\s+NETS} $line]} break
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
        dict incr wire_layers $layer
    }
}
close $channel
if {![dict size $wire_layers]} {
    result 1 routed_layers "no routed signal wires in the DEF yet"
} else {
    set above {}
    dict for {layer count} $wire_layers {
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $top_level} { lappend above "$layer ($count)" }
    }
    result [expr {![llength $above]}] routed_layers \
        "signal wires on [lsort [dict keys $wire_layers]], above [$top_layer getName]: [expr {[llength $above] ? $above : {none}}]"
}

# PARTITION PLACEMENT
if {$level eq "top"} {
    set partition [dict get $target partition]
    set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
    set centre_y [expr {($die_y0 + $die_y1) / 2.0}]
    set boxes {}
    set misplaced {}
    dict for {name place} $partition_places {
        lassign $place column row orient
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition} {
            lappend misplaced "$name missing"
            continue
        }
        set box [box_um [$inst getBBox]]
        dict set boxes $name $box
        lassign $box x0 y0 x1 y1
        set found_column [expr {($x0 + $x1) / 2.0 < $centre_x ? "west" : "east"}]
        set found_row [expr {($y0 + $y1) / 2.0 < $centre_y ? "south" : "north"}]
        if {$found_column ne $column || $found_row ne $row || [$inst getOrient] ne $orient} {
            lappend misplaced "$name $found_row-$found_column [$inst getOrient]"
        }
    }
    result [expr {![llength $misplaced]}] partitions \
        "[dict size $boxes] of 4 copies found, NW R0, NE MY, SW MX, SE R180 wanted, misplaced: [expr {[llength $misplaced] ? $misplaced : {none}}]"

    set channels {}
    foreach {west east} {u_group0 u_group1 u_group2 u_group3} {
        if {[dict exists $boxes $west] && [dict exists $boxes $east]} {
            lappend channels [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
        }
    }
    set limit [dict get $target max_channel]
    if {[llength $channels] != 2} {
        result 0 channel "cannot measure without all four copies"
    } else {
        set ok [expr {[tcl::mathfunc::max {*}$channels] <= $limit && [tcl::mathfunc::min {*}$channels] >= 0}]
        result $ok channel [format "%.2f and %.2f um between the columns (at most %.0f)" {*}$channels $limit]
    }
}

# SCAN
proc is_flop {master} {
    expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}
}
proc is_scan_flop {master} {
    expr {[is_flop $master] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}
proc is_latch {master} {
    expr {[$master findMTerm D] ne "NULL" && ([$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL")}
}
# Buffers, inverters and delay cells: one signal input, one output.
proc single_input {master} {
    set inputs {}
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { lappend inputs [$mterm getName] }
            OUTPUT { incr outputs }
        }
    }
    if {[llength $inputs] == 1 && $outputs == 1 && ![is_flop $master] && ![$master isBlock]} {
        return [lindex $inputs 0]
    }
    return ""
}

proc net_driver {net} {
    set drivers {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] in {INPUT INOUT}} { lappend drivers [list port $port] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [list pin $iterm] }
    }
    return $drivers
}

# A metal-only change may take spare cells into the design (CHECK_TAKEN). They
# are then held to the design's rules and no longer count as spares.
set taken [env_or CHECK_TAKEN ""]
proc is_spare {name} {
    expr {[string match spare_* $name] && $name ni $::taken}
}

set all_flops {}
set plain_flops {}
foreach inst $cells {
    set master [$inst getMaster]
    if {![is_flop $master] || [is_spare [$inst getName]]} continue
    lappend all_flops [$inst getName]
    if {![is_scan_flop $master]} { lappend plain_flops [$inst getName] }
}
result [expr {[llength $all_flops] > 0 && ![llength $plain_flops]}] scan_flops \
    "[llength $all_flops] flops, [llength $plain_flops] without scan [lrange $plain_flops 0 3]"

# Each chain is traced back from its scan_out port: through buffers,
# inverters and lockup latches, from a scan flop's output to its SCD pin, and
# at the top through each partition segment from scan_out[i] to scan_in[i].
set chained [dict create]
set chain_texts {}
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
        lappend broken "chain $chain: no scan_out\[$chain\]"
        continue
    }
    set net [$out_port getNet]
    set order {}
    set latches 0
    set error ""
    while {$error eq ""} {
        set drivers [net_driver $net]
        if {[llength $drivers] != 1} {
            set error "net [$net getName] has [llength $drivers] drivers"
            break
        }
        lassign [lindex $drivers 0] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_in\[$chain\]"} { set error "reaches port [$object getName]" }
            break
        }
        set inst [$object getInst]
        set master [$inst getMaster]
        set pin [[$object getMTerm] getName]
        set next_pin ""
        if {[is_scan_flop $master]} {
            if {[dict exists $chained [$inst getName]]} {
                set error "[$inst getName] is on two chains or a loop"
                break
            }
            dict set chained [$inst getName] $chain
            lappend order flop
            set next_pin SCD
        } elseif {[is_latch $master]} {
            incr latches
            set next_pin D
        } elseif {$level eq "top" && [$master getName] eq [dict get $target partition]} {
            if {$pin ne "scan_out\[$chain\]"} {
                set error "enters [$inst getName] at $pin"
                break
            }
            lappend order [$inst getName]
            set next_pin "scan_in\[$chain\]"
        } else {
            set next_pin [single_input $master]
            if {$next_pin eq ""} {
                set error "driven by [$inst getName]/$pin ([$master getName])"
                break
            }
        }
        set net [[$inst findITerm $next_pin] getNet]
        if {$net eq "NULL"} { set error "[$inst getName]/$next_pin is open" }
    }
    if {$error ne ""} {
        lappend broken "chain $chain $error"
        continue
    }
    set forward [lreverse $order]
    set flops [llength [lsearch -all -exact $forward flop]]
    if {$level eq "top"} {
        set segments [lsearch -all -inline -not -exact $forward flop]
        set expected {u_group0 u_group1 u_group2 u_group3}
        set first_flop [lsearch -exact $forward flop]
        if {$segments ne $expected || ($first_flop >= 0 && $first_flop < 4)} {
            lappend broken "chain $chain runs through $segments with top flops at [lsearch -all -exact $forward flop], not groups 0 to 3 then the top"
            continue
        }
    }
    lappend chain_texts "$chain:$flops[expr {$latches ? "+${latches}L" : ""}]"
}
result [expr {![llength $broken]}] scan_chains \
    "[llength $chain_texts] of $chains chains from scan_in\[i\] to scan_out\[i\], flops per chain [join $chain_texts { }] [lrange $broken 0 2]"
set spare_chained [lmap name [dict keys $chained] {expr {[is_spare $name] ? $name : [continue]}}]
set off_chain [expr {[llength $all_flops] - [llength $plain_flops] - [dict size $chained] + [llength $spare_chained]}]
result [expr {[llength $broken] == 0 && $off_chain == 0 && ![llength $spare_chained]}] scan_coverage \
    "[dict size $chained] scan flops on chains, $off_chain off them, [llength $spare_chained] spare flops on them [lrange $spare_chained 0 3]"

# SPARE CELLS
# Groups are named spare_N_*. Every input of a spare cell is held by a spare
# tie cell, every other output is open, and every register of the design is
# within reach of a group's centre.
set groups [dict create]
set spare_count 0
set loose {}
set taken_found 0
foreach inst $cells {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
    if {![is_spare [$inst getName]]} {
        incr taken_found
        continue
    }
    incr spare_count
    set box [$inst getBBox]
    set is_tie [string match *_tie* [$inst getName]]
    if {!$is_tie} {
        dict lappend groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {!$is_tie && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend loose "[$inst getName]/[$mterm getName] drives [$net getName]"
            }
            continue
        }
        set tied 0
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match spare_*_tie* [[$other getInst] getName]]} {
                    set tied 1
                }
            }
        }
        if {!$tied} {
            lappend loose "[$inst getName]/[$mterm getName] not on a spare tie cell"
        }
    }
}
set centres {}
dict for {group boxes} $groups {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
# The reach is a placement target. A final layout of a metal-only change is
# measured with its registers where the placed design had them
# (CHECK_REACH_DEF), and with only the groups that keep a cell other than a
# tie cell.
set placed [dict create]
set reach_def [env_or CHECK_REACH_DEF ""]
if {$reach_def ne ""} {
    set in [open $reach_def]
    set section 0
    while {[gets $in line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set section 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$section && [regexp {^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
            dict set placed [string map {\\ {}} $name] [list $x $y]
        }
    }
    close $in
    if {![dict size $placed]} {
        result 0 spare_reach "no placed components in $reach_def"
        finish
    }
}
set farthest {0.0 none}
set registers 0
foreach inst $cells {
    set master [$inst getMaster]
    if {(![is_flop $master] && ![is_latch $master]) || [string match spare_* [$inst getName]]} continue
    incr registers
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$reach_def ne ""} {
        set key [string map {\\ {}} [$inst getName]]
        if {![dict exists $placed $key]} {
            result 0 spare_reach "[$inst getName] is not in $reach_def"
            finish
        }
        lassign [dict get $placed $key] x y
        set cx [expr {$x + [$master getWidth] / 2.0}]
        set cy [expr {$y + [$master getHeight] / 2.0}]
    }
    set best ""
    foreach centre $centres {
        set distance [um [expr {hypot([lindex $centre 0] - $cx, [lindex $centre 1] - $cy)}]]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    if {$best eq ""} { set best inf }
    if {$best > [lindex $farthest 0]} { set farthest [list $best [$inst getName]] }
}
lassign [dict get $target spare_share] share_low share_high
set share [expr {[llength $cells] ? double($spare_count) / [llength $cells] : 0.0}]
result [expr {$spare_count > 0 && $share >= $share_low && $share <= $share_high}] spare_count \
    [format "%d groups, %d cells, %.2f%% of %d placed cells (plan %.0f%% to %.0f%%)" [dict size $groups] $spare_count \
        [expr {100 * $share}] [llength $cells] [expr {100 * $share_low}] [expr {100 * $share_high}]]
result [expr {[llength $centres] > 0 && [lindex $farthest 0] <= [dict get $target spare_reach]}] spare_reach \
    [format "farthest of %d registers %.1f um from a group%s (%s, plan %.0f um)" $registers [lindex $farthest 0] \
        [expr {$reach_def ne "" ? " with a free cell, at their placed sites" : ""}] [lindex $farthest 1] \
        [dict get $target spare_reach]]
if {[llength $taken]} {
    result [expr {$taken_found == [llength $taken]}] spare_taken \
        "$taken_found of [llength $taken] taken spare cells found, held to the design's rules"
}
result [expr {$spare_count > 0 && ![llength $loose]}] spare_ties \
    "[llength $loose] spare pins not tied or not open [lrange $loose 0 3]"

finish

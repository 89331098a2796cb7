proc port_names {patterns} {
    return [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
}

# TOPMETAL1 COLUMNS
# The feedthrough and the AXI bus cross the partition rows on TopMetal1, each
# bit on one track from its pin straight over a partition. A track is free
# where no supply strap of the top or of a partition lies within a wire's
# width and spacing of it.
set tm1 [[[ord::get_db] getTech] findLayer $edge_pin_layer]
set tm1_clearance [expr {[$tm1 getWidth] / 2 + [$tm1 getSpacing]}]
set blocked {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq $tm1} {
                lappend blocked [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set columns {}
foreach inst [instances_of $group_master] {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {$layer eq $tm1} {
                lappend blocked [list [$rect xMin] [$rect xMax]]
            }
        }
    }
}

proc free_track {x} {
    foreach span $::blocked {
        lassign $span low high
        if {$x > $low - $::tm1_clearance && $x < $high + $::tm1_clearance} {
            return 0
        }
    }
    return 1
}

set centre [expr {[$die xMax] / 2}]
set west_tracks {}
set east_tracks {}
foreach x [[$block findTrackGrid $tm1] getGridX] {
    set over_partition 0
    foreach span [lsort -unique $columns] {
        lassign $span low high
        if {$x - $tm1_clearance > $low && $x + $tm1_clearance < $high} {
            set over_partition 1
        }
    }
    if {!$over_partition || ![free_track $x]} {
        continue
    }
    if {$x < $centre} {
        lappend west_tracks $x
    } else {
        lappend east_tracks $x
    }
}
set west_tracks [lsort -integer -decreasing $west_tracks]   ;# nearest the channel first
set east_tracks [lsort -integer -increasing $east_tracks]

# The columns beside the clock channel are left free: from a pin there the
# global route took the channel's foot, whose tracks the trunks and the
# control trees need, rather than TopMetal1 over the partition.
set channel_edge [expr {round(($channel / 2 + $channel_pin_clearance) * $dbu)}]
set west_tracks [lmap x $west_tracks {expr {$x < $centre - $channel_edge ? $x : [continue]}}]
set east_tracks [lmap x $east_tracks {expr {$x > $centre + $channel_edge ? $x : [continue]}}]
puts "pins: [llength $west_tracks] free TopMetal1 tracks over the west partitions, [llength $east_tracks] over the east"

proc place_on_track {port x edge} {
    set length $::edge_pin_length
    set y [expr {$edge eq "top" ? $::die_height - $length / 2 : $length / 2}]
    set width [um [$::tm1 getWidth]]
    place_pin -pin_name $port -layer $::edge_pin_layer -location [list [um $x] $y] -pin_size [list $width $length]
}

# Global routing counts one TopMetal1 wire in each gcell column as what
# detailed routing can fill, although a gcell holds two tracks. The crossing
# bits therefore take one free track per gcell column, outward from the
# clock channel, and with run above 0 a column is left free after every run
# columns taken. Returns the tracks taken for count bits and the tracks left
# beyond the last column used.
proc spread_tracks {tracks count {run 0}} {
    set taken {}
    set last_column ""
    set index 0
    set in_run 0
    foreach x $tracks {
        set column [expr {int(floor([um $x] / $::gcell))}]
        if {$column ne $last_column} {
            set last_column $column
            if {[llength $taken] == $count} {
                break
            }
            if {$run > 0 && $in_run == $run} {
                set in_run 0
                incr index
                continue
            }
            lappend taken $x
            incr in_run
        }
        incr index
    }
    if {[llength $taken] < $count} {
        error "pins: $count crossing bits need as many gcell columns, found [llength $taken]"
    }
    return [list $taken [lrange $tracks $index end]]
}

# AXI BUS
# The AXI pins take the columns next to the clock channel, half on each
# side, since the slave sits at the centre of the strip.
set axi_ports [port_names {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]
set west_count [expr {([llength $axi_ports] + 1) / 2}]
set east_count [expr {[llength $axi_ports] - $west_count}]
lassign [spread_tracks $west_tracks $west_count $crossing_run] west_axi west_tracks
lassign [spread_tracks $east_tracks $east_count $crossing_run] east_axi east_tracks
foreach port [lrange $axi_ports 0 [expr {$west_count - 1}]] x $west_axi {
    place_on_track $port $x bottom
}
foreach port [lrange $axi_ports $west_count end] x $east_axi {
    place_on_track $port $x bottom
}

# FEEDTHROUGH
# Bit i enters and leaves at the same x, the lower half of the bus over the
# west column and the upper half over the east column, in ascending order
# from west to east. The bus takes the next columns outward.
set width [llength [get_ports {ft_in[*]}]]
set half [expr {$width / 2}]
set west_feedthrough [lindex [spread_tracks $west_tracks $half] 0]
set east_feedthrough [lindex [spread_tracks $east_tracks [expr {$width - $half}]] 0]
set feedthrough_tracks [concat [lsort -integer -increasing $west_feedthrough] [lsort -integer -increasing $east_feedthrough]]
for {set bit 0} {$bit < $width} {incr bit} {
    place_on_track "ft_in\[$bit\]" [lindex $feedthrough_tracks $bit] top
    place_on_track "ft_out\[$bit\]" [lindex $feedthrough_tracks $bit] bottom
}

# CLOCK, RESET AND TEST
# These enter at the foot of the clock channel and run up it to the strip.
set channel_low [expr {$die_width / 2 - $channel / 2 + $channel_pin_inset}]
set channel_high [expr {$die_width / 2 + $channel / 2 - $channel_pin_inset}]
set_io_pin_constraint -region bottom:$channel_low-$channel_high \
    -pin_names [port_names {clk aclk rst_n aresetn scan_en test_mode scan_in* scan_out*}]

# WEST AND EAST ENDS OF THE STRIP
# Downlink streams 0 and 1 feed the north partitions and enter above the
# uplink input, streams 2 and 3 below it. The uplink output and the RF gate
# controls leave the strip's east end. Each of the three west bands gets a
# stretch of the edge of its own, so that the placer cannot lay one group
# beside another on the other layer: the upper downlink streams take the top
# 60 um, the uplink input the 120 um below (129 pins, 108 um on one layer),
# and the lower streams the rest.
set low [expr {$strip_bottom + $strip_pin_inset}]
set high [expr {$strip_top - $strip_pin_inset}]
set upper_low [expr {$high - 60}]
set uplink_low [expr {$upper_low - 120}]
set_io_pin_constraint -region left:$upper_low-$high -pin_names [concat [port_names {dl1_*}] [port_names {dl0_*}]]
set_io_pin_constraint -region left:$uplink_low-$upper_low -pin_names [port_names {ul_in_*}]
set_io_pin_constraint -region left:$low-$uplink_low -pin_names [concat [port_names {dl3_*}] [port_names {dl2_*}]]
set_io_pin_constraint -region right:$low-$high \
    -pin_names [concat [port_names {rf_gate*}] [port_names {ul_out_*}]]
foreach group {dl3_* dl2_* ul_in_* dl1_* dl0_* rf_gate* ul_out_*} {
    set_io_pin_constraint -group -order -pin_names [port_names $group]
}

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks \
    -write_pin_placement [flow_report_file pins.txt]

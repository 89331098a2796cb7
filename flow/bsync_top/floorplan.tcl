set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc instances_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

# OUTLINE
set group_cell [[ord::get_db] findMaster $group_master]
set group_width [um [$group_cell getWidth]]
set group_height [um [$group_cell getHeight]]
set die_width [expr {2 * $group_width + $channel + 2 * $side_margin}]
set die_height [expr {2 * $group_height + $strip + 2 * $edge_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
puts "floorplan: die $die_width x $die_height um"

# TRACKS
# Metal1 to Metal5 follow the cells' grid. TopMetal1 keeps its own pitch of
# width plus spacing, since the bits that cross the partitions run on it side
# by side.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $column_pitch -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARTITIONS
# One layout serves all four copies, turned so that every copy has its pins on
# the strip and its clock pin at the corner next to the die centre. A copy
# that is mirrored in x is shifted so that its pins still land on the grid of
# the vertical layers.
proc on_column_grid {x width orientation} {
    set pitch $::column_pitch
    if {$orientation in {MY R180}} {
        return [expr {round(($x + $width) / $pitch) * $pitch - $width}]
    }
    return [expr {round($x / $pitch) * $pitch}]
}

set strip_bottom [expr {$edge_margin + $group_height}]
set strip_top [expr {$strip_bottom + $strip}]
set east_x [expr {$side_margin + $group_width + $channel}]
set places [dict create \
    0 [list $side_margin $strip_top R0] \
    1 [list $east_x $strip_top MY] \
    2 [list $side_margin $edge_margin MX] \
    3 [list $east_x $edge_margin R180]]

set groups [instances_of $group_master]
if {[llength $groups] != 4} {
    error "floorplan: expected 4 partitions, found [llength $groups]"
}
foreach inst $groups {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index] || ![dict exists $places $index]} {
        error "floorplan: no place for partition [$inst getName]"
    }
    lassign [dict get $places $index] x y orientation
    set x [on_column_grid $x $group_width $orientation]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# STRIP SRAMS
# The estimate store and the gate schedule stand on the south edge of the
# strip in its west and east halves, towards the ends, with room left there
# for the port registers and clear of the partition pins further in. Over an
# SRAM only TopMetal1 runs north to south. At mid-height an SRAM split its
# half of the strip in two bands whose logic talked across it, and the
# global route found too little TopMetal1 there, so each now has all the
# strip's logic on one side. Both face their pins north into the strip, and
# the east copy is mirrored, so the pair is symmetric about the die centre.
set srams [instances_of $sram_master]
if {[llength $srams] != 2} {
    error "floorplan: expected 2 strip SRAMs, found [llength $srams]"
}
set sram_cell [[ord::get_db] findMaster $sram_master]
set sram_width [um [$sram_cell getWidth]]
set sram_height [um [$sram_cell getHeight]]
# Two rows above the partitions' halo, so that the gap under each SRAM is two
# gcells tall. With one, the global route read the single gcell row under
# the estimate store, partly over the partitions, as the shortest way from
# the west ports to the south partitions' pins and overflowed it by up to
# 29 tracks.
set sram_y [expr {(ceil(($strip_bottom + $macro_halo) / $row_height) + 2) * $row_height}]
foreach inst $srams {
    if {[string match -nocase *sched* [$inst getName]]} {
        set x [on_column_grid [expr {$die_width - $side_margin - $sram_end_room - $sram_width}] $sram_width R180]
        set orientation R180
    } else {
        set x [on_column_grid [expr {$side_margin + $sram_end_room}] $sram_width MX]
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ROWS
# Rows stop just short of every macro, which keeps the capture flops next to
# the SRAM pins and the interface registers next to the partition pins.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The side margins keep no rows. No top logic belongs beside the partitions,
# and a row there would be too narrow for a strap pair of its own.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMax]] <= $side_margin || [um [$box xMin]] >= $die_width - $side_margin} {
        odb::dbRow_destroy $row
    }
}

# The channel and the edge margins keep their rows, for the clock trunk, the
# buffers of the reset and test trees and the feedthrough registers.

# SCAN FLOPS
scan_swap_flops $scan_twins scan_en

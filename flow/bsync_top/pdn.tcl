set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Metal1 rails feed the top's own cells through TopMetal1 straps in close VDD
# and VSS pairs, placed so that one pair runs up the middle of the clock
# channel. TopMetal2 straps cross the whole die, partitions included, and are
# the top's supply pins. Their pitch is rounded so that one pair lies in each
# edge margin and one along the middle of the strip.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins

set pair [expr {2 * $strap_width + $strap_spacing}]
set offset [expr {round(100 * fmod($die_width / 2 - $pair / 2, $strap_pitch)) / 100.0}]
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $offset -starts_with POWER

set pair [expr {2 * $top_strap_width + $top_strap_spacing}]
set offset [expr {max($core_inset, ($edge_margin - $pair) / 2)}]
set span [expr {$die_height - 2 * $offset - $pair}]
set pitch [expr {round(100 * $span / (2 * round($span / $top_strap_pair_pitch / 2))) / 100.0}]
add_pdn_stripe -grid top -layer TopMetal2 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $pitch -offset $offset -starts_with POWER

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# A partition brings its own grid up to TopMetal1 supply pins; the top only
# drops vias onto them from its TopMetal2 straps.
define_pdn_grid -name partition -macro -cells $group_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# STRIP SRAMS
# The SRAM supply pins run north to south on Metal4 and are crossed by Metal5
# straps, which the top's TopMetal1 straps pass over.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The partitions' TopMetal1 straps are pins, not obstructions, so the top's
# own TopMetal1 straps would run over them. Blockages keep them off while the
# grid is built and are dropped after, which leaves the gaps between the
# partition straps to the signals that cross the partition rows.
set tm1 [[[ord::get_db] getTech] findLayer TopMetal1]
set keepouts {}
foreach inst [instances_of $group_master] {
    set box [$inst getBBox]
    lappend keepouts [odb::dbObstruction_create $block $tm1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# STRAP VIAS IN THE STRIP
# Each TopMetal1 strap drops a via stack onto every rail of its net, and each
# stack takes Metal3 and Metal5 tracks where it stands: every gcell edge over
# the adjusted capacity in release 1.2.1 lay in a strap column. In the strip
# every second stack is left out, alternating from strap to strap, so that
# each rail still meets every second strap of its net and each strap every
# second rail. A rail piece that meets fewer than three straps keeps all its
# stacks. A stack is its Metal1 to TopMetal1 vias and its Metal5 landing.
set strip_low [expr {$edge_margin + [[[ord::get_db] findMaster $group_master] getHeight] / double($dbu)}]
set strip_high [expr {$die_height - $strip_low}]
set removed 0
set kept 0
foreach net_name {VDD VSS} {
    set stacks [dict create]
    set rails {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set y [expr {[$box yCenter] / double($dbu)}]
            if {$y < $strip_low || $y > $strip_high} {
                continue
            }
            if {[$box isVia]} {
                if {[$box getBlockVia] eq "NULL" || ![regexp {^via[1-5]_[2-6]_2200_440_} [[$box getBlockVia] getName]]} {
                    continue
                }
            } else {
                set layer [[$box getTechLayer] getName]
                if {$layer eq "Metal1"} {
                    lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    continue
                }
                if {$layer ne "Metal5" || [$box getDX] > [expr {3 * $dbu}] || [$box getDY] > $dbu} {
                    continue
                }
            }
            dict lappend stacks [list [$box xCenter] [$box yCenter]] $box
        }
    }
    # Stacks by rail piece, west to east.
    set pieces [dict create]
    dict for {centre boxes} $stacks {
        lassign $centre x y
        set found ""
        foreach rail $rails {
            lassign $rail x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set found $rail
                break
            }
        }
        if {$found eq ""} {
            error "pdn: strap via stack at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um on no rail of $net_name"
        }
        dict lappend pieces $found [list $x $boxes]
    }
    dict for {rail members} $pieces {
        set members [lsort -integer -index 0 $members]
        set row [expr {int(floor(([lindex $rail 1] / double($dbu) + $row_height / 2) / (2 * $row_height)))}]
        foreach member $members {
            lassign $member x boxes
            set strap [expr {int(floor($x / double($dbu) / $strap_pitch))}]
            if {[llength $members] >= 3 && ($strap + $row) % 2} {
                foreach box $boxes {
                    odb::dbSBox_destroy $box
                }
                incr removed
            } else {
                incr kept
            }
        }
    }
}
puts "pdn: $removed strap via stacks left out in the strip, $kept kept"

foreach net {VDD VSS} {
    check_power_grid -net $net
}

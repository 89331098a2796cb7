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
set span [expr {$die_height - $edge_margin}]
set pitch [expr {round(100 * $span / (2 * round($span / $top_strap_pair_pitch / 2))) / 100.0}]
set offset [expr {($edge_margin - $pair) / 2}]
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

foreach net {VDD VSS} {
    check_power_grid -net $net
}

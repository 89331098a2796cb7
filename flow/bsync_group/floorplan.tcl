# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site $site

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [lindex $die_area 2]

proc on_grid {value pitch rounding} {
    set steps [expr {$value / $pitch + ($rounding eq "floor" ? 1e-6 : -1e-6)}]
    return [expr {[tcl::mathfunc::$rounding $steps] * $pitch}]
}

# Banks are known by the index in their instance path (g_bank[N]), the tap
# store by its master.
set macros [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        dict lappend macros bank$index $inst
    } elseif {$master eq $tap_store_master} {
        dict lappend macros tap_store $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "floorplan: no place for macro [$inst getName]"
    }
}
set wanted [concat {*}$macro_rows]
foreach key $wanted {
    if {![dict exists $macros $key] || [llength [dict get $macros $key]] != 1} {
        error "floorplan: expected one $key in [dict keys $macros]"
    }
}
if {[dict size $macros] != [llength $wanted]} {
    error "floorplan: macros [dict keys $macros] against rows $macro_rows"
}

# Each row's first macro stands at its side margin from the west edge and the
# last at the same margin from the east edge, both flush with the top of the
# row. Rows are stacked from the top of the core with a band under the taller
# macro of each. Every macro is R0, so its pin edge faces south.
set row_top [lindex $core_area 3]
set row_spans {}
foreach row $macro_rows side $row_sides {
    set first [dict get $macros [lindex $row 0]]
    set last [dict get $macros [lindex $row end]]
    set first_x [on_grid $side 0.48 ceil]
    set last_x [on_grid [expr {$die_width - $side - [[$last getMaster] getWidth] / double($dbu)}] 0.48 floor]
    set row_bottom $row_top
    foreach inst [list $first $last] x [list $first_x $last_x] {
        set y [on_grid [expr {$row_top - [[$inst getMaster] getHeight] / double($dbu)}] 0.42 floor]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
        set row_bottom [expr {min($row_bottom, $y)}]
    }
    lappend row_spans [list [lmap key $row {dict get $macros $key}] $row_bottom $row_top]
    set row_top [expr {$row_bottom - $band}]
}

# A pin edge must stay 40 um from any macro below it.
set all_macros [dict values $macros]
foreach upper $all_macros {
    set above [$upper getBBox]
    foreach lower $all_macros {
        set below [$lower getBBox]
        if {$upper eq $lower || [$below xMax] <= [$above xMin] || [$below xMin] >= [$above xMax]} {
            continue
        }
        set gap [expr {([$above yMin] - [$below yMax]) / double($dbu)}]
        if {$gap >= 0 && $gap < 40} {
            error "floorplan: [$upper getName] faces [$lower getName] across $gap um"
        }
    }
}

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# UPPER KEEP-OUTS
# Every net between the logic and a cell above the lowest macro row must pass
# through the gaps of the rows below it. Blockages over the bands, the gaps
# and the pockets beside the macros keep the placer's own cells out (soft, at
# an upper_density of 0) or thin them out. The SRAM registers are put there by
# hand, and the tree and repair may still add buffers there.
set core_left [lindex $core_area 0]
set core_right [lindex $core_area 2]
set keepouts {}
foreach span $row_spans {
    lassign $span insts bottom top
    set x $core_left
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts] {
        set box [$inst getBBox]
        set left [expr {[$box xMin] / double($dbu)}]
        set right [expr {[$box xMax] / double($dbu)}]
        lappend keepouts [list $x $bottom $left $top]
        if {[$box yMin] / double($dbu) > $bottom} {
            lappend keepouts [list $left $bottom $right [expr {[$box yMin] / double($dbu)}]]
        }
        set x $right
    }
    lappend keepouts [list $x $bottom $core_right $top]
}
foreach upper [lrange $row_spans 0 end-1] lower [lrange $row_spans 1 end] {
    lappend keepouts [list $core_left [lindex $lower 2] $core_right [lindex $upper 1]]
}
if {$upper_density < 100} {
    foreach rect $keepouts {
        lassign $rect x0 y0 x1 y1
        set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        if {$upper_density > 0} {
            $blockage setMaxDensity $upper_density
        } else {
            $blockage setSoft
        }
    }
}

# PINS
# Every pin is on the south edge, clustered at the east end where the top's
# interface registers sit. The clock takes the corner, then reset, status and
# test, then configuration, estimates and samples towards the west.
set pin_groups {
    {clk}
    {rst_n ready}
    {scan_en test_mode scan_in* scan_out*}
    {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rvalid cfg_rdata*}
    {est_valid est_data*}
    {smp_valid smp_data*}
}
set placed {}
set x $clock_pin_x
foreach group $pin_groups {
    foreach pattern $group {
        foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
            place_pin -pin_name $port -layer $pin_layer -location [list $x 0.5] -pin_size {0.2 1.0} \
                -force_to_die_boundary
            lappend placed $port
            set x [expr {$x - $pin_pitch}]
        }
    }
    set x [expr {$x - $pin_group_gap}]
}
set all_ports [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
if {[llength [lsort -unique $placed]] != [llength $all_ports]} {
    error "floorplan: [llength $placed] of [llength $all_ports] pins placed"
}

# SCAN FLOPS
# The scan twins go in before the power grid, which the swap does not follow.
scan_swap_flops $scan_twins scan_en

flow_report_design

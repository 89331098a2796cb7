# Scan insertion by database edits: the router has no scan commands of its own.

proc scan_block {} {
    return [ord::get_db_block]
}

proc scan_port_net {name} {
    set block [scan_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc scan_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [scan_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# FLOP SWAP
# Each plain flop is rebuilt as its scan twin under the same name, with every
# connection kept and the scan enable on SCE. SCD stays open until stitching.
proc scan_swap_flops {twins enable_port} {
    set block [scan_block]
    set db [ord::get_db]
    set enable [scan_port_net $enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $twins $plain]} {
            continue
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] "${name}_scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        odb::dbInst_destroy $inst
        $scan rename $name
        [$scan findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped to scan flops"
    return $count
}

# CLOCK ROOTS
# A flop's clock tree is named by the port or cell output at its root, found
# through buffers, inverters and clock gates.
proc scan_clock_root {net} {
    while {1} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *gcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
}

# A chain must not end on a synchronizer's first stage. Flops whose data comes
# from a port or a tie cell, or whose reset comes from a port, through buffers
# only, are therefore kept off the ends; the pin registers among them lose
# nothing by it.
proc scan_is_first_stage {inst} {
    foreach {pin ties} {D 1 RESET_B 0} {
        set net [[$inst findITerm $pin] getNet]
        while {$net ne "NULL"} {
            if {[llength [$net getBTerms]] > 0} {
                return 1
            }
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set master [[[$iterm getInst] getMaster] getName]
                if {$ties && [string match *tie* $master]} {
                    return 1
                }
                if {[string match *_buf_* $master]} {
                    set next [[[$iterm getInst] findITerm A] getNet]
                }
            }
            set net $next
        }
    }
    return 0
}

# CHAIN ORDER
# Flops are cut into vertical stripes of equal count, one stripe a chain. A
# chain climbs the west half of its stripe and comes back down the east half,
# in serpentine bands, so both ends lie at the south edge next to the pins.
proc scan_band_order {flops ascending} {
    if {[llength $flops] == 0} {
        return {}
    }
    set ys [lmap flop $flops {lindex $flop 2}]
    set xs [lmap flop $flops {lindex $flop 1}]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band [expr {max(4.0, sqrt(2.0 * $width * $height / [llength $flops]))}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set keyed {}
    foreach flop $flops {
        set row [expr {int(([lindex $flop 2] - $bottom) / $band)}]
        if {!$ascending} {
            set row [expr {-$row}]
        }
        set x [lindex $flop 1]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

proc scan_chain_order {flops} {
    set sorted [lsort -real -index 1 $flops]
    set middle [expr {[llength $sorted] / 2}]
    set up [scan_band_order [lrange $sorted 0 [expr {$middle - 1}]] 1]
    set down [scan_band_order [lrange $sorted $middle end] 0]
    set order [concat $up $down]

    # Move the last flop that may end a chain to the end.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![lindex $order $index 3]} {
            break
        }
    }
    if {$index >= 0 && $index < [llength $order] - 1} {
        set last [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $last]]
    }
    return $order
}

# STITCHING
# A lockup latch, open while the launching clock is low, goes in wherever a
# chain passes from one clock tree to the next.
proc scan_lockup_latch {block flop master tie_master} {
    set db [ord::get_db]
    set name [$flop getName]
    set latch [odb::dbInst_create $block [$db findMaster $master] "${name}_lockup"]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] "${name}_lockup_tie"]
    set high [odb::dbNet_create $block "${name}_lockup_high"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm D] connect [scan_output_net $flop Q]
    foreach inst [list $latch $tie] {
        $inst setLocation {*}[$flop getLocation]
        $inst setPlacementStatus PLACED
    }
    return $latch
}

# The tie cells and port buffers that held a scan output at 0 are removed once
# nothing reads them.
proc scan_remove_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set readers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {$readers > 0 || $driver eq ""} {
            return
        }
        set master [[$driver getMaster] getName]
        if {![regexp {_(buf|tielo|tiehi)_?} $master]} {
            return
        }
        set next "NULL"
        if {[$driver findITerm A] ne "NULL"} {
            set next [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

proc scan_stitch {scan_masters chains in_format out_format lockup_master tie_master} {
    set block [scan_block]

    # Cells held from change, the spares among them, stay off the chains.
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters || [$inst isDoNotTouch]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set root [scan_clock_root [[$inst findITerm CLK] getNet]]
        lappend flops [list $inst $x $y [scan_is_first_stage $inst] $root]
    }
    set total [llength $flops]
    if {$total < $chains} {
        error "scan: $total scan flops for $chains chains"
    }

    set sorted [lsort -real -index 1 $flops]
    set report {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set stripe [lrange $sorted $first $last]

        set order {}
        set roots [lsort -unique [lmap flop $stripe {lindex $flop 4}]]
        foreach root $roots {
            set order [concat $order [scan_chain_order [lsearch -all -inline -exact -index 4 $stripe $root]]]
        }

        set previous [scan_port_net [format $in_format $chain]]
        set previous_root [lindex $order 0 4]
        set latches 0
        foreach flop $order {
            set inst [lindex $flop 0]
            if {[lindex $flop 4] ne $previous_root} {
                set latch [scan_lockup_latch $block $previous_flop $lockup_master $tie_master]
                [$latch findITerm Q] connect [odb::dbNet_create $block "[$latch getName]_q"]
                set previous [[$latch findITerm Q] getNet]
                set previous_root [lindex $flop 4]
                incr latches
            }
            [$inst findITerm SCD] connect $previous
            set previous [scan_output_net $inst Q]
            set previous_flop $inst
        }

        set port [$block findBTerm [format $out_format $chain]]
        set held [$port getNet]
        if {$held ne "NULL"} {
            $port disconnect
            scan_remove_unread $held
        }
        $port connect $previous
        lappend report [list $chain [llength $order] $latches [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    }
    return $report
}

# Macro clock pins taken off the tree ahead of the register leaves. Each such
# pin has a buffer of its own, fed from a net of the tree whose arrival gives
# the pin its lead. Where that net lies far from the pin, a feed buffer beside
# the net's driver takes the long wire, so that the net above, and every
# register below it, sees one short load rather than the whole wire.

proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc clock_known {time} {
    return [expr {$time > -1e9 && $time < 1e9}]
}

# The buffer that drives a macro's clock pin.
proc clock_pin_buffer {pin} {
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clocks: nothing drives [$pin getName /]"
}

# The cell that drives a net, or "" for a port.
proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The first cell of a macro clock pin's own chain: the feed buffer if the
# pin has one, else the pin's buffer.
proc clock_pin_head {pin} {
    set inst [clock_pin_buffer $pin]
    set up [[$inst findITerm A] getNet]
    foreach iterm [$up getITerms] {
        if {[$iterm isOutputSignal] && [string match *_clock_feed [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return $inst
}

# A feed buffer for the pin's buffer, beside the driver of the tap net. Its
# wire keeps to layers (a range such as Metal4-Metal5), where the router has
# a step for it: on those layers it passes over the macros, and the placement
# estimate then follows it, rather than a way round them.
proc clock_add_feed {pin feed_cell layers} {
    set block [ord::get_db_block]
    set buffer [clock_pin_buffer $pin]
    set input [$buffer findITerm A]
    set tap [$input getNet]
    set name "[[$pin getInst] getName]_clock_feed"
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $feed_cell] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $input disconnect
    [$feed findITerm A] connect $tap
    [$feed findITerm X] connect $net
    $input connect $net
    clock_place_feed $feed
    flow_hook net_layers [list $net] $layers
    return $feed
}

# A feed buffer stands beside the cell that drives its input net.
proc clock_place_feed {feed} {
    set driver [clock_net_driver [[$feed findITerm A] getNet]]
    if {$driver ne ""} {
        $feed setLocation {*}[$driver getLocation]
        $feed setPlacementStatus PLACED
    }
}

# Mean arrival at the clock pins of the registers, macros left out.
proc clock_leaf_mean {} {
    set times {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock == 1"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set time [clock_arrival $pin]
        if {![[$inst getMaster] isBlock] && [clock_known $time]} {
            lappend times $time
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Every net that a buffer of the tree drives, as {net arrival x y}; a macro
# pin's own chain is no tap.
proc clock_taps {} {
    set taps {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] && [string match *_buf_* [$master getName]]
                && ![string match *_clock_feed [[$iterm getInst] getName]]} {
                set time [clock_arrival [get_pins [$iterm getName /]]]
                if {[clock_known $time]} {
                    lappend taps [list [$net getName] $time {*}[[$iterm getInst] getLocation]]
                }
            }
        }
    }
    return $taps
}

# An arrival more than 0.05 ns off the target weighs 1 mm of distance for
# every 0.1 ns. A net that already drives max_loads pins is passed over, since
# the Liberty fanout limit holds on clocks too. A chain with a feed buffer
# takes the wire from the net's driver, which adds per_um (ns a micron) to
# the net's arrival.
proc clock_nearest_tap {taps target x y max_loads {per_um 0.0}} {
    set um [[ord::get_db_block] getDbUnitsPerMicron]
    set best {}
    set best_score 1e30
    foreach tap $taps {
        lassign $tap name time tap_x tap_y
        set net [[ord::get_db_block] findNet $name]
        if {[llength [$net getITerms]] - 1 >= $max_loads} {
            continue
        }
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        set time [expr {$time + $per_um * $distance / $um}]
        set score [expr {max(0.0, abs($time - $target) - 0.05) * 1e7 + $distance}]
        if {$score < $best_score} {
            set best $tap
            set best_score $score
        }
    }
    return $best
}

# A buffer and its wire take more where the macro lies far from the tree, so
# each pin's own delay from its tap is measured, and the buffer moves to
# another tap where the pin's lead off the mean misses lead by more than
# tolerance. A chain with a feed buffer counts per_um (ns a micron) of its
# delay by the distance from the tap's driver to the pin. Returns the nets
# whose loads changed.
proc clock_retap {pins mean lead tolerance max_loads {per_um 0.0}} {
    set block [ord::get_db_block]
    set taps [clock_taps]
    # Every pin is measured before any is moved: a moved feed buffer leaves
    # the timer without arrivals on its nets until the next estimate.
    set moves {}
    foreach pin $pins {
        set arrival [clock_arrival [get_pins [$pin getName /]]]
        if {abs($mean - $arrival - $lead) <= $tolerance} {
            continue
        }
        set input [clock_pin_head $pin]
        set own [expr {$arrival - [clock_arrival [get_pins [[$input findITerm A] getName /]]]}]
        if {$per_um > 0.0} {
            set box [$pin getBBox]
            lassign [[clock_net_driver [[$input findITerm A] getNet]] getLocation] tap_x tap_y
            set distance [expr {double(abs($tap_x - [$box xMin]) + abs($tap_y - [$box yMin])) / [$block getDbUnitsPerMicron]}]
            set own [expr {$own - $per_um * $distance}]
        }
        lappend moves [list $pin $input $own]
    }
    set changed {}
    foreach move $moves {
        lassign $move pin input own
        set old [[$input findITerm A] getNet]
        set box [$pin getBBox]
        set tap [clock_nearest_tap $taps [expr {$mean - $lead - $own}] [$box xMin] [$box yMin] $max_loads $per_um]
        set new [$block findNet [lindex $tap 0]]
        if {$new eq $old} {
            continue
        }
        [$input findITerm A] disconnect
        [$input findITerm A] connect $new
        if {[string match *_clock_feed [$input getName]]} {
            clock_place_feed $input
        }
        lappend changed $old $new
    }
    return $changed
}

# Taps for chains with a feed buffer, chosen by trial: the wire from the
# feed buffer may have to pass round macros, so its delay follows no simple
# rule of distance. For each pin the tries best taps by clock_nearest_tap's
# measure (with the chain's present delay) are tried in turn on estimated
# wires, and the pin keeps the one that brings its lead nearest to lead.
# Returns the nets whose loads changed.
proc clock_retap_trial {pins mean lead max_loads per_um tries} {
    set block [ord::get_db_block]
    set um [$block getDbUnitsPerMicron]
    set taps [clock_taps]
    set changed {}
    foreach pin $pins {
        set head [clock_pin_head $pin]
        set input [$head findITerm A]
        set first [$input getNet]
        set box [$pin getBBox]
        set arrival [clock_arrival [get_pins [$pin getName /]]]
        lassign [[clock_net_driver $first] getLocation] tap_x tap_y
        set distance [expr {double(abs($tap_x - [$box xMin]) + abs($tap_y - [$box yMin])) / $um}]
        set base [expr {$arrival - [clock_arrival [get_pins [$input getName /]]] - $per_um * $distance}]
        set target [expr {$mean - $lead}]
        set ranked {}
        foreach tap $taps {
            lassign $tap name time x y
            if {[llength [[$block findNet $name] getITerms]] - 1 >= $max_loads && $name ne [$first getName]} {
                continue
            }
            set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            set predicted [expr {$time + $base + $per_um * $distance / $um}]
            lappend ranked [list [expr {max(0.0, abs($predicted - $target) - 0.05) * 1e7 + $distance}] $name]
        }
        set best $first
        set best_miss [expr {abs($arrival - $target)}]
        foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
            set net [$block findNet [lindex $entry 1]]
            if {$net eq $first} {
                continue
            }
            $input disconnect
            $input connect $net
            clock_place_feed $head
            estimate_parasitics -placement
            set miss [expr {abs([clock_arrival [get_pins [$pin getName /]]] - $target)}]
            if {$miss < $best_miss} {
                set best $net
                set best_miss $miss
            }
        }
        $input disconnect
        $input connect $best
        clock_place_feed $head
        estimate_parasitics -placement
        if {$best ne $first} {
            lappend changed $first $best
        }
    }
    return $changed
}

proc clock_report_leads {file pins mean lead} {
    set out [open $file w]
    puts $out [format "register leaves: mean clock arrival %.3f ns, macro clock pins aimed %.3f ns ahead" $mean $lead]
    foreach pin $pins {
        set input [clock_pin_head $pin]
        set arrival [clock_arrival [get_pins [$pin getName /]]]
        puts $out [format "%s: from %s, clock arrival %.3f ns, %.3f ns ahead of the mean" \
            [$pin getName /] [[[$input findITerm A] getNet] getName] $arrival [expr {$mean - $arrival}]]
    }
    close $out
}

# Macro clock pins taken off the tree ahead of the register leaves. Each such
# pin has a buffer of its own, fed from a net of the tree whose arrival gives
# the pin its lead.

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

# Every net that a buffer of the tree drives, as {net arrival x y}.
proc clock_taps {} {
    set taps {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] && [string match *_buf_* [$master getName]]} {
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
# the Liberty fanout limit holds on clocks too.
proc clock_nearest_tap {taps target x y max_loads} {
    set best {}
    set best_score 1e30
    foreach tap $taps {
        lassign $tap name time tap_x tap_y
        set net [[ord::get_db_block] findNet $name]
        if {[llength [$net getITerms]] - 1 >= $max_loads} {
            continue
        }
        set score [expr {max(0.0, abs($time - $target) - 0.05) * 1e7 + abs($tap_x - $x) + abs($tap_y - $y)}]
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
# tolerance. Returns the nets whose loads changed.
proc clock_retap {pins mean lead tolerance max_loads} {
    set block [ord::get_db_block]
    set taps [clock_taps]
    set changed {}
    foreach pin $pins {
        set arrival [clock_arrival [get_pins [$pin getName /]]]
        if {abs($mean - $arrival - $lead) <= $tolerance} {
            continue
        }
        set input [clock_pin_buffer $pin]
        set old [[$input findITerm A] getNet]
        set own [expr {$arrival - [clock_arrival [get_pins [[$input findITerm A] getName /]]]}]
        set box [$pin getBBox]
        set tap [clock_nearest_tap $taps [expr {$mean - $lead - $own}] [$box xMin] [$box yMin] $max_loads]
        set new [$block findNet [lindex $tap 0]]
        if {$new eq $old} {
            continue
        }
        [$input findITerm A] disconnect
        [$input findITerm A] connect $new
        lappend changed $old $new
    }
    return $changed
}

proc clock_report_leads {file pins mean lead} {
    set out [open $file w]
    puts $out [format "register leaves: mean clock arrival %.3f ns, macro clock pins aimed %.3f ns ahead" $mean $lead]
    foreach pin $pins {
        set input [clock_pin_buffer $pin]
        set arrival [clock_arrival [get_pins [$pin getName /]]]
        puts $out [format "%s: from %s, clock arrival %.3f ns, %.3f ns ahead of the mean" \
            [$pin getName /] [[[$input findITerm A] getNet] getName] $arrival [expr {$mean - $arrival}]]
    }
    close $out
}

# The top's register leaf groups are held to this window around their mean
# on the routed tree. The late edge is bound by groups that cannot be lifted
# (the clock gate branches) and the partitions' leaves, which end about
# 0.16 ns after the top's mean, so the early edge sits 0.10 ns before it: an early
# group gets a buffer in front, which adds no load to the net above.
set register_leaf_window {-0.10 0.05}
set clock_balance_rounds 5
set balance_reach 200                       ;# microns from a lifted cell to its new driver
set balance_buffer sg13g2_buf_4
set balance_buffer_delay 0.12              ;# its delay on the slow corner, with its wire

# REGISTER LEAF BALANCE
# Leaf groups of a clock tree that lie early or late against the mean of
# their registers are fed from another net of their own branch of the tree.
# The tree builder balances estimated wires, so this works on extracted ones,
# a round at a time.

# The output pin that drives a net, or "" for a port.
proc balance_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc balance_is_buffer {inst} {
    string match *_buf_* [[$inst getMaster] getName]
}

# The branch of a clock net: the first cell above it that is no buffer (a
# clock gate), or the port.
proc balance_branch {net} {
    while 1 {
        set driver [balance_driver $net]
        if {$driver eq ""} {
            return port
        }
        set inst [$driver getInst]
        if {![balance_is_buffer $inst]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The clock input of a tree buffer or a clock gate.
proc balance_input {inst} {
    if {[balance_is_buffer $inst]} {
        return [$inst findITerm A]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    error "clocks: no clock input on [$inst getName]"
}

# Arrivals at one clock's registers, macros and clock gates left out, as
# {leaves gates branches}: by the cell that drives each register's clock net,
# by the clock gate whose branch it lies in, and each leaf cell's branch.
proc balance_groups {clock} {
    set leaves {}
    set gates {}
    set branches {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || [get_property $cell is_clock_gate]} {
            continue
        }
        set time [clock_arrival $pin]
        if {![clock_known $time]} {
            continue
        }
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        set driver [balance_driver $net]
        if {$driver eq ""} {
            continue
        }
        set leaf [[$driver getInst] getName]
        dict lappend leaves $leaf $time
        set branch [balance_branch $net]
        dict set branches $leaf $branch
        if {$branch ne "port"} {
            dict lappend gates $branch $time
        }
    }
    return [list $leaves $gates $branches]
}

proc balance_mean {times} {
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# A late group's cell is fed from the net above the buffer that drives it,
# which takes that buffer's delay off the group. Returns the nets whose loads
# changed, none if the buffer above or the cell that drives the net above is
# no tree buffer (a clock gate would be slowed by the load), if that cell
# lies further than reach (microns) from the moved one, if the net above is
# full or leads to registers that are already late, or if the group would
# come out earlier than low.
proc balance_lift {inst offset low max_loads reach} {
    set input [balance_input $inst]
    set net [$input getNet]
    set driver [balance_driver $net]
    if {$driver eq "" || ![balance_is_buffer [$driver getInst]]} {
        return {}
    }
    lassign [$inst getLocation] x y
    set above_driver [balance_driver [[[$driver getInst] findITerm A] getNet]]
    if {$above_driver eq "" || ![balance_is_buffer [$above_driver getInst]]} {
        return {}
    }
    lassign [[$above_driver getInst] getLocation] above_x above_y
    set um [[ord::get_db_block] getDbUnitsPerMicron]
    if {abs($above_x - $x) + abs($above_y - $y) > $reach * $um} {
        return {}
    }
    set above_input [[$driver getInst] findITerm A]
    set above [$above_input getNet]
    set delay [expr {[clock_arrival [get_pins [$driver getName /]]] - [clock_arrival [get_pins [$above_input getName /]]]}]
    if {$offset - $delay < $low || [llength [$above getITerms]] - 1 >= $max_loads} {
        return {}
    }
    # The net above gains a load and a wire, which delays every other load
    # on it, so no load there may lead to registers that are already late.
    foreach iterm [$above getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || $load eq [$driver getInst]} {
            continue
        }
        if {[dict exists $::balance_latest [$load getName]]
            && [dict get $::balance_latest [$load getName]] > $::balance_late_limit} {
            return {}
        }
    }
    $input disconnect
    $input connect $above
    return [list [balance_prune $net] $above]
}

# An early group's cell gets a buffer in front of it, beside it. Returns the
# nets whose loads changed.
proc balance_delay {inst buffer_cell} {
    set block [ord::get_db_block]
    set input [balance_input $inst]
    set net [$input getNet]
    set index 0
    while {[$block findInst "[$inst getName]_balance$index"] ne "NULL"} {
        incr index
    }
    set name "[$inst getName]_balance$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
    set out [odb::dbNet_create $block "${name}_out"]
    $out setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $input connect $out
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    return [list $net $out]
}

# A tree buffer left without loads goes, and so on up the tree. Returns the
# net that lost the load.
proc balance_prune {net} {
    while {[llength [$net getITerms]] == 1} {
        set driver [balance_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![balance_is_buffer $inst]} {
            break
        }
        set up [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $up
    }
    return $net
}

# The latest register arrival below each cell of the tree, in
# ::balance_latest, and the arrival after which a register is late.
proc balance_latest_below {leaves limit} {
    set ::balance_latest [dict create]
    set ::balance_late_limit $limit
    set block [ord::get_db_block]
    dict for {name times} $leaves {
        set latest [tcl::mathfunc::max {*}$times]
        set inst [$block findInst $name]
        while {$inst ne "NULL"} {
            set key [$inst getName]
            if {[dict exists $::balance_latest $key] && [dict get $::balance_latest $key] >= $latest} {
                break
            }
            dict set ::balance_latest $key $latest
            set driver [balance_driver [[balance_input $inst] getNet]]
            if {$driver eq ""} {
                break
            }
            set inst [$driver getInst]
        }
    }
}

# One round: clock gates by the mean of their whole branch, then leaf cells
# by their own registers' mean, those in a moved gate's branch left for the
# next round. A group later than the window around the reference is lifted
# one level of the tree, and an earlier one delayed by a buffer, if that
# brings it no further out on the other side. The reference is the clock's
# register mean unless one is given, which keeps the window in place while
# the moves shift the mean. Returns {report names mean}, with the names of
# the nets whose loads changed.
proc balance_round {clock window max_loads reach buffer_cell buffer_delay {reference ""}} {
    lassign [balance_groups $clock] leaves gates branches
    set all [concat {*}[dict values $leaves]]
    set mean [balance_mean $all]
    if {$reference eq ""} {
        set reference $mean
    }
    lassign $window low high
    balance_latest_below $leaves [expr {$reference + $high}]
    set changed {}
    set moved_gates {}
    set report [format "mean %.3f ns, leaves %.3f to %.3f ns, window around %.3f ns" $mean \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $reference]
    foreach kind {gate leaf} {
        set late 0
        set early 0
        set lifted 0
        set delayed 0
        # The latest groups go first, so that a free load of a net above
        # goes to the group that needs it most.
        set order {}
        dict for {name times} [expr {$kind eq "gate" ? $gates : $leaves}] {
            lappend order [list [expr {[balance_mean $times] - $reference}] $name]
        }
        foreach entry [lsort -real -decreasing -index 0 $order] {
            lassign $entry offset name
            if {$kind eq "leaf" && ([dict exists $gates $name] || [dict get $branches $name] in $moved_gates)} {
                continue
            }
            set inst [[ord::get_db_block] findInst $name]
            set nets {}
            if {$offset > $high} {
                incr late
                set nets [balance_lift $inst $offset $low $max_loads $reach]
                if {[llength $nets]} {
                    incr lifted
                }
            } elseif {$offset < $low} {
                incr early
                if {$offset + $buffer_delay <= $high} {
                    set nets [balance_delay $inst $buffer_cell]
                    incr delayed
                }
            }
            if {[llength $nets]} {
                foreach net $nets {
                    lappend changed [$net getName]
                }
                if {$kind eq "gate"} {
                    lappend moved_gates $name
                }
            }
        }
        append report [format ", %s groups: %d late, %d lifted, %d early, %d delayed" \
            $kind $late $lifted $early $delayed]
    }
    return [list $report $changed $mean]
}

# Antenna diodes for nets that cross a partition's edge. The partition's
# abstract carries no antenna areas, so neither level's antenna repair sees
# such a net whole: each of its gates gets a diode of its own beside it.

# Puts a diode beside each gate in gates ({iterm ...}) whose net has none
# within reach of it yet, and returns the count. Repair can put a new gate at
# the head of a crossing net, so this runs again after each repair.
proc edge_diodes_place {gates master prefix {reach 10.0}} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster $master]
    set reach [expr {$reach * [$block getDbUnitsPerMicron]}]
    set count 0
    set serial 0
    foreach iterm $gates {
        set inst [$iterm getInst]
        set net [$iterm getNet]
        set box [$inst getBBox]
        set covered 0
        foreach other [$net getITerms] {
            set diode [$other getInst]
            if {[[$diode getMaster] getName] eq $master} {
                set near [$diode getBBox]
                set dx [expr {max(0, [$box xMin] - [$near xMax], [$near xMin] - [$box xMax])}]
                set dy [expr {max(0, [$box yMin] - [$near yMax], [$near yMin] - [$box yMax])}]
                if {$dx + $dy <= $reach} {
                    set covered 1
                    break
                }
            }
        }
        if {$covered} {
            continue
        }
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        while {[$block findInst "${prefix}_$serial"] ne "NULL"} {
            incr serial
        }
        set name "${prefix}_$serial"
        set diode [odb::dbInst_create $block $diode_master $name]
        $diode setLocation [$box xMax] [$box yMin]
        $diode setOrient [$inst getOrient]
        $diode setPlacementStatus PLACED
        foreach pin [$diode getITerms] {
            if {[[$pin getMTerm] getSigType] eq "SIGNAL"} {
                $pin connect $net
            }
        }
        $diode setDoNotTouch 1
        $net setDoNotTouch $held
        incr count
    }
    return $count
}

proc edge_diodes_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# The first gates behind the block's own input pins.
proc edge_diodes_inputs {} {
    set gates {}
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {[$port getIoType] eq "INPUT" && $net ne "NULL"} {
            set gates [concat $gates [edge_diodes_sinks $net]]
        }
    }
    return $gates
}

# The gates that the outputs of each copy of a hardened block drive.
proc edge_diodes_block_outputs {block_master} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $block_master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                set gates [concat $gates [edge_diodes_sinks $net]]
            }
        }
    }
    return $gates
}

# The gates that a list names by instance and pin. A name that the layout
# lacks stops the stage, since the list was drawn from an earlier layout.
proc edge_diodes_listed {names} {
    set block [ord::get_db_block]
    set gates {}
    foreach entry $names {
        lassign $entry name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "antenna gates: no instance $name"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "antenna gates: no connected pin $pin on $name"
        }
        lappend gates $iterm
    }
    return $gates
}

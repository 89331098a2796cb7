# Spare cells for metal-only changes: small groups of gates and registers on a
# staggered grid through the cell rows, each with its inputs on tie cells and
# its outputs open.

proc spare_is_register {master} {
    return [regexp {^sg13g2_s?(df|dl[lh])} [$master getName]]
}

proc spare_box_free {box occupied} {
    lassign $box x0 y0 x1 y1
    foreach other $occupied {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 0
        }
    }
    return 1
}

# A group stands in consecutive rows, one line of cells a row, packed up to
# line_width, with one tie cell for every fanout_limit inputs. Lines are
# {width {master ...}}.
proc spare_inputs {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            incr count
        }
    }
    return $count
}

proc spare_lines {masters tie_master fanout_limit line_width} {
    set db [ord::get_db]
    set inputs 0
    foreach name $masters {
        incr inputs [spare_inputs [$db findMaster $name]]
    }
    set ties [lrepeat [expr {($inputs + $fanout_limit - 1) / $fanout_limit}] $tie_master]
    set lines {}
    set width 0
    set line {}
    foreach name [concat $masters $ties] {
        set cell_width [[$db findMaster $name] getWidth]
        if {$width > 0 && $width + $cell_width > $line_width} {
            lappend lines [list $width $line]
            set width 0
            set line {}
        }
        incr width $cell_width
        lappend line $name
    }
    lappend lines [list $width $line]
    return $lines
}

# Finds room for a group's lines near (x, y): row segments are tried nearest
# first, and along each the start moves outwards one site at a time, while
# the group's centre stays within reach of the point. Returns {x row_index} or {}.
proc spare_find_room {segments lines x y reach occupied} {
    set height [llength $lines]
    set widest [tcl::mathfunc::max {*}[lmap line $lines {lindex $line 0}]]
    set tries {}
    for {set index 0} {$index < [llength $segments]} {incr index} {
        lassign [lindex $segments $index] low_y high_y low_x high_x
        set dy [expr {abs(($low_y + $height * ($high_y - $low_y) / 2.0) - $y)}]
        if {$dy <= $reach && $x + $reach > $low_x && $x - $reach < $high_x} {
            lappend tries [list $dy $index]
        }
    }
    foreach try [lsort -real -index 0 $tries] {
        set index [lindex $try 1]
        lassign [lindex $segments $index] low_y high_y low_x high_x site
        set dy [lindex $try 0]
        set start [expr {$low_x + (round(($x - $widest / 2.0 - $low_x) / double($site))) * $site}]
        set steps [expr {int($reach / $site)}]
        for {set step 0} {$step <= $steps} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$start + $sign * $step * $site}]
                if {hypot($left + $widest / 2.0 - $x, $dy) > $reach} {
                    continue
                }
                set boxes [spare_line_boxes $segments $index $lines $left]
                if {$boxes ne ""} {
                    set free 1
                    foreach box $boxes {
                        if {![spare_box_free $box $occupied]} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        return [list $left $index]
                    }
                }
                if {$step == 0} {
                    break
                }
            }
        }
    }
    return {}
}

# The boxes of a group's lines from segment index upwards, or {} where a line
# leaves its row.
proc spare_line_boxes {segments index lines left} {
    set boxes {}
    lassign [lindex $segments $index] low_y high_y
    set row_height [expr {$high_y - $low_y}]
    set y $low_y
    foreach line $lines {
        set width [lindex $line 0]
        set found 0
        foreach segment $segments {
            lassign $segment s_low_y s_high_y s_low_x s_high_x
            if {$s_low_y == $y && $left >= $s_low_x && $left + $width <= $s_high_x} {
                set found 1
                break
            }
        }
        if {!$found} {
            return {}
        }
        lappend boxes [list $left $y [expr {$left + $width}] [expr {$y + $row_height}]]
        incr y $row_height
    }
    return $boxes
}

proc spare_create_group {index lines left row_index segments tie_master fanout_limit} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells {}
    set inputs {}
    set ties {}
    set counts [dict create]
    foreach line $lines box [spare_line_boxes $segments $row_index $lines $left] {
        lassign $box x y
        set orient [lindex [lsearch -inline -index 0 $segments $y] 6]
        foreach name [lindex $line 1] {
            set master [$db findMaster $name]
            set role [regsub {^sg13g2_} $name {}]
            dict incr counts $role
            set inst [odb::dbInst_create $block $master "spare_${index}_${role}_[expr {[dict get $counts $role] - 1}]"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend cells $inst
            incr x [$master getWidth]
            if {$name eq $tie_master} {
                lappend ties $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                    lappend inputs $iterm
                }
            }
        }
    }

    # Each tie cell holds up to fanout_limit of the group's inputs low.
    set number 0
    foreach tie $ties {
        set net [odb::dbNet_create $block "spare_${index}_low_$number"]
        foreach iterm [$tie getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                $iterm connect $net
            }
        }
        foreach iterm [lrange $inputs [expr {$number * $fanout_limit}] [expr {($number + 1) * $fanout_limit - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr number
    }
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    return $cells
}

# Adds one group of the kind within search of (x, y), in the variables of
# spare_place.
proc spare_add {x y kind_index search} {
    upvar 1 groups groups occupied occupied segments segments kinds kinds kind_lines kind_lines \
        placed_cells placed_cells tie_master tie_master fanout_limit fanout_limit next_index next_index
    set name [lindex $kinds $kind_index 0]
    set lines [dict get $kind_lines $name]
    set room [spare_find_room $segments $lines $x $y $search $occupied]
    if {$room eq ""} {
        return 0
    }
    lassign $room left row_index
    set cells [spare_create_group $next_index $lines $left $row_index $segments $tie_master $fanout_limit]
    set low_x [tcl::mathfunc::min {*}[lmap cell $cells {[$cell getBBox] xMin}]]
    set low_y [tcl::mathfunc::min {*}[lmap cell $cells {[$cell getBBox] yMin}]]
    set high_x [tcl::mathfunc::max {*}[lmap cell $cells {[$cell getBBox] xMax}]]
    set high_y [tcl::mathfunc::max {*}[lmap cell $cells {[$cell getBBox] yMax}]]
    lappend occupied [list $low_x $low_y $high_x $high_y]
    lappend groups [list [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}] $name [llength $cells] $next_index]
    set placed_cells [concat $placed_cells $cells]
    incr next_index
    return 1
}

# Places spare groups and returns the count of spare cells. kinds is a list
# of {name masters}, whose groups alternate along each line; lines are the
# grid's y values in um. Where is all (every point with room), near (points
# within reach of a placed register) or none: no grid, but a group of its own
# for each register out of reach. Every call reports all spare groups in the
# design so far.
proc spare_place {kinds lines pitch reach tie_master fanout_limit line_width where report_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round($pitch * $dbu)}]
    set reach [expr {round($reach * $dbu)}]
    set line_width [expr {round($line_width * $dbu)}]

    # ROWS AND OBSTACLES
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend segments [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] $row [$row getOrient]]
    }
    set segments [lsort -integer -index 0 $segments]
    set occupied {}
    set registers {}
    set spare_boxes [dict create]
    set placed_cells {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set master [$inst getMaster]
        set status [$inst getPlacementStatus]
        if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
            dict lappend spare_boxes $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend placed_cells $inst
        } elseif {[$master isBlock] || $status in {FIRM LOCKED COVER}} {
            lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {![$master isBlock] && [spare_is_register $master] && ![string match spare_* [$inst getName]]
            && $status ni {NONE UNPLACED}} {
            lappend registers [list [$inst getName] [$box xCenter] [$box yCenter]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set groups {}
    dict for {index boxes} $spare_boxes {
        set low_x [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
        set low_y [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
        set high_x [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
        set high_y [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
        lappend occupied [list $low_x $low_y $high_x $high_y]
        lappend groups [list [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}] \
            [lindex $kinds 0 0] [llength $boxes] $index]
    }
    set next_index [expr {[dict size $spare_boxes] ? [tcl::mathfunc::max {*}[dict keys $spare_boxes]] + 1 : 0}]
    set kind_lines [dict create]
    foreach kind $kinds {
        lassign $kind name masters
        dict set kind_lines $name [spare_lines $masters $tie_master $fanout_limit $line_width]
    }

    # GRID
    # Points along each line at pitch from the core's centre line, every
    # other line shifted by half a pitch, so that both ends of a line come
    # within half a pitch of a point.
    set core [$block getCoreArea]
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    set points {}
    set line 0
    if {$where eq "none"} {
        set lines {}
    }
    foreach y [lsort -real $lines] {
        set y [expr {round($y * $dbu)}]
        set column 0
        set first [expr {$centre + (($line % 2) ? $pitch / 2 : 0)}]
        set first [expr {$first - (($first - [$core xMin]) / $pitch) * $pitch}]
        for {set x $first} {$x < [$core xMax]} {incr x $pitch} {
            set keep [expr {$where eq "all"}]
            foreach register $registers {
                if {$keep} {
                    break
                }
                set keep [expr {hypot([lindex $register 1] - $x, [lindex $register 2] - $y) <= $reach}]
            }
            if {$keep} {
                lappend points [list $x $y [expr {($column + $line) % [llength $kinds]}]]
            }
            incr column
        }
        incr line
    }
    foreach point $points {
        spare_add {*}$point [expr {$reach / 2}]
    }

    # REACH
    # Once the grid stands, a register out of reach of every group gets a
    # group of the other kind than its nearest, beside the register with most
    # others out of reach, and never farther from it than 0.9 of the reach.
    set missed {}
    while {$where eq "none"} {
        set far {}
        foreach register $registers {
            lassign $register name x y
            set best ""
            foreach group $groups {
                set distance [expr {hypot([lindex $group 0] - $x, [lindex $group 1] - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance [lindex $group 2]]
                }
            }
            if {[lindex $best 0] > $reach && [lindex $register 0] ni $missed} {
                lappend far [list $name $x $y [lindex $best 1]]
            }
        }
        if {[llength $far] == 0} {
            break
        }
        set chosen ""
        foreach candidate $far {
            set near 0
            foreach other $far {
                if {hypot([lindex $other 1] - [lindex $candidate 1], [lindex $other 2] - [lindex $candidate 2]) <= $reach} {
                    incr near
                }
            }
            if {$chosen eq "" || $near > [lindex $chosen 0]} {
                set chosen [list $near {*}$candidate]
            }
        }
        lassign $chosen near name x y nearest
        set kind_index [expr {([lsearch -index 0 $kinds $nearest] + 1) % [llength $kinds]}]
        if {![spare_add $x $y $kind_index [expr {$reach * 9 / 10}]]} {
            lappend missed $name
        }
    }

    # REPORT
    set farthest {0 ""}
    foreach register $registers {
        lassign $register name x y
        set best ""
        foreach group $groups {
            set distance [expr {hypot([lindex $group 0] - $x, [lindex $group 1] - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
        if {$best > [lindex $farthest 0]} {
            set farthest [list $best $name]
        }
    }
    set area 0
    foreach cell $placed_cells {
        set master [$cell getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set file [open $report_file w]
    puts $file "groups [llength $groups]"
    foreach kind $kinds {
        set name [lindex $kind 0]
        puts $file "groups_$name [llength [lsearch -all -index 2 $groups $name]]"
    }
    puts $file "grid_points_this_step [llength $points]"
    puts $file "cells [llength $placed_cells]"
    puts $file [format "area_um2 %.1f" $area]
    puts $file "registers [llength $registers]"
    puts $file [format "farthest_register_um %.1f %s" [expr {[lindex $farthest 0] / double($dbu)}] [lindex $farthest 1]]
    puts $file "out_of_reach [llength $missed] [lrange $missed 0 9]"
    puts $file "group x_um y_um kind cells"
    foreach group [lsort -integer -index 4 $groups] {
        puts $file [format "spare_%d %.1f %.1f %s %d" [lindex $group 4] [expr {[lindex $group 0] / double($dbu)}] \
            [expr {[lindex $group 1] / double($dbu)}] [lindex $group 2] [lindex $group 3]]
    }
    close $file
    puts "spares: [llength $groups] groups, [llength $placed_cells] cells, farthest register [format %.1f [expr {[lindex $farthest 0] / double($dbu)}]] um"
    return [llength $placed_cells]
}

set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no cell $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco1: no net $name"
    }
    return $net
}

# The net on a pin of a cell, found by query. A cell of another kind than the
# one the change was derived on stops the stage.
proc pin_net {inst_name pin {master ""}} {
    set inst [find_inst $inst_name]
    if {$master ne "" && [[$inst getMaster] getName] ne $master} {
        error "eco1: $inst_name is a [[$inst getMaster] getName], not a $master"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: $inst_name/$pin is open"
    }
    return $net
}

# EXISTING NETS
# Release 1.2.2's netlist already carries most terms of the change. Each was
# found by comparing the functions of the register unit's nets, and is named
# here by the cell that drives it.
set loop_trigger [pin_net {u_slot_timer.update_trigger_q$_DFF_PP0_} Q]
set loop_enable [pin_net {u_registers.control_q\[1\]$_DFFE_PP0P_} Q]
set update_start [pin_net u_timing_loop.u_snapshot_gate.u_cell GATE sg13g2_slgcp_1]
set status_word [pin_net _15823_ Y sg13g2_nor2_1]              ;# address word 2, whole word
set identifier_read [pin_net _16542_ X sg13g2_and2_1]          ;# local read of word 0 in the top space
set local_read_n [pin_net rebuffer46234 X sg13g2_buf_1]       ;# not a local read in the top space
set top_write [pin_net _15813_ Y sg13g2_inv_1]                  ;# top_write
set write_bit5 [pin_net _16977_ Y sg13g2_inv_1]               ;# wdata_q[5]
set read_bit0 [pin_net {u_registers.rsp_rdata_q\[0\]$_DFFE_PP0P_} D]
set read_bit1 [pin_net {u_registers.rsp_rdata_q\[1\]$_DFFE_PP0P_} D]
set read_bit5 [pin_net {u_registers.rsp_rdata_q\[5\]$_DFFE_PP0P_} D]

# Clock, reset and scan for the new register: the nearest clk leaf with room
# under the fanout limit of 8, the nearest reset and scan enable nets of the
# core trees with room, and the chain link between two registers of that leaf.
set register_clock [find_net clknet_leaf_95_clk]
set register_reset [find_net reset_0_strip_2_1_out]
set register_scan_enable [find_net scan_enable_strip_0_90_out]
set chain_from [pin_net {u_slot_timer.view_slot_q\[1\]$_DFF_PP0_} Q]
set chain_to {u_slot_timer.enable_q$_DFF_PP0_}

# NETLIST CHANGE
# The flag is set at an update point that starts no update, and a set in the
# cycle of a clear wins:
#   next = set | (flag & ~clear), set = trigger & enable & ~update_start,
#   clear = top_write & status_word & wdata[5].
# Reads of STATUS return the flag in bit 5, and reads of ID return 0x42530002,
# so bits 1:0 of a local read of word 0 are inverted before the response
# register. The clear is decoded in group 0, beside the register unit's
# decode, so that the late address terms take the short way to the flag; the
# early write data bit comes from group 15, inverted there. The read of the
# flag takes group 1's gates, so that group 13 keeps free gates. Each row is {cell pin net}; a net that is not in the database yet
# is made.
set changes [list \
    [list spare_12_nand2_1_0 A $loop_trigger] \
    [list spare_12_nand2_1_0 B $loop_enable] \
    [list spare_12_nand2_1_0 Y eco1_loop_point_n] \
    [list spare_12_nor2_1_0 A eco1_loop_point_n] \
    [list spare_12_nor2_1_0 B $update_start] \
    [list spare_12_nor2_1_0 Y eco1_skip_set] \
    [list spare_12_mux2_1_0 S eco1_skip_set] \
    [list spare_12_mux2_1_0 A1 eco1_skip_set] \
    [list spare_12_mux2_1_0 A0 eco1_skip_hold] \
    [list spare_12_mux2_1_0 X eco1_skip_next] \
    [list spare_15_nand2_1_0 A $write_bit5] \
    [list spare_15_nand2_1_0 B $write_bit5] \
    [list spare_15_nand2_1_0 Y eco1_write_bit5_n] \
    [list spare_0_nand2_1_0 A $status_word] \
    [list spare_0_nand2_1_0 B $top_write] \
    [list spare_0_nand2_1_0 Y eco1_status_write_n] \
    [list spare_0_nor2_1_0 A eco1_status_write_n] \
    [list spare_0_nor2_1_0 B eco1_write_bit5_n] \
    [list spare_0_nor2_1_0 Y eco1_skip_clear] \
    [list spare_0_mux2_1_0 S eco1_skip_clear] \
    [list spare_0_mux2_1_0 A0 eco1_update_skipped] \
    [list spare_0_mux2_1_0 X eco1_skip_hold] \
    [list spare_13_sdfrbpq_1_0 D eco1_skip_next] \
    [list spare_13_sdfrbpq_1_0 CLK $register_clock] \
    [list spare_13_sdfrbpq_1_0 RESET_B $register_reset] \
    [list spare_13_sdfrbpq_1_0 SCE $register_scan_enable] \
    [list spare_13_sdfrbpq_1_0 SCD $chain_from] \
    [list spare_13_sdfrbpq_1_0 Q eco1_update_skipped] \
    [list $chain_to SCD eco1_update_skipped] \
    [list spare_1_nand2_1_0 A $status_word] \
    [list spare_1_nand2_1_0 B eco1_update_skipped] \
    [list spare_1_nand2_1_0 Y eco1_status_read_n] \
    [list spare_1_nor2_1_0 A eco1_status_read_n] \
    [list spare_1_nor2_1_0 B $local_read_n] \
    [list spare_1_nor2_1_0 Y eco1_status_read] \
    [list spare_13_xor2_1_0 A $read_bit5] \
    [list spare_13_xor2_1_0 B eco1_status_read] \
    [list spare_13_xor2_1_0 X eco1_read_bit5] \
    [list {u_registers.rsp_rdata_q\[5\]$_DFFE_PP0P_} D eco1_read_bit5] \
    [list spare_1_xor2_1_0 A $read_bit0] \
    [list spare_1_xor2_1_0 B $identifier_read] \
    [list spare_1_xor2_1_0 X eco1_read_bit0] \
    [list {u_registers.rsp_rdata_q\[0\]$_DFFE_PP0P_} D eco1_read_bit0] \
    [list spare_0_xor2_1_0 A $read_bit1] \
    [list spare_0_xor2_1_0 B $identifier_read] \
    [list spare_0_xor2_1_0 X eco1_read_bit1] \
    [list {u_registers.rsp_rdata_q\[1\]$_DFFE_PP0P_} D eco1_read_bit1] \
]

# A net that only gains pins keeps its wire, and each new pin is joined to it
# by a branch (below). Every other net whose pins change is routed again:
# those that lose a pin, the tie nets that give up the spare inputs, and the
# new ones.
set created [dict create]
set gained [dict create]
set lost [dict create]
set taken [dict create]
set held_back [dict create]
foreach change $changes {
    lassign $change inst_name pin net
    set inst [find_inst $inst_name]
    if {[string match spare_* $inst_name]} {
        dict set taken $inst_name 1
        $inst setDoNotTouch 0
    }
    if {![string match *_p_odb__dbNet $net]} {
        set name $net
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
            dict set created $name $net
        }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1: $inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} continue
        if {[$old isDoNotTouch]} {
            dict set held_back [$old getName] 1
            $old setDoNotTouch 0
        }
        dict set lost [$old getName] $old
        $iterm disconnect
    }
    if {[$net isDoNotTouch]} {
        dict set held_back [$net getName] 1
        $net setDoNotTouch 0
    }
    $iterm connect $net
    dict lappend gained [$net getName] $iterm
}

set touched [dict merge $lost $created]
set branches [dict create]
dict for {name iterms} $gained {
    if {[dict exists $touched $name]} continue
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
        dict set touched $name $net
    } else {
        dict set branches $name $iterms
    }
}

# A net left with no pin but its driver, or with nothing, goes.
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach inst_name [dict keys $taken] {
    [find_inst $inst_name] setDoNotTouch 1
}
foreach name [dict keys $held_back] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}

# BRANCHES
# A branch is a net of its own in the router's session, from the new pin to a
# tap on the nearest Metal2 to Metal4 segment of the old wire. Its route is
# then added to the old wire, which stays as drawn, Metal5 and all.
set branch_out [open [file join $::env(FLOW_BUILD) eco1 branches.txt] w]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set tracks [dict create]
foreach layer {Metal2 Metal3 Metal4} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    foreach x [$grid getGridX] {
        dict set tracks $layer x $x 1
    }
    foreach y [$grid getGridY] {
        dict set tracks $layer y $y 1
    }
}
dict for {name iterms} $branches {
    set wire [[$block findNet $name] getWire]
    set px 0
    set py 0
    foreach iterm $iterms {
        set pin_box [$iterm getBBox]
        set px [expr {$px + [$pin_box xCenter] / [llength $iterms]}]
        set py [expr {$py + [$pin_box yCenter] / [llength $iterms]}]
    }
    set best ""
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal2 Metal3 Metal4}} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
        set reach [expr {min(1000, max($x1 - $x0, $y1 - $y0) / 20 * 10)}]
        if {$half < 100 || $reach < 4 * $half} continue
        if {$x1 - $x0 > $y1 - $y0} {
            set hx $reach
            set hy $half
        } else {
            set hx $half
            set hy $reach
        }
        # The tap's long edges stay on the 10-unit grid of the wires.
        set tx [expr {$hx == $half ? $x0 + $half : min(max($px, $x0 + $hx), $x1 - $hx) / 10 * 10}]
        set ty [expr {$hy == $half ? $y0 + $half : min(max($py, $y0 + $hy), $y1 - $hy) / 10 * 10}]
        if {$tx - $hx < $x0 || $tx + $hx > $x1 || $ty - $hy < $y0 || $ty + $hy > $y1} continue
        set layer [[$shape getTechLayer] getName]
        if {$hx == $half && ![dict exists $tracks $layer x $tx] || $hy == $half && ![dict exists $tracks $layer y $ty]} continue
        # A tap on Metal4 joins the branch to the old wire only once the top
        # layer of the change is made, so the branch's lower wires never add
        # to the old gates' antenna area.
        set distance [expr {hypot($tx - $px, $ty - $py) + ([[$shape getTechLayer] getName] ne "Metal4") * 1e9}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [[$shape getTechLayer] getName] $tx $ty $hx $hy]
        }
    }
    if {$best eq ""} {
        error "eco1: no Metal2 to Metal4 segment on $name for a branch"
    }
    set pins {}
    foreach iterm $iterms {
        lappend pins [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }
    puts $branch_out "$name [lrange $best 1 end] $pins"
}
close $branch_out

# SAVE
# The edited database keeps every other wire. The router's session reads a
# copy in which those wires stand as fixed shapes of special nets, so that
# only the touched nets are routed and no other wire moves.
set folder [file join $::env(FLOW_BUILD) eco1]
file mkdir $folder
write_db [file join $folder edit.odb]
write_def [file join $folder edit.def]

set out [open [file join $folder touched.txt] w]
foreach name [lsort [dict keys $touched]] {
    puts $out $name
}
close $out

set out [open [flow_report_file taken.txt] w]
puts $out "spare cells taken [dict size $taken]"
foreach name [lsort -dictionary [dict keys $taken]] {
    puts $out "  $name"
}
puts $out "nets routed again [dict size $touched]"
foreach name [lsort -dictionary [dict keys $touched]] {
    puts $out "  $name"
}
close $out

# Each held net's shapes, exactly as the database draws them, as DEF special
# wiring: a rectangle for each segment and a via at each via.
set out [open [file join $folder held.txt] w]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    puts $out "NET [$net getName]"
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            puts $out "V [[$via getBottomLayer] getName] $x $y [$via getName]"
        } else {
            puts $out "R [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
    }
}
close $out
set ::flow_saved 1

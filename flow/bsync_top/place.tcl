set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# REGIONS
set die_height [um [$die yMax]]
set strip_low [expr {[dbu $edge_margin] + [[[ord::get_db] findMaster $group_master] getHeight]}]
set strip_high [expr {[$die yMax] - $strip_low}]
set channel_x [expr {[$die xMax] / 2}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Pins on the strip's edges, the partitions' among them, belong to the strip.
proc region_of {y} {
    if {$y < $::strip_low - [dbu 2.0]} {
        return south
    } elseif {$y > $::strip_high + [dbu 2.0]} {
        return north
    }
    return strip
}

# MARGIN REGISTERS
# Feedthrough stages 1 and 3 must sit in the edge margins. By wire length
# alone a register chain between a north pin and a south pin is as short in
# the strip as in the margins, so these registers are packed into the margin
# rows next to their pins before global placement and held there. They are
# found as the registers that a port on that edge reads or drives directly.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

proc port_registers {patterns} {
    set found {}
    foreach port [get_ports $patterns] {
        set bterm [$::block findBTerm [get_full_name $port]]
        set pin_x [[$bterm getBBox] xCenter]
        foreach iterm [[$bterm getNet] getITerms] {
            set name [[$iterm getInst] getName]
            if {[dict exists $::registers $name]} {
                lappend found [list $pin_x $name]
            }
        }
    }
    return [lsort -integer -index 0 [lsort -unique -index 1 $found]]
}

# Each cell goes to the row where it lands nearest its target, right
# of the cells already packed into that row.
proc pack_into_rows {placements low high} {
    set rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [dbu $low] && [$box yMax] <= [dbu $high]} {
            lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
        }
    }
    set frontier [lmap row $rows {lindex $row 1}]
    foreach placement $placements {
        lassign $placement target name
        set inst [$::block findInst $name]
        set width [[$inst getMaster] getWidth]
        set best {}
        for {set index 0} {$index < [llength $rows]} {incr index} {
            lassign [lindex $rows $index] y row_low row_high orient site
            set x [expr {max($target - $width / 2, [lindex $frontier $index])}]
            set x [expr {$row_low + (($x - $row_low + $site - 1) / $site) * $site}]
            if {$x + $width > $row_high} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $target)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $index $x $y $orient]
            }
        }
        if {$best eq ""} {
            error "place: no room in the rows from $low to $high um for $name"
        }
        lassign $best cost index x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lset frontier $index [expr {$x + $width}]
    }
    puts "place: [llength $placements] cells packed between y = $low and $high um"
}

set north_registers [port_registers {ft_in[*]}]
set south_registers [port_registers {ft_out[*]}]
set file [open [flow_report_file margin_registers.txt] w]
foreach {edge placements} [list north $north_registers south $south_registers] {
    foreach placement $placements {
        puts $file "$edge [lindex $placement 1]"
    }
}
close $file
pack_into_rows $north_registers [expr {$die_height - $edge_margin + $macro_halo}] $die_height
pack_into_rows $south_registers 0 [expr {$edge_margin - $macro_halo}]

# Stage 2 stands in the strip's top rows straight below its pins, so that
# each bit runs down one TopMetal1 track from margin to margin. Left to the
# placer, 40 bits of the north crossing came down the clock channel instead.
set centre_registers {}
foreach placement $north_registers {
    lassign $placement pin_x name
    set net [[[$block findInst $name] findITerm Q] getNet]
    foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $registers $load]} {
            lappend centre_registers [list $pin_x $load]
        }
    }
}
set strip_top_um [um $strip_high]
pack_into_rows $centre_registers [expr {$strip_top_um - 5 * $row_height}] [expr {$strip_top_um - $macro_halo}]

# PARTITION INTERFACE REGISTERS
# The top registers its side of every partition data port (samples,
# estimates, configuration, ready), and the wire between that register and
# the pin has the partition's budget of 1.5 ns. Each such register stands
# in the rows along the strip's edge beside its pin: at the north edge below
# the feedthrough's rows, at the south edge from the second row up, since
# the first takes the crossing buffers of the AXI bus and the scan inputs.
# Left to the placer, the sample registers stayed beside the downlink ports
# at the west end and the estimate queues stretched towards the store, and
# of the 730 wires that crossed the rows over the store's inner end, 290
# were the queues' own.
set interface_rows 12
set north_interface {}
set south_interface {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $group_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [string match {scan_*} $pin] || $pin in {clk rst_n test_mode}} {
            continue
        }
        set pin_x [[$iterm getBBox] xCenter]
        set side [expr {[[$iterm getBBox] yCenter] > ($strip_low + $strip_high) / 2 ? "north" : "south"}]
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {[$other getInst] eq $inst || ![dict exists $registers $name]} {
                continue
            }
            if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [[$other getMTerm] getName] eq "D")} {
                lappend ${side}_interface [list $pin_x $name]
            }
        }
    }
}
set north_interface [lsort -integer -index 0 [lsort -unique -index 1 $north_interface]]
set south_interface [lsort -integer -index 0 [lsort -unique -index 1 $south_interface]]
set strip_bottom_um [um $strip_low]
pack_into_rows $north_interface [expr {$strip_top_um - (5 + $interface_rows) * $row_height}] \
    [expr {$strip_top_um - 5 * $row_height}]
pack_into_rows $south_interface [expr {$strip_bottom_um + $macro_halo + $row_height}] \
    [expr {$strip_bottom_um + $macro_halo + ($interface_rows + 1) * $row_height}]

# RESET SYNCHRONIZER
# The core reset synchronizer and its test bypass stand at the centre of the
# strip, between the four partition reset pins, which must see the reset
# within the partition's input budget of 1.5 ns. Left to itself the placer
# put them 400 um west, which cost 0.45 ns of that.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $group_master} {
        set reset_net [[$inst findITerm rst_n] getNet]
    }
}
foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set frontier [list [$iterm getInst]]
    }
}
set synchronizer {}
for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach inst $frontier {
        lappend synchronizer [list $channel_x [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal] && [dict exists $registers [[$driver getInst] getName]]} {
                    lappend next [$driver getInst]
                }
            }
        }
    }
    set frontier $next
}
set strip_middle [um [expr {($strip_low + $strip_high) / 2}]]
pack_into_rows $synchronizer [expr {$strip_middle - 12.0}] [expr {$strip_middle - 1.0}]

# RECORD ARBITER
# The arbiter takes the heads of the four estimate queues, whose input
# registers stand at the partition pins, so its record registers stand at
# the centre of the strip, above the reset synchronizer, as the plan puts
# the partition interface there. With the queues' input registers alone at
# the pins, the arbiter still followed the estimate store to the west end
# and drew the queues' entries after it (832 registers with a median 630 um
# from the west edge).
set arbiter {}
foreach inst [$block getInsts] {
    if {[string match {u_arbiter.*} [$inst getName]] && [dict exists $registers [$inst getName]]} {
        lappend arbiter [list $channel_x [$inst getName]]
    }
}
pack_into_rows $arbiter [expr {$strip_middle + 1.0}] [expr {$strip_middle + 20.0}]

# STRIP FENCE
# Every other cell of the netlist belongs to the strip. The AXI port logic,
# for one, is drawn towards its pins at the south edge, and with nothing but
# density to stop it, global placement left it strewn over the south
# partitions, from where legalization moved it up to 1.3 mm. A fence over the
# strip keeps these cells there through global placement, so the AXI port
# registers stand at the strip's south edge beside the channel. The fence is
# dropped afterwards, since the buffers of the trees, the crossings and the
# ports belong outside it.
set fence [odb::dbRegion_create $block strip]
odb::dbBox_create $fence 0 $strip_low [$die xMax] $strip_high
set strip_cells [odb::dbGroup_create $fence strip]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        $strip_cells addInst $inst
    }
}

# SRAM CAPTURE REGISTERS
# Every SRAM output is captured in the rows along the SRAM's pin edge, beside
# its pin. Left to the placer, registers whose loads lay across the SRAM were
# put on its far side, and the outputs drove up to 76 fF against their limit
# of 64 fF.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    set placements {}
    set pin_edge_low 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set pin_edge_low [expr {[$pin yCenter] < [$box yCenter]}]
        foreach load [$net getITerms] {
            set name [[$load getInst] getName]
            if {[dict exists $registers $name] && [[$load getMTerm] getName] eq "D"} {
                lappend placements [list [$pin xCenter] $name]
            }
        }
    }
    set placements [lsort -integer -index 0 $placements]
    if {$pin_edge_low} {
        set edge [expr {[um [$box yMin]] - $macro_halo}]
        pack_into_rows $placements [expr {$edge - 6 * $row_height}] $edge
    } else {
        set edge [expr {[um [$box yMax]] + $macro_halo}]
        pack_into_rows $placements $edge [expr {$edge + 6 * $row_height}]
    }
}

# SPARE CELLS
# Three lines of groups run through the strip, and one along the north and
# the south margin, where only points within reach of the port registers
# keep a group. They stand before global placement, so that the placer
# spreads the logic around them, and are held from change, so that no chain
# runs through them.
set strip_height [expr {$strip_high - $strip_low}]
set strip_lines {}
for {set line 0} {$line < $spare_strip_lines} {incr line} {
    lappend strip_lines [um [expr {$strip_low + (2 * $line + 1) * $strip_height / (2 * $spare_strip_lines)}]]
}
spare_place $spare_kinds $strip_lines $spare_pitch $spare_reach $tie_low $fanout_limit $spare_line_width all \
    [flow_report_file spares.txt]
spare_place $spare_kinds [list [expr {$edge_margin / 2}] [expr {$die_height - $edge_margin / 2}]] $spare_pitch \
    $spare_reach $tie_low $fanout_limit $spare_line_width near [flow_report_file spares.txt]

# GLOBAL PLACEMENT
# The placer keeps none of its own buffers, which would fall outside the
# fence. The reset, scan enable and test mode nets get their trees below.
# PADDING
# Sites kept free beside each named master, for dense multiplexers whose
# pins crowd one area.
foreach {masters sites} $placement_padding {
    set_placement_padding -masters $masters -left $sites -right $sites
}

# SRAM CORNERS
# Global placement keeps out of the strip over each SRAM's inner end, where
# the wires from its capture registers turn toward the strip's centre.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    set inner_end [expr {[$box xCenter] < $channel_x ? [$box xMax] : [$box xMin]}]
    set reach [expr {[$box xCenter] < $channel_x ? 1 : -1}]
    lassign $sram_corner_keepout along beyond height
    set x1 [expr {$inner_end - $reach * [dbu $along]}]
    set x2 [expr {$inner_end + $reach * [dbu $beyond]}]
    set keepout [odb::dbBlockage_create $block [expr {min($x1, $x2)}] [$box yMax] [expr {max($x1, $x2)}] \
        [expr {[$box yMax] + [dbu $height]}]]
    $keepout setSoft
}

# PLANNED SRAM LEAD
# The tree clocks every SRAM ahead of the register leaves. With a
# placement_sram_lead above 0, placement and repair see that lead already, so
# they spend no area on reads that the tree will meet.
if {$placement_sram_lead > 0} {
    set_clock_latency [expr {-$placement_sram_lead}] [get_pins -quiet */A_CLK]
}

global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0 -random_seed $place_seed
foreach placement [concat $north_registers $south_registers $centre_registers $synchronizer $north_interface $south_interface $arbiter] {
    [$block findInst [lindex $placement 1]] setPlacementStatus PLACED
}
odb::dbGroup_destroy $strip_cells
odb::dbRegion_destroy $fence

# SCAN CHAINS
# Chain i runs from its port through segment i of groups 0 to 3 and the
# lockup latch after each, all of which the RTL links, and then through the
# top's own segment i to its port. The segment starts on the net that the RTL
# gives scan_out.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_twins] || [$inst isDoNotTouch]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend flops [list $inst $x $y [scan_is_first_stage $inst] [scan_clock_root [[$inst findITerm CLK] getNet]]]
}

# The feedthrough registers of the margins form parts of their own, so that
# a chain crosses each partition row as seldom as it can: from the last
# partition up to its share of the north margin, down into its stripe of the
# strip, and down again to its share of the south margin, which ends beside
# the scan output pins at the foot of the channel.
set parts [dict create strip {} north {} south {}]
foreach flop [lsort -real -index 1 $flops] {
    dict lappend parts [region_of [lindex $flop 2]] $flop
}

proc chain_share {flops chain} {
    set total [llength $flops]
    return [lrange $flops [expr {$chain * $total / $::scan_chains}] [expr {($chain + 1) * $total / $::scan_chains - 1}]]
}

set file [open [flow_report_file chains.txt] w]
puts $file "chain top_flops lockup_latches first last"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set held [$port getNet]
    set previous $held
    set latches 0

    # The top's own segment, the strip's stripe in the library's order, with
    # a lockup latch wherever the clock tree changes.
    set stripe [chain_share [dict get $parts strip] $chain]
    set order [chain_share [dict get $parts north] $chain]
    foreach root [lsort -unique [lmap flop $stripe {lindex $flop 4}]] {
        set order [concat $order [scan_chain_order [lsearch -all -inline -exact -index 4 $stripe $root]]]
    }
    set south [chain_share [dict get $parts south] $chain]
    if {[llength $south] && [lindex $south end 1] > $channel_x} {
        set south [lreverse $south]
    }
    set order [concat $order $south]
    set previous_root [lindex $order 0 4]
    foreach flop $order {
        set inst [lindex $flop 0]
        if {[lindex $flop 4] ne $previous_root} {
            set latch [scan_lockup_latch $block $previous_flop $lockup_latch $tie_high]
            [$latch findITerm Q] connect [odb::dbNet_create $block "[$latch getName]_q"]
            set previous [[$latch findITerm Q] getNet]
            set previous_root [lindex $flop 4]
            incr latches
        }
        [$inst findITerm SCD] connect $previous
        set previous [scan_output_net $inst Q]
        set previous_flop $inst
    }
    # The net that the RTL gave the port keeps the last partition's link, and
    # takes another name, so that no file reads it as the port's.
    $port disconnect
    $held rename "scan_link_${chain}"
    $port connect $previous
    puts $file [list $chain [llength $order] $latches [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $file

# PORT BUFFERS
# Every port gets a buffer of its own, so the port registers see one load.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# LEGAL GROUND
# Cells can stand in the strip, the channel and the edge margins only. A
# point that falls on a partition or an SRAM is moved to the nearest of its
# edges.
proc legal_point {x y} {
    set clearance [dbu 2.0]
    foreach box $::macro_boxes {
        lassign $box low_x low_y high_x high_y
        if {$x <= $low_x || $x >= $high_x || $y <= $low_y || $y >= $high_y} {
            continue
        }
        set moves [list \
            [list [expr {$x - $low_x}] [expr {$low_x - $clearance}] $y] \
            [list [expr {$high_x - $x}] [expr {$high_x + $clearance}] $y] \
            [list [expr {$y - $low_y}] $x [expr {$low_y - $clearance}]] \
            [list [expr {$high_y - $y}] $x [expr {$high_y + $clearance}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# CONTROL TREES
# The resets, the scan enable and the test mode reach registers all over the
# strip and both margins. Repair buffers such a net as a chain, which took 45
# buffers from the reset synchronizer to the south margin, so each gets a
# tree here. Every region with loads has a hub on the channel axis, fed from
# the driver's net, or from the strip's hub for the margin across the strip
# from the driver, so the trunks between hubs run straight along the
# channel. Partition pins stay on the driver's net, ahead of every hub.
# Below each hub the loads are halved along their longer side into clusters
# within the fanout limit, one buffer a cluster at its centre, level by level.
set hub_places [dict create \
    south [list $channel_x [dbu [expr {$edge_margin / 2}]]] \
    strip [list $channel_x [expr {($strip_low + $strip_high) / 2}]] \
    north [list $channel_x [expr {[$die yMax] - [dbu [expr {$edge_margin / 2}]]}]]]
set tree_nets {}
set tree_cells {}

proc place_buffer {master name input x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::block "${name}_out"]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lassign [legal_point $x $y] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend ::tree_nets [$output getName]
    lappend ::tree_cells $inst
    return $inst
}

# Items are {iterm x y}; the groups hold at most size items each, and as few
# groups as that allows.
proc split_groups {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    # Loads are never grouped across the strip's middle, so that no group
    # spans both halves of its height.
    set middle [expr {($::strip_low + $::strip_high) / 2}]
    set lower {}
    set upper {}
    foreach item $items {
        if {[lindex $item 2] < $middle} {
            lappend lower $item
        } else {
            lappend upper $item
        }
    }
    if {[llength $lower] && [llength $upper]} {
        return [concat [split_groups $lower $size] [split_groups $upper $size]]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {($groups / 2) * $count / $groups}]
    return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
                   [split_groups [lrange $sorted $first end] $size]]
}

proc build_tree {net loads name limit} {
    foreach item $loads {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    set level $loads
    set depth 0
    while {[llength $level] > $limit} {
        set next {}
        set index 0
        foreach group [split_groups $level $::fanout_limit] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
            set master [lindex $::tree_buffers [expr {min($depth, [llength $::tree_buffers] - 1)}]]
            set inst [place_buffer $master ${name}_${depth}_$index $net $x $y]
            set output [[$inst findITerm X] getNet]
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $output
            }
            lassign [legal_point $x $y] x y
            lappend next [list [$inst findITerm A] $x $y]
            incr index
        }
        set level $next
        incr depth
    }
    return $depth
}

proc control_tree {net name} {
    set driver ""
    set loads [dict create strip {} north {} south {}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [pin_location $iterm]
        } elseif {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            lassign [pin_location $iterm] x y
            dict lappend loads [region_of $y] [list $iterm $x $y]
        }
    }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        set driver [list [$box xCenter] [$box yCenter]]
    }
    set home [region_of [lindex $driver 1]]
    lappend ::tree_nets [$net getName]

    set hubs [dict create]
    dict set hubs strip [place_buffer $::tree_hub_buffer ${name}_hub_strip $net {*}[dict get $::hub_places strip]]
    set strip_net [[[dict get $hubs strip] findITerm X] getNet]
    foreach region {south north} {
        if {[llength [dict get $loads $region]] == 0} {
            continue
        }
        set feed [expr {$home eq "strip" || $region eq $home ? $net : $strip_net}]
        dict set hubs $region [place_buffer $::tree_hub_buffer ${name}_hub_$region $feed {*}[dict get $::hub_places $region]]
    }

    set report [list $name]
    foreach region {strip north south} {
        if {![dict exists $hubs $region]} {
            continue
        }
        set hub_net [[[dict get $hubs $region] findITerm X] getNet]
        set limit [expr {$::fanout_limit - [llength [$hub_net getITerms]] + 1}]
        set depth [build_tree $hub_net [dict get $loads $region] ${name}_$region $limit]
        lappend report "$region [llength [dict get $loads $region]] loads in $depth levels"
    }
    puts "place: tree [join $report {, }]"
}

# A port's net is taken behind the buffer that buffer_ports gave it, if any.
proc behind_port_buffer {port} {
    set net [[$::block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match *_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

# The core and AXI resets are the nets that reach more than 64 reset pins.
set reset_nets {}
foreach net [$block getNets] {
    set resets 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            incr resets
        }
    }
    if {$resets > 64} {
        lappend reset_nets $net
    }
}
foreach net $reset_nets {
    control_tree $net reset_[lsearch $reset_nets $net]
}
control_tree [behind_port_buffer scan_en] scan_enable
control_tree [behind_port_buffer test_mode] test_mode

# Repair would chain the trees again and move their hubs off the channel, so
# their buffers and the nets below the hubs are kept from it.
foreach inst $tree_cells {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
}

# PORTS ACROSS A ROW
# The AXI pins stand over the south partitions and the scan inputs at the
# foot of the channel, while their registers are in the strip. Their port
# buffers move to the strip's edge straight across from the pin and take the
# crossing's drive, so the port net runs on from the pin without a cell: on
# TopMetal1 over the partition, as planned for the AXI bus, and up the
# channel for the scan inputs. Left at the pins, the AXI bus took the
# channel's tracks instead.
set moved_ports 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} {
        continue
    }
    set side [region_of [[$port getBBox] yCenter]]
    if {$side eq "strip"} {
        continue
    }
    set inner [[$buffer findITerm [expr {[$port getIoType] eq "INPUT" ? "X" : "A"}]] getNet]
    set regions {}
    foreach iterm [$inner getITerms] {
        if {[$iterm getInst] ne $buffer} {
            lappend regions [region_of [lindex [pin_location $iterm] 1]]
        }
    }
    if {$side in $regions || "strip" ni $regions} {
        continue
    }
    set height [[$buffer getMaster] getHeight]
    set y [expr {$side eq "south" ? $strip_low + [dbu 1.0] : $strip_high - $height - [dbu 1.0]}]
    $buffer swapMaster [[ord::get_db] findMaster $crossing_buffer]
    $buffer setLocation [[$port getBBox] xCenter] $y
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 1
    lappend tree_nets [$net getName]
    incr moved_ports
}
puts "place: $moved_ports port buffers moved to the strip's edge"

# PARTITION CROSSINGS
# The feedthrough, the AXI bus and a few scan links cross a partition row on
# TopMetal1, where no cell can stand. A strong buffer next to the driver
# takes the loads beyond the row, and that net is kept from repair, whose
# repeaters would land on the partition and be legalized far off.
set crossings 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getName] in $tree_nets} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GATE_N A_CLK clk}} {
            set driver ""
            break
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads [list $iterm [lindex [pin_location $iterm] 1]]
        }
    }
    if {$driver eq ""} {
        continue
    }
    foreach port [$net getBTerms] {
        lappend loads [list $port [[$port getBBox] yCenter]]
    }
    set home [region_of [lindex [pin_location $driver] 1]]
    set far [lsearch -all -inline -not -index 1 -exact [lmap load $loads {
        list [lindex $load 0] [region_of [lindex $load 1]]}] $home]
    if {[llength $far] == 0} {
        continue
    }
    set buffer [place_buffer $crossing_buffer crossing_$crossings $net {*}[pin_location $driver]]
    set output [[$buffer findITerm X] getNet]
    foreach load $far {
        set pin [lindex $load 0]
        $pin disconnect
        $pin connect $output
    }
    $output setDoNotTouch 1
    incr crossings
}
puts "place: $crossings nets cross a partition row behind a buffer of their own"

# REPAIR
repair_design
repair_timing -setup
detailed_placement -max_displacement $legalize_displacement

# Legalizing a crowded strip moves some drivers away from their loads, so the
# limits are checked once more on the legal placement.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose

# SPARE REACH
# Registers that placement and repair left out of reach of the grid get
# groups of their own.
spare_place $spare_kinds {} $spare_pitch $spare_reach $tie_low $fanout_limit $spare_line_width none \
    [flow_report_file spares.txt]
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
flow_report_timing slow
flow_report_timing fast
flow_report_design

# TRIAL ROUTE
# The placement is saved first. A global route then serves only to read
# congestion and the wire delays that it foretells.
flow_save
adjust_routing
global_route -allow_congestion -congestion_report_file [flow_report_file congestion.rpt] -verbose
estimate_parasitics -global_routing
flow_report_timing slow _routed

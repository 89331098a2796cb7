set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM REGISTERS
# Capture registers (D from an SRAM output) and write registers (Q to SRAM
# inputs, through buffers at most) go into the band under their SRAM, each
# next to the mean place of its pins. A register that serves SRAMs in several
# rows goes under the lowest of them. They stay fixed through every later
# step, since setup repair after the tree would move a capture register toward
# its loads and leave the SRAM output a wire over its load limit.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

proc register_driver {net} {
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $::registers [$inst getName]]} {
                return $inst
            }
            if {[string match *_buf_* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

set sram_registers [dict create]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin_x [[$iterm getBBox] xCenter]
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[dict exists $registers [$inst getName]] && [[$load getMTerm] getName] eq "D"} {
                    dict lappend sram_registers [$inst getName] [list $macro $pin_x]
                }
            }
        } elseif {[$net getSigType] eq "SIGNAL"} {
            set inst [register_driver $net]
            if {$inst ne ""} {
                dict lappend sram_registers [$inst getName] [list $macro $pin_x]
            }
        }
    }
}

set wanted {}
dict for {name pins} $sram_registers {
    set lowest [lindex [lsort -integer -index 0 [lmap pin $pins {
        list [[[lindex $pin 0] getBBox] yMin] [lindex $pin 0]
    }]] 0 1]
    set xs [lmap pin $pins {lindex $pin 1}]
    lappend wanted [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $name [[$lowest getBBox] yMin]]
}

# The registers are taken in order of target x, each going to the row of its
# band where it lands nearest its target, right of the cells already there.
# Bands under macros of one row share their rows.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set frontier [lmap row $rows {lindex $row 2}]
set held {}
foreach item [lsort -real -index 0 $wanted] {
    lassign $item target name edge
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set best {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] y top low high orient site
        if {$top > $edge || $y < $edge - $band * $dbu} {
            continue
        }
        set x [expr {max(round($target - $width / 2), [lindex $frontier $index])}]
        set x [expr {$low + (($x - $low + $site - 1) / $site) * $site}]
        if {$x + $width > $high} {
            continue
        }
        set cost [expr {abs($x + $width / 2 - $target) + abs($edge - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $index $x $y $orient]
        }
    }
    if {$best eq ""} {
        error "place: no room in the band for $name"
    }
    lassign $best cost index x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lset frontier $index [expr {$x + $width}]
    lappend held $inst
}
puts "place: [llength $held] SRAM registers held in the bands"

# SPARE CELLS
# Lines at no more than the grid's spacing cover the logic up to the lowest
# macro row, its band of SRAM registers included, and one line runs along
# each band above, where only points within reach of those registers keep a
# group. The lowest band itself keeps none, since its Metal3 and Metal5 are
# the partition's most crowded. The groups stand before global placement, so
# that the placer spreads the logic around them, and are held from change,
# so that no chain runs through them.
set row_bottoms [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set top [$box yMax]
        if {![dict exists $row_bottoms $top] || [$box yMin] < [dict get $row_bottoms $top]} {
            dict set row_bottoms $top [$box yMin]
        }
    }
}
set bottoms [lsort -real [lmap bottom [dict values $row_bottoms] {expr {$bottom / double($dbu)}}]]
set band_lines [lmap bottom [lrange $bottoms 1 end] {expr {$bottom - $band / 2}}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set logic_height [expr {[lindex $bottoms 0] - $core_bottom}]
set logic_count [expr {int(ceil($logic_height / $spare_line_pitch))}]
set logic_lines {}
for {set line 0} {$line < $logic_count} {incr line} {
    lappend logic_lines [expr {$core_bottom + ($line + 0.5) * $logic_height / $logic_count}]
}
spare_place $spare_kinds $band_lines $spare_pitch $spare_reach $tie_low $fanout_limit $spare_line_width near \
    [flow_report_file spares.txt]
spare_place $spare_kinds $logic_lines $spare_pitch $spare_reach $tie_low $fanout_limit $spare_line_width all \
    [flow_report_file spares.txt]

# GLOBAL PLACEMENT
# READ MULTIPLEXER PADDING
# The cells within two levels of the registers that match read_mux_registers
# form a wide read multiplexer whose pins crowd one area. Each keeps
# read_mux_sites free on either side.
set read_mux_cells [dict create]
set level_nets {}
foreach inst [$block getInsts] {
    if {[string match $read_mux_registers [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend level_nets [$iterm getNet]
            }
        }
    }
}
foreach level {1 2} {
    set next_nets {}
    foreach net $level_nets {
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [[$cell getMaster] isSequential] || [dict exists $read_mux_cells [$cell getName]]} {
                continue
            }
            dict set read_mux_cells [$cell getName] 1
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next_nets [$iterm getNet]
                }
            }
        }
    }
    set level_nets $next_nets
}
if {[dict size $read_mux_cells] > 0 && $read_mux_sites > 0} {
    set_placement_padding -instances [get_cells [dict keys $read_mux_cells]] -left $read_mux_sites -right $read_mux_sites
}
puts "place: [dict size $read_mux_cells] read multiplexer cells, $read_mux_sites sites padded each side"

# PLANNED SRAM LEAD
# The tree clocks every SRAM ahead of the register leaves. With a
# placement_sram_lead above 0, placement and repair see that lead already, so
# they spend no area on reads that the tree will meet.
if {$placement_sram_lead > 0} {
    set_clock_latency [expr {-$placement_sram_lead}] [get_pins -quiet */A_CLK]
}

global_placement -timing_driven -routability_driven -density $place_density

# TIE CELLS
# Each tied pin gets a tie cell of its own beside it. Shared tie nets would
# reach the test pins of every SRAM and cross the rows of banks.
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI

# SCAN CHAINS
set chains [scan_stitch [dict values $scan_twins] $scan_chains {scan_in[%d]} {scan_out[%d]} $lockup_latch $tie_high]
set file [open [flow_report_file chains.txt] w]
puts $file "chain flops lockup_latches first last"
foreach chain $chains {
    puts $file [join $chain " "]
}
close $file

# REPAIR
# Every port that switches gets a buffer, which the electrical checks ask for.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# SPARE REACH
# Registers that placement and repair left out of reach of the grid get
# groups of their own.
spare_place $spare_kinds {} $spare_pitch $spare_reach $tie_low $fanout_limit $spare_line_width none \
    [flow_report_file spares.txt]
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
flow_report_timing slow
flow_report_design

# TRIAL GLOBAL ROUTE
# The database is saved first, so the clock tree starts unrouted and the
# global route serves only to read congestion.
flow_save
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file [flow_report_file congestion.rpt] -verbose
estimate_parasitics -global_routing
flow_report_timing slow _routed

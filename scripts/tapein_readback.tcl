proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set failures 0
proc result {ok text} {
    if {!$ok} { incr ::failures }
    puts "[expr {$ok ? {PASS} : {FAIL}}]  readback $::design: $text"
}

set design [env_or READBACK_DESIGN ""]
set package [env_or READBACK_PACKAGE ""]
set work [env_or READBACK_WORK ""]
set tech_lef [env_or READBACK_TECH_LEF ""]
set corner [env_or READBACK_CORNER ""]
set clocks [env_or READBACK_CLOCKS ""]
set clock_ports [env_or READBACK_CLOCK_PORTS ""]           ;# ports of a clock other than the first

# VIEWS
# Only the kit's technology and the package's own abstract and timing view
# are read, as a chip would read them. One corner a session, since several
# corners in one session mixed their hold figures.
set lef $package/lef/$design.lef
set liberty $package/lib/${design}_$corner.lib
set missing {}
foreach file [list $tech_lef $lef $liberty] {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
    result 0 "cannot read [join $missing {, }]"
    exit 1
}
read_lef $tech_lef
read_lef $lef
read_liberty $liberty

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} {
    result 0 "$lef holds no macro $design"
    exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        dict set signals [$mterm getName] [string tolower [$mterm getIoType]]
    }
}
set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
result 1 "corner $corner, LEF macro $design [$master getType], $width x $height um, [dict size $signals] signal pins,\
    supplies [join [lsort $supplies] {, }], obstructions on [join $obstructed {, }]"

# WRAPPER
# A module around one instance of the block, with every LEF pin brought out
# under its own name; buses are rebuilt from the bit names.
set buses [dict create]
dict for {name direction} $signals {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set bus_direction $base $direction
    } else {
        dict set buses $name {}
        dict set bus_direction $name $direction
    }
}
set declarations {}
set connections {}
foreach base [lsort -dictionary [dict keys $buses]] {
    set bits [dict get $buses $base]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "    [dict get $bus_direction $base] wire $range$base"
    lappend connections "        .$base\($base\)"
}
file mkdir $work
set wrapper $work/${design}_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper (\n[join $declarations ",\n"]\n);\n"
puts $channel "    $design u_block (\n[join $connections ",\n"]\n    );\n\nendmodule"
close $channel

read_verilog $wrapper
if {[catch {link_design ${design}_wrapper} message]} {
    result 0 "the wrapper does not link: $message"
    exit 1
}
# The Liberty lists a bus by its name and by each bit; the bits are kept.
set names [lmap pin [get_lib_pins $design/*] {get_name $pin}]
set liberty_pins [lsort [lmap name $names {expr {[lsearch -glob $names "$name\\\[*"] >= 0 ? [continue] : $name}}]]
set lef_pins [lsort [dict keys $signals]]
set only_lef [lmap name $lef_pins {expr {$name in $liberty_pins ? [continue] : $name}}]
set only_liberty [lmap name $liberty_pins {expr {$name in $lef_pins ? [continue] : $name}}]
set text "wrapper linked: [llength $liberty_pins] Liberty pins, [llength $only_lef] only in the LEF,\
    [llength $only_liberty] only in the Liberty"
if {[llength $only_lef] || [llength $only_liberty]} {
    append text " ([join [lrange [concat $only_lef $only_liberty] 0 9] {, }])"
}
result [expr {![llength $only_lef] && ![llength $only_liberty]}] $text
result 1 [format "Liberty cell area %.1f um2, LEF outline %.1f um2" [get_property [lindex [get_lib_cells */$design] 0] area] \
    [expr {$width * $height}]]

# TIMING
# Clocks at their functional periods and no external delay, each port on
# its own clock, so each corner reports the model's own worst setup and hold
# at the ports. The clocks stay ideal: the model's clock tree arcs then drop
# out, which puts the ports against the mean clock arrival inside, as the
# budgets are written.
foreach {name period} $clocks {
    if {[llength [get_ports -quiet $name]]} {
        create_clock -name $name -period $period [get_ports $name]
    }
}
if {[llength [all_clocks]]} {
    set_input_delay 0 -clock [lindex [all_clocks] 0] [all_inputs -no_clocks]
    set_output_delay 0 -clock [lindex [all_clocks] 0] [all_outputs]
    foreach {name patterns} $clock_ports {
        set ports [get_ports -quiet $patterns]
        set inputs [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
        set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
        if {[llength $inputs]} { set_input_delay 0 -clock $name $inputs }
        if {[llength $outputs]} { set_output_delay 0 -clock $name $outputs }
    }
    set figures {}
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            lappend figures none -
            continue
        }
        set end [lindex $ends 0]
        lappend figures [format %.3f [get_property $end slack]] [get_full_name [get_property $end endpoint]]
    }
    lassign $figures setup setup_at hold hold_at
    result [expr {$setup ne "none" && $hold ne "none"}] \
        "corner $corner: worst setup slack $setup ns at $setup_at, hold $hold ns at $hold_at"
}

exit [expr {$failures > 0}]

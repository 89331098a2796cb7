# Hand-off views of a finished level. The abstract, netlist, parasitics and
# DEF come from one session; each corner's timing view from a session of its
# own, since with several corners loaded every view would get the slow
# corner's clock to output. The lef view is the abstract alone, which the
# level above can take early from a placed database.
set ::flow_saved 1
set design $::env(FLOW_DESIGN)
set views [file join $::env(FLOW_BUILD) views]
set final [file join $::env(FLOW_BUILD) final]
file mkdir $views $final
set view $::env(FLOW_VIEW)

# ABSTRACT
# The level's own routing layers (FLOW_ABSTRACT_LAYERS) are closed over the
# whole die, and no other layer gets an obstruction. Without this the
# abstract repeats the supply straps as obstructions, merged over the die on
# a busy layer, and the level above could not route between them.
proc views_write_abstract {file} {
    set closed [flow_env FLOW_ABSTRACT_LAYERS]
    if {$closed eq ""} {
        write_abstract_lef $file
        return
    }
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set obstructions {}
    foreach name $closed {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    }
    write_abstract_lef -bloat_factor 0 $file
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }

    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in
    set kept {}
    set in_obs 0
    set keep 1
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set keep 1
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set keep [expr {$layer in $closed}]
        }
        if {$keep} {
            lappend kept $line
        }
    }
    set out [open $file w]
    puts -nonewline $out [join $kept "\n"]
    close $out
}

if {$view eq "lef"} {
    views_write_abstract $views/$design.lef
} elseif {$view eq "abstract"} {
    flow_extract
    views_write_abstract $views/$design.lef
    write_verilog $views/$design.v
    write_sdc $views/$design.sdc
    write_spef $views/$design.spef
    write_def $final/$design.def
} else {
    flow_extract
    write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib

    # The level's last timing, with blocks by their own views, as sign-off
    # reads them.
    flow_report_timing $view

    # The level above feeds this level's clock pin ahead of its own leaves
    # by the mean arrival at the registers here.
    set out [open $views/${design}_$view.clock w]
    puts $out [format "clk %.4f" [clock_leaf_mean]]
    close $out
}

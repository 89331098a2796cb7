# The spliced DEF holds release 1.2.2's wires with the touched nets routed
# again. Its timing and antenna checks close the stage.
flow_extract
flow_report_timing slow
flow_report_timing fast
# The branches join their old wires here, so the antenna rules are judged on
# the whole nets only now.
if {[check_antennas -report_file [flow_report_file antennas.rpt]] > 0} {
    error "eco1: antenna violations, see [flow_report_file antennas.rpt]"
}
flow_report_design

# CHANGED PATHS
# The worst setup and hold path through each pin of the change, at both
# corners. The flow's constraints leave the scan enable free, so the chain
# link through the new register is timed with the functional paths.
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(0|1|12|13|15)_} [$inst getName]] || [string match *_tielo_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
foreach corner {slow fast} {
    set out [open [flow_report_file changed_paths_$corner.txt] w]
    foreach kind {max min} {
        set worst ""
        foreach pin $pins {
            foreach path [find_timing_paths -corner $corner -path_delay $kind -through $pin -group_path_count 1] {
                set slack [sta::time_sta_ui [$path slack]]
                puts $out [format "%s %-40s %8.3f  %s -> %s" $kind [get_full_name $pin] $slack \
                    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        puts $out [format "worst %s slack through the change %.3f ns" [expr {$kind eq "max" ? "setup" : "hold"}] $worst]
    }
    close $out
}

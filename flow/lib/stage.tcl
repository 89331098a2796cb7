set library [file dirname [file normalize [info script]]]
source $library/flow.tcl
source $library/scan.tcl
source $library/clocks.tcl
source $library/spares.tcl
source $library/edge_diodes.tcl

# Stages after clock tree synthesis read the constraints with the tree in place.
set ::clock_tree_built [expr {$::env(FLOW_STAGE) in {route eco views}}]

set ::flow_saved 0
flow_open
foreach script $::env(FLOW_SCRIPTS) {
    source $script
}
if {!$::flow_saved} {
    flow_save
}

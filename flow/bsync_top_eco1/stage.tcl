# Sessions of the metal-only change. They share the flow library's steps but
# start from a database or a DEF named in FLOW_FROM.
set library [file normalize [file join [file dirname [info script]] .. lib]]
source $library/flow.tcl

set ::clock_tree_built 1
set ::flow_saved 0
set_thread_count $::env(THREADS)
flow_read_libraries
set from $::env(FLOW_FROM)
if {[file extension $from] eq ".def"} {
    read_def $from
} else {
    read_db $from
}
flow_read_parasitic_model
flow_read_constraints
foreach script $::env(FLOW_SCRIPTS) {
    source $script
}
if {!$::flow_saved} {
    flow_save
}

# Synthesis of one level, driven by tools/tools.mk.
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $out] $reports

set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the time unit, so the cells come ahead of the SRAM views.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use -quiet $::env(SYNTH_DONT_USE)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library $::env(SYNTH_LEFS)

# DESIGN
read_rtl -top $top $::env(SYNTH_FILES)

# Registers keep their names, polarity and count, so that the RTL check and the
# equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir [file dirname $::env(SYNTH_SIGNOFF_SDC)] $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages [file dirname $out]/stages

# RESULTS
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 5 > $reports/synth_paths.txt
report_memories > $reports/synth_memories.txt
write_register_record -flat $reports/synth_registers.tsv
write_netlist -flat $out

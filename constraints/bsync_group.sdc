# Signoff names the mode in SIGNOFF_MODE. Without it the flow's own setting
# applies: the functional clock with scan_en and test_mode left free, so that
# placement and repair see the shift paths as well.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCK
set period [expr {$mode eq "shift" ? 40.0 : 6.666}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
set test_inputs [get_ports {scan_en test_mode}]
if {$mode eq "func"} {
    # Functional use holds scan enable and test mode at 0.
    set_case_analysis 0 $test_inputs
} elseif {$mode eq "shift"} {
    # Scan shift holds scan enable and test mode at 1.
    set_case_analysis 1 $test_inputs
}

# LOADS AND DRIVERS
# The abstracts of each corner are written without drivers, because a driver
# from the slow library would enter every arc of the fast view.
set_load 0.020 [all_outputs]
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# Every port runs flop to flop, with wire only, to an interface register of the
# top in the middle of the central strip. At the slow corner, with scan flops:
#   input  max = top clock to output 0.30 + port buffer 0.19 + up to 600 um of
#                buffered wire 0.60 = 1.09 ns, plus 0.4 ns for derates and the
#                top's skew = 1.5 ns
#   output max = 600 um of buffered wire 0.60 + port buffer 0.19 + top setup
#                0.39 = 1.18 ns, plus margin = 1.5 ns
# Both minimums are 0: the top's fast clock to output (0.13 ns) and its
# negative hold time (-0.11 ns) are left as hold margin.
# Scan ports keep the same budgets in shift mode, which leaves the top's link
# between segments, lockup latch included, the rest of the 40 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 1.5 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 1.5 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

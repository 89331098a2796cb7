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
set period [expr {$mode eq "shift" ? 40.0 : 5.714}]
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

    # The tester holds the reset released while it shifts, as the top's
    # constraints do, so the reset that test mode passes around the
    # synchronizer carries no transition.
    set_case_analysis 1 [get_ports rst_n]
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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set inputs [lmap port [all_inputs -no_clocks] { if {$port in $scan_inputs} continue; set port }]
set outputs [lmap port [all_outputs] { if {$port in $scan_outputs} continue; set port }]
set_input_delay {*}$outside -max 1.5 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 1.5 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# SCAN PORTS
# At the top each chain link between segments passes a lockup latch that
# opens on the falling edge. In shift mode a scan input therefore arrives,
# and a scan output is taken, half a cycle after the rising edge, and both
# count the 1.5 ns of the other ports from there. The latch closes on the
# rising edge behind a later branch of the top's tree, so a scan output must
# hold 0.15 ns past the edge. That minimum stands in every mode, so that the
# layout's hold repair sees it too.
set scan_budget [expr {$mode eq "shift" ? $period / 2 + 1.5 : 1.5}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min -0.15 $scan_outputs

# In functional mode scan enable holds every register on its data input, so
# the chains carry nothing across the boundary. The top declares its links
# between segments false in this mode, and the same paths are false here.
if {$mode eq "func"} {
    set_false_path -from $scan_inputs
    set_false_path -to $scan_outputs
}

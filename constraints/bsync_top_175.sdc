# Signoff names the mode in SIGNOFF_MODE. Without it the flow's own setting
# applies: the functional clocks and budgets with scan_en left free, so that
# placement and repair see the shift paths as well.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
# clk is 175 MHz. aclk is 87.5 MHz from the same source, and each of its rising
# edges falls on a rising clk edge. Both are created on their ports and left
# related, so every path between them is checked against the nearest pair of
# rising edges, which is one clk period in either direction. The tester shifts
# with both at 25 MHz in phase.
if {$mode eq "shift"} {
    create_clock -name clk -period 40.0 [get_ports clk]
    create_clock -name aclk -period 40.0 [get_ports aclk]
} else {
    create_clock -name clk -period 5.714 [get_ports clk]
    create_clock -name aclk -period 11.428 [get_ports aclk]
}
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
if {$mode eq "func"} {
    # Functional mode holds the scan enable and the test mode at 0, which keeps
    # the reset synchronizers and clock gates in their functional paths.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode holds both at 1. The test mode makes the reset synchronizers
    # pass the reset pins straight through.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]

    # The tester holds both resets released while it shifts, so no register is
    # cleared and the bypassed reset paths carry no transition.
    set_case_analysis 1 [get_ports rst_n]
    set_case_analysis 1 [get_ports aresetn]
} else {
    # The flow holds only the test mode at 0. Its reset bypass serves shift
    # mode alone, where both resets are held.
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
# Timing views are written without drivers (SDC_NO_DRIVERS), because a driver
# from the slow library would enter every arc of the fast view.
set_load 0.020 [all_outputs]
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

set west_inputs [get_ports {dl0_* dl1_* dl2_* dl3_* ul_in_*}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

if {$mode eq "shift"} {
    # Tester
    # The tester drives every pin and strobes every output at 25 MHz. It takes a
    # quarter of the 40 ns cycle on each side, which leaves 40 - 0.2 - 10 = 29.8
    # ns for the longest wire, a scan chain's run from its south pin up the
    # channel into group 0 (under 3 mm).
    set tester_inputs [get_ports {scan_in[*] dl0_* dl1_* dl2_* dl3_* ul_in_* ft_in[*]}]
    set tester_outputs [get_ports {scan_out[*] ul_out_* rf_gate[*] ft_out[*]}]
    set_input_delay {*}$core_clock -max 10.0 $tester_inputs
    set_input_delay {*}$core_clock -min 0.0 $tester_inputs
    set_output_delay {*}$core_clock -max 10.0 $tester_outputs
    set_output_delay {*}$core_clock -min 0.0 $tester_outputs
    set_input_delay {*}$axi_clock -max 10.0 $axi_inputs
    set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
    set_output_delay {*}$axi_clock -max 10.0 $axi_outputs
    set_output_delay {*}$axi_clock -min 0.0 $axi_outputs
} else {
    # West inputs
    # The sender takes 2.4 ns of the 5.714 ns cycle. With 0.2 ns of uncertainty
    # and about 0.1 ns of setup, 3.01 ns remain for the port buffer and the wire
    # to the port register at the strip's west end, which is under 0.2 mm long.
    set_input_delay {*}$core_clock -max 2.4 $west_inputs
    set_input_delay {*}$core_clock -min 0.0 $west_inputs

    # East outputs
    # The receiver takes 3.3 ns (uplink) and 3.6 ns (RF control) of the cycle.
    # The port registers stand at the strip's east end, so 5.714 - 0.2 - 3.6 =
    # 1.91 ns is left for clock-to-output, the wire and the port buffer in the
    # worst case.
    set_output_delay {*}$core_clock -max 3.3 [get_ports {ul_out_*}]
    set_output_delay {*}$core_clock -min 0.0 [get_ports {ul_out_*}]
    set_output_delay {*}$core_clock -max 3.6 [get_ports {rf_gate[*]}]
    set_output_delay {*}$core_clock -min 0.0 [get_ports {rf_gate[*]}]

    # Feedthrough
    # Stage 1 sits in the north margin under the ft_in pins, and stage 3 in the
    # south margin over the ft_out pins. That leaves 5.714 - 0.2 - 2.7 = 2.81 ns
    # on the way in and 5.714 - 0.2 - 3.3 = 2.21 ns on the way out for under
    # 30 um of wire.
    set_input_delay {*}$core_clock -max 2.7 [get_ports {ft_in[*]}]
    set_input_delay {*}$core_clock -min 0.0 [get_ports {ft_in[*]}]
    set_output_delay {*}$core_clock -max 3.3 [get_ports {ft_out[*]}]
    set_output_delay {*}$core_clock -min 0.0 [get_ports {ft_out[*]}]

    # AXI4-Lite
    # The master takes 5.3 ns of the 11.428 ns aclk cycle on each side. The port
    # registers stand at the south end of the strip's centre, so 11.428 - 0.2 -
    # 5.3 = 5.93 ns remain for the port buffer and about 1 mm of TopMetal1 wire
    # across the south partition row.
    set_input_delay {*}$axi_clock -max 5.3 $axi_inputs
    set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
    set_output_delay {*}$axi_clock -max 5.3 $axi_outputs
    set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

    # RESETS
    # Both resets are asynchronous and enter two-flop synchronizers of their own
    # clock. One clk period bounds the wire from the south pin to the first
    # stage, so the minimum reset lengths, which count whole cycles from the
    # pin, hold. A hold check has no meaning for an asynchronous pin.
    set_max_delay 5.714 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
    set_false_path -hold -from [get_ports {rst_n aresetn}]

    # SCAN PORTS
    # Outside shift mode the chains hold no data, and the scan ports keep the
    # budgets of the functional south-edge ports. A chain link between
    # partitions starts late in the cycle at a segment's last register, and
    # the neighbour's 1.5 ns input budget would fail on a path whose data no
    # register takes while every partition holds scan_en at 0. In the flow's
    # own mode the lockup latches on those links keep hold.
    set_input_delay {*}$core_clock -max 2.4 [get_ports {scan_in[*]}]
    set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
    set_output_delay {*}$core_clock -max 3.3 [get_ports {scan_out[*]}]
    set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
    set_false_path -through [get_pins {*u_group*/scan_in[*] *u_group*/scan_out[*]}]
}

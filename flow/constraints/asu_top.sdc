# asu_top constraints (ps, fF)

# Mode: func and shift for sign-off, flow for implementation (functional clocks, test inputs free)
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::constraint_mode]} {
    set mode $::constraint_mode
} else {
    set mode func
}
if {$mode ni {func shift flow}} {
    error "asu_top.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
    set clk_period 10000
    set hclk_period 10000
} else {
    set clk_period 1111
    set hclk_period 3333
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Test inputs
if {$mode eq "func"} {
    # Hold scan shift off in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # Let every clock gate follow its enable in functional mode
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Hold scan shift on while shifting
    set_case_analysis 1 [get_ports scan_en]
    # Hold every clock gate open while shifting
    set_case_analysis 1 [get_ports test_mode]
}

# Implementation timing of scan_en
if {$mode eq "flow"} {
    # scan_en is constant in both sign-off modes and only changes between shift and capture at the 10 ns shift
    # clock, so it gets nine functional cycles to every register of either clock; repair then builds its tree
    # for slew, not for speed. A bound from the port outranks the one-period bound between the clocks, which
    # a multicycle path would not. Hold stays on the launching edge.
    set_max_delay [expr {9 * $clk_period}] -from [get_ports scan_en]
    # test_mode is held by case analysis in both sign-off modes, so it gets the same bound; with half a
    # period from its port it read as a 314 ps miss into the clock gates' test enables after the tree
    set_max_delay [expr {9 * $clk_period}] -from [get_ports test_mode]
}

# Port loads and drivers; a timing view is written without drivers, since it would count them into every arc
set_load 5 [all_outputs]
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Derates for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the macros by 10%, because their only view is typical
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Give the partition views' clock-to-output arcs 10% early in the flow. A view has one such table, the late
# one, which the top derates for hold as well; flat timing of run r13c read the partition's own early path
# 12 ps shorter, so hold repair through the partitions' outputs keeps that margin.
if {$mode eq "flow"} {
    set partition_views [get_lib_cells -quiet */asu_slice]
    if {[llength $partition_views]} {
        set_timing_derate -early -cell_delay 0.90 $partition_views
    }
}

# Limit slew on every pin. The partition and memory views set no limit on their inputs, so repair left a
# 1.5 ns slew at a partition pin at SS (run r13c, flat timing) that their single-value checks do not see.
set_max_transition 320 [current_design]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Budgets: crossbar 720 ps, L2 390 ps, AHB-Lite and test ports half their clock's period, every port half the
# period in shift
if {$mode eq "shift"} {
    set xbar_delay [expr {0.5 * $clk_period}]
    set l2_delay [expr {0.5 * $clk_period}]
} else {
    set xbar_delay 720
    set l2_delay 390
}
set ahb_delay [expr {0.5 * $hclk_period}]
set clk_test_delay [expr {0.5 * $clk_period}]
set hclk_test_delay [expr {0.5 * $hclk_period}]

# Crossbar request and return links
set xbar_inputs [get_ports {xbar_req_valid xbar_req_data* xbar_req_mask* xbar_req_addr* xbar_req_opcode*
    xbar_req_tag* xbar_rsp_credit}]
set xbar_outputs [get_ports {xbar_req_credit xbar_rsp_valid xbar_rsp_data* xbar_rsp_status* xbar_rsp_tag*}]
set_input_delay {*}$clk_outside -max $xbar_delay $xbar_inputs
set_input_delay {*}$clk_outside -min 0 $xbar_inputs
set_output_delay {*}$clk_outside -max $xbar_delay $xbar_outputs
set_output_delay {*}$clk_outside -min 0 $xbar_outputs

# L2 slices
set l2_inputs [get_ports {l2s*_rd_req_ready l2s*_rd_data_valid l2s*_rd_data_data* l2s*_wr_ready}]
set l2_outputs [get_ports {l2s*_rd_req_valid l2s*_rd_req_addr* l2s*_rd_data_ready l2s*_wr_valid l2s*_wr_addr*
    l2s*_wr_data* l2s*_wr_strb*}]
set_input_delay {*}$clk_outside -max $l2_delay $l2_inputs
set_input_delay {*}$clk_outside -min 0 $l2_inputs
set_output_delay {*}$clk_outside -max $l2_delay $l2_outputs
set_output_delay {*}$clk_outside -min 0 $l2_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$hclk_outside -max $ahb_delay $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max $ahb_delay $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan and test: chain 23 runs on hclk, every other chain on clk
set clk_test_inputs [get_ports {scan_en test_mode}]
set clk_test_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend clk_test_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_test_outputs [get_ports "scan_out\[$chain\]"]
}
set hclk_test_inputs [get_ports {scan_in[23]}]
set hclk_test_outputs [get_ports {scan_out[23]}]
set_input_delay {*}$clk_outside -max $clk_test_delay $clk_test_inputs
set_input_delay {*}$clk_outside -min 0 $clk_test_inputs
set_output_delay {*}$clk_outside -max $clk_test_delay $clk_test_outputs
set_output_delay {*}$clk_outside -min 0 $clk_test_outputs
set_input_delay {*}$hclk_outside -max $hclk_test_delay $hclk_test_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_test_inputs
set_output_delay {*}$hclk_outside -max $hclk_test_delay $hclk_test_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_test_outputs

# Crossings between clk and hclk

# clk and hclk are asynchronous and every crossing passes a synchronizer or the held-data handshake, so each
# crossing is bounded to one clk period instead of a clock edge
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# Bound the crossings from hclk back to clk to one clk period for the same reason
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Drop hold from clk to hclk, because no edge of one asynchronous clock is fixed against the other
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Drop hold from hclk to clk for the same reason
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous reset

# rst_n clears the reset synchronizers of both clocks at any time, so its paths into them are bounded to one
# clk period. The bounds name the synchronizer flops alone, so that a path from rst_n into any other flop is
# left to the timer and to the crossing check. What the synchronizers' own clears reach is not timed, since
# the timer follows no clear arc; the project's reset fan-out check holds it to the flops that may take it.
set reset_synchronizers [get_cells {u_reset.u_clk_sync.first_stage_reg u_reset.u_clk_sync.rst_n_out_reg \
    u_reset.u_hclk_sync.first_stage_reg u_reset.u_hclk_sync.rst_n_out_reg}]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n] -to $reset_synchronizers

# Drop hold from rst_n into them, because its assertion has no fixed edge and each releases on its own clock
set_false_path -hold -from [get_ports rst_n] -to $reset_synchronizers

# asu_slice constraints (ps, fF)

# Mode: func and shift for sign-off, flow for implementation (functional clocks, test inputs free)
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::constraint_mode]} {
    set mode $::constraint_mode
} else {
    set mode func
}
if {$mode ni {func shift flow}} {
    error "asu_slice.sdc: unknown mode $mode"
}

# Clock
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1111
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
    # clock, so its setup counts nine functional cycles; repair then builds its tree for slew, not for speed
    set_multicycle_path 9 -setup -from [get_ports scan_en]
    # Keep the hold check of scan_en on the launching edge
    set_multicycle_path 8 -hold -from [get_ports scan_en]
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
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets: top-facing ports 60% in and 70% out, L2 ports the top's 390 ps plus 30 ps for its port buffers,
# test ports half the period, and every port half the period in shift. L2 inputs also allow 15 ps each way for
# where the partition's clock lands against the top's mean: L2 inputs come from top ports, not from top
# registers that the top's tree balances against the partition, and flat timing of run r19a read the
# partitions' registers 10.2 ps early and 10.8 ps late against the top's mean at SS, which left setup -1.8 ps
# and hold -0.4 ps on l2_wr_ready
if {$mode eq "shift"} {
    set top_input [expr {0.5 * $period}]
    set top_output [expr {0.5 * $period}]
    set l2_delay [expr {0.5 * $period}]
} else {
    set top_input [expr {0.6 * $period}]
    set top_output [expr {0.7 * $period}]
    set l2_delay 420
}
set l2_alignment [expr {$mode eq "shift" ? 0 : 15}]
set test_delay [expr {0.5 * $period}]

# Top-facing ports: headers, operand fetch and merge
set top_inputs [get_ports {rst_n split_valid split_seq* split_addr* split_sector* split_opcode* split_mask*
    split_entry* opnd_data_valid opnd_data* merge_commit_valid merge_commit_id* merge_commit_addr*
    merge_commit_sector* merge_commit_opcode* merge_commit_mask* merge_send}]
set top_outputs [get_ports {split_credit opnd_req_valid opnd_req_entry* merge_ready_valid merge_ready_id*
    merge_commit_credit merge_done_valid merge_old_data*}]
set_input_delay {*}$outside -max $top_input $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max $top_output $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# L2 slice
set l2_inputs [get_ports {l2_rd_req_ready l2_rd_data_valid l2_rd_data_data* l2_wr_ready}]
set l2_outputs [get_ports {l2_rd_req_valid l2_rd_req_addr* l2_rd_data_ready l2_wr_valid l2_wr_addr* l2_wr_data*
    l2_wr_strb*}]
set_input_delay {*}$outside -max [expr {$l2_delay + $l2_alignment}] $l2_inputs
set_input_delay {*}$outside -min [expr {-$l2_alignment}] $l2_inputs
set_output_delay {*}$outside -max $l2_delay $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# Scan and test
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $test_delay $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_delay $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

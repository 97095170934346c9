# Manganite-ROB release partition constraints (rob_release)

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "rob_release.sdc: unknown SIGNOFF_MODE '$mode'"
}

# Clock
if {$mode eq "shift"} {
    set clock scan_clk
    set period 10000
} else {
    set clock core_clk
    set period 909
}
create_clock -name $clock -period $period [get_ports core_clk]

# The flow times the shift paths as well, with scan_clk on the same port. The chip's clock controller never runs the
# two together, so no path between them is timed.
if {$mode eq "flow"} {
    create_clock -name scan_clk -period 10000 -add [get_ports core_clk]
    set_clock_groups -physically_exclusive -group [get_clocks core_clk] -group [get_clocks scan_clk]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its delays take 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Test mode
if {$mode eq "func"} {
    # Functional operation holds scan_en low. The flow leaves it free so that shift paths get hold repair.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shifting holds scan_en high, which also opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
}

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]

# An output toward the banks drives 60 to 80 um of top wire (about 0.17 fF/um) with no repeater over the
# banks, so the port drivers are sized for 15 fF.
set_load 15 [all_outputs]

# The dispatch, token and egress pins face the top's ports across a few microns
set_load 5 [get_ports {disp_ready tok_valid tok_slot egr_valid egr_data egr_handle egr_err egr_resp}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# Every partition port is registered inside with at most one buffer, so a path between partitions is register, top
# wiring, register. With 600 ps outside each port a partition keeps 909 - 27 - 600 = 282 ps for its end of the path
# (clock-to-output and a buffer take about 120 ps at SS, a buffer and setup about 60), and the top wiring keeps at least
# 288 ps after 30 ps of skew between partitions. Inputs assume 30 ps at least from the driving register and wiring at
# FF, and the top times the real hold with the partition views.
set external 600
set external_min 30
set scan_external [expr {0.4 * $period}]

# The dispatch, token and egress pins face the top's own ports across a few microns of wire, and a valid/ready output
# stage must use its ready before a register. These pins therefore take the top's port budgets plus 30 ps of top wire.
set dispatch_external 480
set token_external 480
set egress_ready_external 430
set egress_external 390

# While shifting every port gets 40% of the scan clock. The 30 ps minimum stays, because the flow repairs hold against it.
if {$mode eq "shift"} {
    set external $scan_external
    set dispatch_external $scan_external
    set token_external $scan_external
    set egress_ready_external $scan_external
    set egress_external $scan_external
}

# Reset from the top pipeline
set_input_delay {*}$outside -max $external [get_ports rst_n]
set_input_delay {*}$outside -min $external_min [get_ports rst_n]

# Dispatch
set dispatch_inputs [get_ports {disp_valid disp_slot disp_domain disp_expected disp_handle}]
set_input_delay {*}$outside -max $dispatch_external $dispatch_inputs
set_input_delay {*}$outside -min $external_min $dispatch_inputs
set_output_delay {*}$outside -max $dispatch_external [get_ports disp_ready]
set_output_delay {*}$outside -min 0 [get_ports disp_ready]

# Slot tokens
set_input_delay {*}$outside -max $token_external [get_ports tok_ready]
set_input_delay {*}$outside -min $external_min [get_ports tok_ready]
set_output_delay {*}$outside -max $token_external [get_ports {tok_valid tok_slot}]
set_output_delay {*}$outside -min 0 [get_ports {tok_valid tok_slot}]

# Egress
set_input_delay {*}$outside -max $egress_ready_external [get_ports egr_ready]
set_input_delay {*}$outside -min $external_min [get_ports egr_ready]
set egress_outputs [get_ports {egr_valid egr_data egr_handle egr_err egr_resp}]
set_output_delay {*}$outside -max $egress_external $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# Bank merge events
set_input_delay {*}$outside -max $external [get_ports evt*]
set_input_delay {*}$outside -min $external_min [get_ports evt*]

# Bank initialization and error injection
set init_outputs [get_ports {init_* inj_*}]
set_output_delay {*}$outside -max $external $init_outputs
set_output_delay {*}$outside -min 0 $init_outputs

# Bank reads
set_output_delay {*}$outside -max $external [get_ports {rd_valid rd_row}]
set_output_delay {*}$outside -min 0 [get_ports {rd_valid rd_row}]
set_input_delay {*}$outside -max $external [get_ports rd_data]
set_input_delay {*}$outside -min $external_min [get_ports rd_data]

# Scan ports at 40% of the clock
set_input_delay {*}$outside -max $scan_external [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
if {$mode eq "flow"} {
    # scan_en changes only while shifting, and func holds it constant
    set shift_outside [at_mean_arrival scan_clk]
    set_input_delay {*}$shift_outside -max 4000 [get_ports scan_en]
    set_input_delay {*}$shift_outside -min 0 [get_ports scan_en]
} else {
    set_input_delay {*}$outside -max $scan_external [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
set_output_delay {*}$outside -max $scan_external [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

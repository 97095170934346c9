# Manganite-ROB top level constraints (rob)

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "rob.sdc: unknown SIGNOFF_MODE '$mode'"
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
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
set scan_external [expr {0.4 * $period}]

if {$mode eq "shift"} {
    # All ports but rst_n at 40% of the scan clock
    set shift_inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports rst_n]]
    set_input_delay {*}$outside -max $scan_external $shift_inputs
    set_input_delay {*}$outside -min 0 $shift_inputs
    set_output_delay {*}$outside -max $scan_external [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
} else {
    # Engine ports
    set engine_inputs [get_ports {eng*_valid eng*_data eng*_mask eng*_slot eng*_stage}]
    set_input_delay {*}$outside -max 400 $engine_inputs
    set_input_delay {*}$outside -min 0 $engine_inputs
    set_output_delay {*}$outside -max 450 [get_ports eng*_ready]
    set_output_delay {*}$outside -min 0 [get_ports eng*_ready]

    # Dispatch
    set dispatch_inputs [get_ports {disp_valid disp_slot disp_domain disp_expected disp_handle}]
    set_input_delay {*}$outside -max 450 $dispatch_inputs
    set_input_delay {*}$outside -min 0 $dispatch_inputs
    set_output_delay {*}$outside -max 450 [get_ports disp_ready]
    set_output_delay {*}$outside -min 0 [get_ports disp_ready]

    # Slot tokens
    set_input_delay {*}$outside -max 450 [get_ports tok_ready]
    set_input_delay {*}$outside -min 0 [get_ports tok_ready]
    set_output_delay {*}$outside -max 450 [get_ports {tok_valid tok_slot}]
    set_output_delay {*}$outside -min 0 [get_ports {tok_valid tok_slot}]

    # Egress
    set_input_delay {*}$outside -max 400 [get_ports egr_ready]
    set_input_delay {*}$outside -min 0 [get_ports egr_ready]
    set egress_outputs [get_ports {egr_valid egr_data egr_handle egr_err egr_resp}]
    set_output_delay {*}$outside -max 360 $egress_outputs
    set_output_delay {*}$outside -min 0 $egress_outputs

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
}

# Reset
set_input_delay {*}$outside 0 [get_ports rst_n]
# rst_n is asynchronous and reaches only the first stage of u_reset_sync. Its wire is bounded to one core_clk period
# from the pin, whatever the clock tree does.
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
# The reset may change anywhere in the cycle and the synchronizer resolves it, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# Times in ps and loads in fF, the units of the ASAP7 libraries.

current_design wue

# mode
# WUE_MODE is func or shift for sign-off and unset in the implementation
# flow, which leaves scan_en and test_mode free so that shift paths are
# repaired for hold together with the functional ones.
set wue_mode flow
if {[info exists ::env(WUE_MODE)]} {
    set wue_mode $::env(WUE_MODE)
}
if {$wue_mode ni {flow func shift}} {
    error "WUE_MODE must be func, shift or unset, not $wue_mode"
}

# clocks
set core_period 1176
set cfg_period 4000
if {$wue_mode eq "shift"} {
    set core_period 10000
    set cfg_period 10000
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# flow hold margin of the macro inputs
# Repair works to one margin over all endpoints, and the stages set it to
# what each class of endpoint needs. The SRAM inputs rest on a typical view
# alone and keep 20 ps of hold, so in the flow their clock pins carry the
# difference as added uncertainty. An uncertainty on a pin replaces the
# clock's for both checks, so setup is given again: with hold alone, setup
# at the SRAM inputs was read without uncertainty and leakage recovery left
# 0.8 ps there (run release_5).
if {$wue_mode eq "flow"} {
    set repair_margin 0
    if {[info exists ::env(HOLD_SLACK_MARGIN)]} {
        set repair_margin $::env(HOLD_SLACK_MARGIN)
    }
    set_clock_uncertainty -setup 35 [get_pins */u_macro/clk]
    set_clock_uncertainty -hold [expr {8 + 20 - $repair_margin}] [get_pins */u_macro/clk]
}

# test controls
# Scan shift holds both controls at 1: the clock gates open and the reset
# synchronizers are bypassed. Functional operation holds them at 0.
if {$wue_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$wue_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
# The timing views are written with WUE_NO_DRIVERS set, because
# write_timing_model counts the clock port's driver into every arc.
if {![info exists ::env(WUE_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# gradient port
set gradient_inputs [get_ports {grad_valid grad_row[*] grad_data[*]}]
set_input_delay {*}$core_outside -max 470 $gradient_inputs
set_input_delay {*}$core_outside -min 0 $gradient_inputs
set_output_delay {*}$core_outside -max 470 [get_ports grad_ready]
set_output_delay {*}$core_outside -min 0 [get_ports grad_ready]

# weight read port
set weight_inputs [get_ports {weight_req_valid weight_req_row[*]}]
set weight_outputs [get_ports {weight_req_ready weight_rsp_valid weight_rsp_data[*]}]
set_input_delay {*}$core_outside -max 530 $weight_inputs
set_input_delay {*}$core_outside -min 0 $weight_inputs
set_output_delay {*}$core_outside -max 530 $weight_outputs
set_output_delay {*}$core_outside -min 0 $weight_outputs

# fill port
set fill_inputs [get_ports {fill_valid fill_row[*] fill_data[*]}]
set_input_delay {*}$core_outside -max 590 $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_output_delay {*}$core_outside -max 590 [get_ports fill_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fill_ready]

# drain port
set drain_outputs [get_ports {drain_valid drain_row[*] drain_data[*]}]
set_input_delay {*}$core_outside -max 590 [get_ports drain_ready]
set_input_delay {*}$core_outside -min 0 [get_ports drain_ready]
set_output_delay {*}$core_outside -max 590 $drain_outputs
set_output_delay {*}$core_outside -min 0 $drain_outputs

# register port
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 1600 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 1600 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# scan and test ports
# Chains 0 to 7 shift on clk_core and chain 8 on clk_cfg. scan_en and
# test_mode reach both domains and carry a delay for each clock, except in
# the flow, where a clk_cfg delay on them would read as a crossing into
# clk_core that neither timing mode has.
set core_test_delay [expr {0.4 * $core_period}]
set cfg_test_delay [expr {0.4 * $cfg_period}]
set test_controls [get_ports {scan_en test_mode}]
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_test_delay $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
if {$wue_mode ne "flow"} {
    set_input_delay {*}$cfg_outside -max $cfg_test_delay -add_delay $test_controls
    set_input_delay {*}$cfg_outside -min 0 -add_delay $test_controls
}
set_input_delay {*}$cfg_outside -max $cfg_test_delay [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_outside -max $core_test_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$cfg_outside -max $cfg_test_delay [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[8]}]

# resets
# Each reset pin is sampled by a synchronizer in both domains, so outside
# scan shift it is an asynchronous input with a zero delay, bounded to one
# core period and free of hold. In shift the synchronizers are bypassed and
# both pins are timed as test inputs.
set reset_inputs [get_ports {rst_core_n rst_cfg_n}]
set core_reset_delay 0
set cfg_reset_delay 0
if {$wue_mode eq "shift"} {
    set core_reset_delay $core_test_delay
    set cfg_reset_delay $cfg_test_delay
}
set_input_delay {*}$core_outside -max $core_reset_delay $reset_inputs
set_input_delay {*}$core_outside -min 0 $reset_inputs
set_input_delay {*}$cfg_outside -max $cfg_reset_delay -add_delay $reset_inputs
set_input_delay {*}$cfg_outside -min 0 -add_delay $reset_inputs
if {$wue_mode ne "shift"} {
    # asynchronous reset pins, caught by the first synchronizer stage
    set_max_delay 1176 -ignore_clock_latency -from $reset_inputs
}
if {$wue_mode eq "func"} {
    # no hold relation to either clock at an asynchronous pin, while the
    # flow keeps it so that the shift mode's hold at these pins is repaired
    set_false_path -hold -from $reset_inputs
}

# clock domain crossings
# The register request, the captured operands and the status word cross
# under a four-phase handshake, so their data is stable for several cycles
# of the receiving clock. The bound keeps each crossing within one core
# period. In shift the tester drives both clocks in phase at the same
# period, so they are timed as related and only hold is cut.
if {$wue_mode ne "shift"} {
    set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
    set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
}
# unrelated clocks in operation, and in shift no chain crosses and no data pin is captured
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# unrelated clocks in operation, and in shift no chain crosses and no data pin is captured
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
if {$wue_mode eq "flow"} {
    # Held at 0 in operation and timed at the shift period by the shift mode,
    # the test controls need no crossing bound into clk_cfg here.
    set_false_path -setup -from $test_controls -to [get_clocks clk_cfg]
    # A reset pin reaches the register port outputs only through the test
    # bypass, which the shift mode times at its own period.
    set_false_path -setup -from $reset_inputs -to $register_outputs
    # test_mode reaches the core handshake outputs, which are gated with the
    # core reset, only through the reset bypass. It is held at 0 in operation
    # and timed at the shift period by the shift mode, while here its test
    # input delay and the outputs' budget leave no time for the path.
    set_false_path -setup -from [get_ports test_mode] -to [get_ports {grad_ready fill_ready weight_req_ready weight_rsp_valid drain_valid}]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, which is widened to 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

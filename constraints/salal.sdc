# Salal timing constraints
# Sourced by the mode files of each grade, which set sdc_mode and dec_func_period first.

source /opt/signoff/sdc.tcl

# Set the periods of the mode
# The decoder period of mode func follows the speed grade; every grade shifts scan at 25 MHz.
if {$sdc_mode eq "func"} {
    set dec_period $dec_func_period
    set cfg_period 20.0
} else {
    set dec_period 40.0
    set cfg_period 40.0
}

# Decoder clock
create_clock -name clk_dec -period $dec_period [get_ports clk_dec]
set_clock_uncertainty -setup 0.2 [get_clocks clk_dec]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dec]

# Register port clock
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.6 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan controls for the mode
if {$sdc_mode eq "func"} {
    # Functional mode: the synchronizers are in use and every flop takes its D input.
    set_case_analysis 0 [get_ports scan_mode]
    # Functional mode: no shift, and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode: the resets bypass their synchronizers.
    set_case_analysis 1 [get_ports scan_mode]
    # Shift mode: every flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# Drive every input and load every output
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count port budgets from the mean clock arrival at the registers
set dec_outside [at_mean_arrival clk_dec]
set cfg_outside [at_mean_arrival clk_cfg]

# Syndrome link, from the readout discriminator bank
set syndrome_inputs [get_ports {syn_valid syn_bits[*] syn_round[*]}]
set_input_delay {*}$dec_outside -max 2.6 $syndrome_inputs
set_input_delay {*}$dec_outside -min 0.0 $syndrome_inputs
set_output_delay {*}$dec_outside -max 2.6 [get_ports syn_ready]
set_output_delay {*}$dec_outside -min 0.0 [get_ports syn_ready]

# Correction link and escalation, to the Pauli-frame unit
set correction_outputs [get_ports {cor_valid cor_data[*] esc_flag}]
set_input_delay {*}$dec_outside -max 2.9 [get_ports cor_ready]
set_input_delay {*}$dec_outside -min 0.0 [get_ports cor_ready]
set_output_delay {*}$dec_outside -max 2.9 $correction_outputs
set_output_delay {*}$dec_outside -min 0.0 $correction_outputs

# Register port, from the control hub
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 10.0 $register_inputs
set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
set_output_delay {*}$cfg_outside -max 10.0 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0 $register_outputs

# Scan ports: chains 0 to 6 shift on clk_dec and chain 7 on clk_cfg, with 40% of the period outside
set dec_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dec_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$dec_outside -max [expr {0.4 * $dec_period}] $dec_scan_ports
set_input_delay {*}$dec_outside -min 0.0 $dec_scan_ports
set_output_delay {*}$dec_outside -max [expr {0.4 * $dec_period}] $dec_scan_outputs
set_output_delay {*}$dec_outside -min 0.0 $dec_scan_outputs
set_input_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# Clock domain crossings
# The two clocks are asynchronous: every crossing passes a two-stage synchronizer or carries data held under
# a synchronized handshake, so only its wire and logic delay is bounded, to one decoder period of the grade.
set_max_delay $dec_func_period -ignore_clock_latency -from [get_clocks clk_dec] -to [get_clocks clk_cfg]
# The receiving synchronizer or handshake makes hold between the asynchronous clocks meaningless.
set_false_path -hold -from [get_clocks clk_dec] -to [get_clocks clk_cfg]
# Same bound from the register port back into the decoder.
set_max_delay $dec_func_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_dec]
# Same reason as above, in the other direction.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_dec]

# Asynchronous resets
# Each reset pin is sampled by its own two-stage synchronizer, in assertion and release, and reaches every
# reset pin directly only in shift mode, where the synchronizers are bypassed. It has no clock of its own,
# so its delay is bounded to one decoder period.
# The zero input delays only give each path a start, because a path from a port with no clock gets no
# maximum delay. The pins stay asynchronous.
set_input_delay 0.0 -clock clk_dec [get_ports rst_dec_n]
set_input_delay 0.0 -clock clk_cfg [get_ports rst_cfg_n]
set_max_delay $dec_func_period -ignore_clock_latency -from [get_ports {rst_dec_n rst_cfg_n}]
# Hold at the first synchronizer stage is meaningless for a pin that is asynchronous to its clock.
set_false_path -hold -from [get_ports {rst_dec_n rst_cfg_n}]

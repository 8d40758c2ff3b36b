# scsi_engine constraints, modes func and shift

proc sdc_setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set mode [sdc_setting SIGNOFF_MODE func]
set core_period [sdc_setting CORE_PERIOD 7.3]
set reg_period 20.0
if {$mode eq "shift"} {
    set core_period 40.0
    set reg_period 40.0
}

# Crossings between the clocks and the reset pins are bounded in delay to 7.0 ns, or to one
# core_clk period where that is shorter: 6.25 ns in the 160 MHz grade, while scan shift keeps
# 7.0 ns. A crossing's data is then taken at most one core_clk edge after it settles, so the
# handshake's and the synchronizers' cycle counts hold as they do at 7.3 and 7.0 ns, and a reset
# pin's release reaches every first stage within the cycle that the synchronizer samples it in.
set crossing_bound [expr {min(7.0, $core_period)}]

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
# The ECO times the base at 7.0 ns and the 160 MHz grade runs at 6.25 ns, but both keep the
# uncertainty of the base period (3% of 7.3 ns), which the limits hold for core_clk in every database.
set_clock_uncertainty -setup [expr {0.03 * max($core_period, 7.3)}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $reg_period}] [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk reg_clk}]

# Test inputs
if {$mode eq "shift"} {
    # Shift holds the scan enable and test mode high, so every register takes its scan input and the reset synchronizers are bypassed.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    # Both test inputs rest at 0 in functional operation, so the scan paths and the reset bypass are not timed here.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Boundary load and drive
set_load 0.015 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Transceivers, south edge
set xcvr_inputs [get_ports -filter "direction == input" {xcvr0_* xcvr1_*}]
set xcvr_outputs [get_ports -filter "direction == output" {xcvr0_* xcvr1_*}]
set_input_delay {*}$core_outside -max [expr {0.65 * $core_period}] $xcvr_inputs
set_input_delay {*}$core_outside -min 0.0 $xcvr_inputs
set_output_delay {*}$core_outside -max [expr {0.65 * $core_period}] $xcvr_outputs
set_output_delay {*}$core_outside -min 0.0 $xcvr_outputs

# Host bridge, north edge
set host_inputs [get_ports -filter "direction == input" {host0_* host1_*}]
set host_outputs [get_ports -filter "direction == output" {host0_* host1_*}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $host_inputs
set_input_delay {*}$core_outside -min 0.0 $host_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $host_outputs
set_output_delay {*}$core_outside -min 0.0 $host_outputs

# Register port, west edge
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$reg_outside -max [expr {0.50 * $reg_period}] $csr_inputs
set_input_delay {*}$reg_outside -min 0.0 $csr_inputs
set_output_delay {*}$reg_outside -max [expr {0.50 * $reg_period}] $csr_outputs
set_output_delay {*}$reg_outside -min 0.0 $csr_outputs

# Scan chains, west edge: 0 to 6 on core_clk, 7 on reg_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$reg_outside -max [expr {0.50 * $reg_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max [expr {0.50 * $reg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets
set resets [get_ports {core_rst_n reg_rst_n}]
# The resets assert at any time and release through two-flop synchronizers (directly in test mode), so they are bounded in delay instead of timed to a clock.
if {[sdc_setting SYNTHESIS 0]} {
    # Synthesis times the resets and test_mode as inputs of their clocks instead. Every register's reset
    # passes the test-mode bypass, and synthesis puts no clock gate on an enable whose register has a
    # reset under an exception or untimed.
    set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n test_mode}]
    set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
} else {
    set_max_delay $crossing_bound -ignore_clock_latency -from $resets
    # Reset assertion has no hold relation to either clock.
    set_false_path -hold -from $resets
}

# Crossings between core_clk and reg_clk
# The clocks are asynchronous and every crossing goes through a synchronizer or carries data held by the handshake, so only the wire and logic delay is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Same bound in the other direction, from the register port into the core.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Same for the crossings into the core.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

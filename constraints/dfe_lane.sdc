# -----------------------------------------------------------------------------
# dfe_lane.sdc : timing constraints of the lane tile
# -----------------------------------------------------------------------------
# Units are ps and fF, as in the ASAP7 Liberty.

if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "dfe_lane.sdc: SIGNOFF_MODE must be func or shift, not '$sdc_mode'"
}

# The flow sets sdc_test_pins to free, so that shift paths get hold repair.
set sdc_test_pins [expr {[info exists ::sdc_test_pins] ? $::sdc_test_pins : "case"}]
set sdc_port_drivers [expr {[info exists ::sdc_port_drivers] ? $::sdc_port_drivers : 1}]

# =============================================================================
# rx_clk
# =============================================================================
set period [expr {$sdc_mode eq "shift" ? 10000.0 : 903.0}]

create_clock -name rx_clk -period $period [get_ports rx_clk]
set_clock_uncertainty -setup 27 [get_clocks rx_clk]
set_clock_uncertainty -hold  10 [get_clocks rx_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Test mode
# =============================================================================
# test_mode has no function inside the tile. scan_en changes between shift
# and capture cycles, so the shift mode times it as an input, and only the
# functional mode holds it, at 0.
if {$sdc_test_pins eq "case" && $sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# =============================================================================
# On-chip variation
# =============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# =============================================================================
# Port electrical
# =============================================================================
set data_inputs [get_ports {smp_data[*] smp_valid lane_rst_n cfg_in[*] scan_in[*]}]
set test_inputs [get_ports {scan_en test_mode}]

# Timing views are written with sdc_port_drivers at 0, so that no arc counts
# a driver that the top replaces by its own nets.
if {$sdc_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports rx_clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $test_inputs
}

# Results cross a channel to the SRAM pins, the rest abut their receivers.
set_load 10 [get_ports {res_decision[*] res_reliability[*] res_burst[*] res_valid}]
set_load 4  [get_ports {err_sign[*] cfg_out[*] scan_out[*]}]

# =============================================================================
# Port budgets
# =============================================================================
# Each budget is the outside share of the period, counted from the mean clock
# arrival at the tile's registers. The inside keeps the rest less 27 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival rx_clk]

# Outside shares of the period
set sample_max  [expr {0.45 * $period}]
set valid_max   [expr {0.66 * $period}]
set reset_max   [expr {0.22 * $period}]
set chain_max   [expr {0.33 * $period}]
set chain_out   [expr {0.69 * $period}]
set result_out  [expr {0.55 * $period}]
set error_out   [expr {0.45 * $period}]
set scan_max    [expr {0.45 * $period}]
set scan_out    [expr {0.45 * $period}]
set test_max    [expr {0.22 * $period}]
set input_min   20

# Feeder flops a few microns south, S0 registers at the pins
set_input_delay $sample_max -max {*}$outside [get_ports {smp_data[*]}]
set_input_delay $input_min  -min {*}$outside [get_ports {smp_data[*]}]

# One valid feeder reaches all eight tiles, so it takes most of the cycle
set_input_delay $valid_max  -max {*}$outside [get_ports smp_valid]
set_input_delay $input_min  -min {*}$outside [get_ports smp_valid]

# Top register close by, but the reset fans out to the whole tile
set_input_delay $reset_max  -max {*}$outside [get_ports lane_rst_n]
set_input_delay $input_min  -min {*}$outside [get_ports lane_rst_n]

# Neighbour's chain register and a channel of 12 um at most, then the decode
# ahead of this tile's chain register
set_input_delay $chain_max  -max {*}$outside [get_ports {cfg_in[*]}]
set_input_delay $input_min  -min {*}$outside [get_ports {cfg_in[*]}]

# Chain register to the east pin, leaving the neighbour its decode
set_output_delay $chain_out -max {*}$outside [get_ports {cfg_out[*]}]
set_output_delay 0          -min {*}$outside [get_ports {cfg_out[*]}]

# F7 registers at the north pins, then the channel, hold buffers and SRAM setup
set results [get_ports {res_decision[*] res_reliability[*] res_burst[*] res_valid}]
set_output_delay $result_out -max {*}$outside $results
set_output_delay 0           -min {*}$outside $results

# F7 error-sign registers at the south pins, feeder flops a few microns away
set_output_delay $error_out -max {*}$outside [get_ports {err_sign[*]}]
set_output_delay 0          -min {*}$outside [get_ports {err_sign[*]}]

# Chain ends, joined to the next segment at the top
set_input_delay  $scan_max  -max {*}$outside [get_ports {scan_in[*]}]
set_input_delay  $input_min -min {*}$outside [get_ports {scan_in[*]}]
set_output_delay $scan_out  -max {*}$outside [get_ports {scan_out[*]}]
set_output_delay 0          -min {*}$outside [get_ports {scan_out[*]}]

# Timed as ordinary inputs in the flow and in the shift mode
if {$sdc_test_pins eq "free" || $sdc_mode eq "shift"} {
    set_input_delay $test_max  -max {*}$outside $test_inputs
    set_input_delay $input_min -min {*}$outside $test_inputs
}
if {$sdc_test_pins eq "free"} {
    # scan_en and test_mode change only while the tester runs the clock at
    # the shift period of 10 ns, which the shift mode times (plan, section
    # 7.3). At 903 ps their fan-out to every scan flop is no real path, so
    # setup gets two cycles and hold stays at the launch edge, where the
    # flow repairs it.
    set_multicycle_path 2 -setup -from $test_inputs
    set_multicycle_path 1 -hold  -from $test_inputs
}

# -----------------------------------------------------------------------------
# veranda_dfe.sdc : timing constraints of the top level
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
    error "veranda_dfe.sdc: SIGNOFF_MODE must be func or shift, not '$sdc_mode'"
}

# The flow sets sdc_test_pins to free, so that shift paths get hold repair.
set sdc_test_pins [expr {[info exists ::sdc_test_pins] ? $::sdc_test_pins : "case"}]
set test_free [expr {$sdc_test_pins eq "free"}]

# =============================================================================
# Clocks
# =============================================================================
set rx_period [expr {$sdc_mode eq "shift" ? 10000.0 : 903.0}]
set h_period  [expr {$sdc_mode eq "shift" ? 10000.0 : 2500.0}]

create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
create_clock -name hclk   -period $h_period  [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {rx_clk hclk}]
set_clock_uncertainty -hold  10 [get_clocks {rx_clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Test mode
# =============================================================================
# test_mode stays at one value for a whole test, so both sign-off modes hold
# it. scan_en changes between shift and capture cycles, so the shift mode
# times it as an input, and only the functional mode holds it, at 0.
if {!$test_free} {
    set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports test_mode]
    if {$sdc_mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    }
}

# =============================================================================
# On-chip variation
# =============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# =============================================================================
# Port electrical
# =============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# =============================================================================
# rx_clk ports
# =============================================================================
source /opt/signoff/sdc.tcl
set rx_outside [at_mean_arrival rx_clk]

# FFE side, feeder flops within a few microns of the south pins
set ffe_inputs  [get_ports {ffe_sample[*] ffe_valid}]
set ffe_outputs [get_ports {ffe_err_sign[*] ffe_err_valid}]
set_input_delay  587 -max {*}$rx_outside $ffe_inputs
set_input_delay  0   -min {*}$rx_outside $ffe_inputs
set_output_delay 587 -max {*}$rx_outside $ffe_outputs
set_output_delay 0   -min {*}$rx_outside $ffe_outputs

# FEC side, output registers below the north pins
set fec_outputs [get_ports {fec_symbol[*] fec_erase[*] fec_valid[*]}]
set_output_delay 400 -max {*}$rx_outside $fec_outputs
set_output_delay 0   -min {*}$rx_outside $fec_outputs

# =============================================================================
# hclk ports
# =============================================================================
set h_outside [at_mean_arrival hclk]

# The system releases hresetn on hclk, so it is timed like the bus. Its
# assertion is asynchronous and may reach two flops one edge apart, which
# the crossing allows for by clearing the request toggle from the status flop.
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] hresetn}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay  1250 -max {*}$h_outside $ahb_inputs
set_input_delay  0    -min {*}$h_outside $ahb_inputs
set_output_delay 1250 -max {*}$h_outside $ahb_outputs
set_output_delay 0    -min {*}$h_outside $ahb_outputs

# =============================================================================
# Scan ports
# =============================================================================
# Chains 0 to 70 shift on rx_clk, chain 71 on hclk. The tester keeps 45% of
# the 10 ns shift cycle on each side.
set scan_share 0.45
set rx_scan_in  {}
set rx_scan_out {}
for {set chain 0} {$chain < 71} {incr chain} {
    lappend rx_scan_in  "scan_in\[$chain\]"
    lappend rx_scan_out "scan_out\[$chain\]"
}
set rx_scan_in  [get_ports $rx_scan_in]
set rx_scan_out [get_ports $rx_scan_out]
set h_scan_in   [get_ports {scan_in[71]}]
set h_scan_out  [get_ports {scan_out[71]}]

set_input_delay  [expr {$scan_share * $rx_period}] -max {*}$rx_outside $rx_scan_in
set_input_delay  0                                 -min {*}$rx_outside $rx_scan_in
set_output_delay [expr {$scan_share * $rx_period}] -max {*}$rx_outside $rx_scan_out
set_output_delay 0                                 -min {*}$rx_outside $rx_scan_out
set_input_delay  [expr {$scan_share * $h_period}]  -max {*}$h_outside  $h_scan_in
set_input_delay  0                                 -min {*}$h_outside  $h_scan_in
set_output_delay [expr {$scan_share * $h_period}]  -max {*}$h_outside  $h_scan_out
set_output_delay 0                                 -min {*}$h_outside  $h_scan_out

# Test pins, timed in the shift mode and wherever the flow leaves them free.
# The tester drives them against both shift clocks, so each domain's
# registers are timed from their own clock and never across.
if {$test_free || $sdc_mode eq "shift"} {
    set test_inputs [get_ports [expr {$test_free ? {scan_en test_mode} : {scan_en}}]]
    set_input_delay [expr {$scan_share * $rx_period}] -max {*}$rx_outside $test_inputs
    set_input_delay 0                                 -min {*}$rx_outside $test_inputs
    set_input_delay [expr {$scan_share * $h_period}]  -max {*}$h_outside -add_delay $test_inputs
    set_input_delay 0                                 -min {*}$h_outside -add_delay $test_inputs
    if {$test_free} {
        set_false_path -from [get_clocks rx_clk] -through $test_inputs -to [get_clocks hclk]
        set_false_path -from [get_clocks hclk] -through $test_inputs -to [get_clocks rx_clk]
    } else {
        # The delay against the other clock is a crossing, bounded by one
        # period of the receiving clock like every crossing below.
        set_max_delay $h_period -ignore_clock_latency \
            -from [get_clocks rx_clk] -through $test_inputs -to [get_clocks hclk]
        set_max_delay $rx_period -ignore_clock_latency \
            -from [get_clocks hclk] -through $test_inputs -to [get_clocks rx_clk]
        set_false_path -hold -from [get_clocks rx_clk] -through $test_inputs -to [get_clocks hclk]
        set_false_path -hold -from [get_clocks hclk] -through $test_inputs -to [get_clocks rx_clk]
    }
}

# Reset bypass
if {$test_free} {
    # rx_rst_n is bounded at the reset pins below, and reaches registers only
    # through the test-mode bypass, whose hold the shift mode repairs. It
    # gets a delay without latency for check_setup alone.
    set_input_delay 0 -clock rx_clk [get_ports rx_rst_n]
    set_false_path -hold -from [get_ports rx_rst_n]
} elseif {$sdc_mode eq "shift"} {
    # In shift mode the tester drives rx_rst_n through the reset bypass.
    set_input_delay [expr {$scan_share * $rx_period}] -max {*}$rx_outside [get_ports rx_rst_n]
    set_input_delay 0                                 -min {*}$rx_outside [get_ports rx_rst_n]
}

# Scan data moves only while scan_en is high, when both clocks run at 10 ns.
# Functional mode therefore gives those ports eleven rx_clk cycles (9.9 ns)
# for setup, with hold still checked on the launching edge.
if {$sdc_mode eq "func"} {
    set test_ports [get_ports {scan_in[*]}]
    if {$test_free} {
        lappend test_ports {*}[get_ports {scan_en test_mode}]
    }
    # Scan inputs and free test pins, eleven cycles for setup
    set_multicycle_path 11 -setup -from $test_ports
    set_multicycle_path 10 -hold  -from $test_ports
    # Scan outputs, eleven cycles for setup
    set_multicycle_path 11 -setup -to [get_ports {scan_out[*]}]
    set_multicycle_path 10 -hold  -to [get_ports {scan_out[*]}]
}

# =============================================================================
# Asynchronous reset
# =============================================================================
# rx_rst_n clears the two reset_sync flops without a clock. Only its arrival
# at their reset pins is bounded, by one rx_clk period from the pin, and
# removal is left to the two-flop release.
set reset_pins [get_pins {u_reset_sync.stage_reg/RESETN u_reset_sync.released_reg/RESETN}]
set_max_delay $rx_period -ignore_clock_latency -from [get_ports rx_rst_n] -to $reset_pins
set_false_path -hold -from [get_ports rx_rst_n] -to $reset_pins

# =============================================================================
# Clock crossings
# =============================================================================
# rx_clk and hclk are asynchronous. Every crossing passes through cfg_cdc,
# either into a two-flop synchronizer or as a word that is held stable until
# the far side has seen its toggle. Each is bounded by one period of the
# receiving clock, so that the word settles before the toggle is acted on.
# Hold has no meaning between unrelated edges and is waived on each.

# Request toggle into the rx_clk synchronizer
set_max_delay $rx_period -ignore_clock_latency \
    -from [get_cells u_cdc.request_toggle_reg] -to [get_pins u_cdc.u_request_sync.meta_reg/D]
set_false_path -hold \
    -from [get_cells u_cdc.request_toggle_reg] -to [get_pins u_cdc.u_request_sync.meta_reg/D]

# Fabric reset status into the rx_clk synchronizer
set_max_delay $rx_period -ignore_clock_latency \
    -from [get_cells u_cdc.fabric_reset_reg] -to [get_pins u_cdc.u_fabric_reset_sync.meta_reg/D]
set_false_path -hold \
    -from [get_cells u_cdc.fabric_reset_reg] -to [get_pins u_cdc.u_fabric_reset_sync.meta_reg/D]

# Acknowledge toggle into the hclk synchronizer
set_max_delay $h_period -ignore_clock_latency \
    -from [get_cells u_cdc.ack_toggle_reg] -to [get_pins u_cdc.u_ack_sync.meta_reg/D]
set_false_path -hold \
    -from [get_cells u_cdc.ack_toggle_reg] -to [get_pins u_cdc.u_ack_sync.meta_reg/D]

# Core reset status into the hclk synchronizer
set_max_delay $h_period -ignore_clock_latency \
    -from [get_cells u_cdc.core_reset_reg] -to [get_pins u_cdc.u_core_reset_sync.meta_reg/D]
set_false_path -hold \
    -from [get_cells u_cdc.core_reset_reg] -to [get_pins u_cdc.u_core_reset_sync.meta_reg/D]

# Request payload, held from launch until the access completes. Synthesis
# names the registers of address bits 9 and 3 after the cfg_master wires
# that they feed (erase_access, lane_access). The set is the write bit, ten
# address bits and sixteen data bits. A register named otherwise would be
# timed as a synchronous hclk to rx_clk path and left out of the crossing, so
# the constraints stop unless the set holds exactly those 27 registers.
set payload [get_cells {request_write_reg request_address*_reg request_data*_reg
                        u_master.erase_access_reg u_master.lane_access_reg}]
if {[llength $payload] != 27} {
    error "request payload: [llength $payload] registers found, 27 expected (write, 10 address and 16 data bits)"
}
set_max_delay $rx_period -ignore_clock_latency -from $payload -to [get_clocks rx_clk]
set_false_path -hold -from $payload -to [get_clocks rx_clk]

# Response, held from the acknowledge toggle until the next request
set response [get_cells {ack_error_reg ack_data*_reg}]
set_max_delay $h_period -ignore_clock_latency -from $response -to [get_clocks hclk]
set_false_path -hold -from $response -to [get_clocks hclk]

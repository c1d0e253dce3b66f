# -----------------------------------------------------------------------------
# veranda_dfe_flow.sdc : top-level constraints as the flow reads them
# -----------------------------------------------------------------------------
# Functional period with scan_en and test_mode left free, so that placement and
# repair time the shift paths too and hold repair covers them.

set ::sdc_test_pins free
source [file join [file dirname [info script]] veranda_dfe.sdc]
unset ::sdc_test_pins

# Scan hops
# Shift data moves only while scan_en is high, when both clocks run at
# 10 ns, and the shift mode times it there. The stitch can join flops several
# hundred um apart across the row, which no repeater chain crosses in one
# 903 ps cycle, so scan inputs get eleven rx_clk cycles for setup here, as the
# scan_in ports do in the func mode. Hold stays on the launching edge.
set scan_data_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] \
                        -filter "direction == input && name == SI"]
if {[llength $scan_data_pins]} {
    set_multicycle_path 11 -setup -to $scan_data_pins
    set_multicycle_path 10 -hold  -to $scan_data_pins
}

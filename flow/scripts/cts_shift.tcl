# -----------------------------------------------------------------------------
# cts_shift.tcl : hold repair of the scan shift mode
# -----------------------------------------------------------------------------
# A level with macros sets STAGE_COMMON to its own setup, which reads their
# views.
source [expr {[info exists ::env(STAGE_COMMON)] ? $::env(STAGE_COMMON) : "flow/scripts/common.tcl"}]
source flow/scripts/measure.tcl

# The shift mode times scan_en as an input, and with it free every functional
# path as well, whose setup this session does not see. scan_en is therefore
# held at 1 here, so that only the shift paths are repaired. The functional
# session leaves scan_en free and repairs the hold of its fan-out. check_setup
# is left to the functional session.
read_clocked_stage
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Hold repair
# =============================================================================
proc note_shift {label} {
    note [format "%-23s shift hold SS %6s FF %6s ps" $label \
        [slack_ps [sta::worst_slack_scene [sta::find_scene SS] min]] \
        [slack_ps [sta::worst_slack_scene [sta::find_scene FF] min]]]
}

note_shift "shift mode"
set before [dict size [inst_names]]
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
global_connect
detailed_placement
estimate_parasitics -placement
note_shift "after shift hold repair"
note "shift hold buffers      [expr {[dict size [inst_names]] - $before}]"

# =============================================================================
# Checks
# =============================================================================
check_placement -verbose
check_supplies
note_cells

write_stage
close $report_file

# -----------------------------------------------------------------------------
# route.tcl : global route, repair and detailed route
# -----------------------------------------------------------------------------
# A level with macros sets STAGE_COMMON to its own setup, which reads their
# views.
source [expr {[info exists ::env(STAGE_COMMON)] ? $::env(STAGE_COMMON) : "flow/scripts/common.tcl"}]
source flow/scripts/measure.tcl

read_clocked_stage
check_constraints
note_timing "placed with the tree"

# =============================================================================
# Global route
# =============================================================================
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
note "layer adjustment        $::env(ROUTE_ADJUSTMENT)"

# Overflow stops the stage here, ahead of detailed routing.
tee -variable routing -quiet {global_route -congestion_iterations 30 -verbose}
foreach line [split $routing \n] {
    if {[regexp {^(Layer|-+$|M\d|Total)} $line]} {
        note $line
    }
}

estimate_parasitics -global_routing
note_timing "after global route"

# =============================================================================
# Repair at global route
# =============================================================================
# Only when the routed estimate shows a miss. New and moved cells are routed
# again by the incremental global route.
set slow [sta::find_scene SS]
set fast [sta::find_scene FF]
set misses [expr {[sta::worst_slack_scene $slow max] < 0 || [sta::worst_slack_scene $slow min] < 0 \
    || [sta::worst_slack_scene $fast min] < 0 || [sta::max_slew_violation_count] \
    || [sta::max_capacitance_violation_count]}]
# Extraction reads setup up to 50 ps worse than the global-route estimate,
# so setup is repaired to ROUTE_SETUP_MARGIN here, and the eco stage mends
# the rest by threshold swaps.
set margin $::env(ROUTE_SETUP_MARGIN)
set misses [expr {$misses || [sta::time_sta_ui [sta::worst_slack_scene $slow max]] < $margin}]
if {$misses} {
    global_route -start_incremental
    # Extraction reads the slew of long, wide nets up to 6% over the estimate,
    # and no later stage can split a net.
    repair_design -slew_margin 20 -cap_margin 10
    # Setup repair keeps every buffer, so each port keeps its own (place.tcl).
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffer_removal
    if {[sta::time_sta_ui [sta::worst_slack_scene $slow max]] < $margin} {
        unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
        set_dont_use $::env(DONT_USE)
        repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffer_removal
        set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
    global_connect
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    note_timing "after repair"
} else {
    note "repair at global route  nothing to repair"
}

# =============================================================================
# Antennas
# =============================================================================
# The ASAP7 technology LEF has no antenna rules, so the check can only be
# clean. It runs to show that.
check_antennas -report_file $build/reports/5_route_antenna.rpt
note "antenna violations      [ant::antenna_violation_count]"

# =============================================================================
# Detailed route
# =============================================================================
set markers_file $build/reports/5_route_drc.rpt
# The signal layers come from set_routing_layers, so no wire goes above M5.
detailed_route -output_drc $markers_file -verbose 1

set markers 0
if {[file exists $markers_file]} {
    set handle [open $markers_file]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $handle
}
note "router DRC markers      $markers"

global_connect
check_supplies
note_cells

# Markers left by the router do not stop the flow. The eco stage routes
# again, and sign-off's DRC judges the final layout.
if {$markers > $::env(ROUTE_MARKER_LIMIT)} {
    write_db $build/5_route_markers.odb
    error "$markers DRC markers left after detailed routing, limit $::env(ROUTE_MARKER_LIMIT)"
}
write_stage

# =============================================================================
# Picture
# =============================================================================
set picture $build/reports/5_route.png
exec env QT_QPA_PLATFORM=offscreen IMAGE_DB=$::env(STAGE_OUTPUT) IMAGE_PNG=$picture \
    IMAGE_WIDTH=$::env(IMAGE_WIDTH) \
    openroad -gui -no_splash -no_settings -no_init flow/scripts/picture.tcl >@ stdout 2>@ stderr
if {![file exists $picture]} {
    error "no picture written"
}
note "picture                 $picture"
close $report_file

# -----------------------------------------------------------------------------
# view_corner.tcl : timing view and parasitics of the tile at one corner
# -----------------------------------------------------------------------------
# With several corners loaded, every view gets the slow clock-to-output, so a
# session holds one corner.
source flow/scripts/common.tcl
source flow/scripts/measure.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
set ::env(CORNERS) $corner

# Timing views leave out the driving cells, whose delay write_timing_model
# would count into every arc from the clock port.
set ::sdc_port_drivers 0
read_clocked_stage $views/dfe_lane_$corner.spef
unset ::sdc_port_drivers

lassign [latency_stats [dict get [clock_latencies] $corner]] count low mean high
note [format "%-23s %s insertion min %5.1f mean %5.1f max %5.1f ps, skew %4.1f ps, %d flops" \
    "clock from the pin" $corner $low $mean $high [expr {$high - $low}] $count]

note [format "%-23s setup %s ps, hold %s ps" "$corner timing" \
    [slack_ps [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [slack_ps [sta::worst_slack_scene [sta::find_scene $corner] min]]]

# The top derates the model's arcs as it derates any cell, so the model is
# written without the tile's own derates, which would count twice. Output
# tables are indexed by load, so the SDC's port loads go too.
unset_timing_derate
set_load 0 [all_outputs]
write_timing_model -library_name dfe_lane_$corner -cell_name $design $views/dfe_lane_$corner.lib
note "timing view             $views/dfe_lane_$corner.lib"

if {$::env(VIEW_MAIN)} {
    write_abstract_lef -bloat_occupied_layers $views/dfe_lane.lef
    write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_R] $views/dfe_lane.v
    write_sdc $views/dfe_lane.sdc
    note "abstract                $views/dfe_lane.lef"
    note "netlist                 $views/dfe_lane.v"
    note "constraints             $views/dfe_lane.sdc"
}
close $report_file

# -----------------------------------------------------------------------------
# tile_views.tcl : abstract and timing view of the clocked lane tile
# -----------------------------------------------------------------------------
source flow/scripts/common.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
file mkdir $views

# =============================================================================
# Tile database
# =============================================================================
# One corner a session, so that no view carries another corner's arcs.
set ::env(CORNERS) $corner
read_db $::env(TILE_DB)
read_libraries

# No driving cell on the tile's inputs, so that no arc counts a buffer that
# the top replaces by its own nets.
source $platform/setRC.tcl
estimate_parasitics -placement
set ::sdc_port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
unset ::sdc_port_drivers
estimate_parasitics -placement

# =============================================================================
# Clock insertion
# =============================================================================
source flow/scripts/measure.tcl
lassign [latency_stats [dict get [clock_latencies] $corner]] count low mean high
note [format "%-23s %s insertion min %5.1f mean %5.1f max %5.1f ps, skew %4.1f ps, %d flops" \
    "clock from the pin" $corner $low $mean $high [expr {$high - $low}] $count]

# =============================================================================
# Views
# =============================================================================
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]

write_timing_model -library_name dfe_lane_$corner -cell_name dfe_lane $views/dfe_lane_$corner.lib
note "timing view             $views/dfe_lane_$corner.lib ($corner, clock tree, placement parasitics)"

if {$::env(VIEW_LEF) eq "1"} {
    # The tile has no signal wires yet, so every layer that it will route on
    # is blocked whole.
    write_abstract_lef -bloat_occupied_layers $views/dfe_lane.lef
    note "abstract                $views/dfe_lane.lef"
}
note [format "tile size               %.3f x %.3f um" \
    [expr {[$die dx] / double($microns)}] [expr {[$die dy] / double($microns)}]]
note "source                  $::env(TILE_DB)"

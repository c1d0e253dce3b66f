# -----------------------------------------------------------------------------
# spare_regions.tcl : spare regions of the top
# -----------------------------------------------------------------------------
# Sourced by spares.tcl, which gives block, units and registers.

# =============================================================================
# Tile row and lane slices
# =============================================================================
# A lane's slice runs from the middle of the channel west of its tile to the
# middle of the channel east of it. The last one reaches the core's edge.
set tiles [lane_macros $::env(TILE_MASTER) {(?:^|[./])u_lane(\d+)(?:$|[./])}]
set lanes [dict keys $tiles]
set row_south ""
set row_north ""
dict for {lane inst} $tiles {
    set box [$inst getBBox]
    dict set tile_west $lane [expr {[$box xMin] / $units}]
    dict set tile_east $lane [expr {[$box xMax] / $units}]
    set row_south [expr {$row_south eq "" ? [$box yMin] : min($row_south, [$box yMin])}]
    set row_north [expr {$row_north eq "" ? [$box yMax] : max($row_north, [$box yMax])}]
}
set row_middle [expr {($row_south + $row_north) / 2.0 / $units}]
set west_edge [dict get $tile_west [lindex $lanes 0]]

set slice_east {}
foreach lane $lanes next [lrange $lanes 1 end] {
    if {$next eq ""} {
        dict set slice_east $lane [expr {[[$block getCoreArea] xMax] / $units}]
    } else {
        dict set slice_east $lane [expr {([dict get $tile_east $lane] + [dict get $tile_west $next]) / 2}]
    }
}

# =============================================================================
# Regions
# =============================================================================
# The west block splits by clock: the AHB part on hclk, the rest on rx_clk.
# Every other register joins the feeder slice or the output slice of its
# lane, by its side of the tile row.
set rx_clk_net [[$block findBTerm rx_clk] getNet]
set hclk_net [[$block findBTerm hclk] getNet]
set regions {}
set region_clock {}
dict set region_clock ahb $hclk_net
dict set region_clock west $rx_clk_net
foreach lane $lanes {
    dict set region_clock feed$lane $rx_clk_net
    dict set region_clock out$lane $rx_clk_net
}
dict for {name net} $region_clock {
    dict set regions $name {}
}

foreach inst $registers {
    lassign [centre $inst] x y
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq $hclk_net} {
        dict lappend regions ahb $inst
        continue
    }
    if {$clock ne $rx_clk_net} {
        error "[$inst getName] is clocked by [$clock getName], neither rx_clk nor hclk"
    }
    if {$x < $west_edge} {
        dict lappend regions west $inst
        continue
    }
    set lane [lindex $lanes end]
    foreach candidate $lanes {
        if {$x < [dict get $slice_east $candidate]} {
            set lane $candidate
            break
        }
    }
    dict lappend regions [expr {$y < $row_middle ? "feed$lane" : "out$lane"}] $inst
}

dict for {name members} $regions {
    if {![llength $members]} {
        error "spare region $name holds no register"
    }
}

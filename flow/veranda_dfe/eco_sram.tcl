# -----------------------------------------------------------------------------
# eco_sram.tcl : SRAM feed flavours on the extracted top
# -----------------------------------------------------------------------------
# The tree stage sizes each SRAM's feed buffer on placement estimates. Routed
# and extracted, a lead can move by several ps (revision L's lane 1: 57.4 ps
# estimated, 62.9 ps extracted), enough to open the domain's skew. This
# session reads the routed top's SPEF at SS, as sign-off does, and gives each
# feed the flavour of its own footprint whose lead ahead of its lane's output
# registers comes nearest SRAM_CLOCK_LEAD. A swap moves no pin, so the SPEF
# still holds.
source $::env(STAGE_COMMON)
source flow/scripts/measure.tcl

set ::env(CORNERS) SS
read_clocked_stage $::env(STAGE_SPEF)

set block [ord::get_db_block]

proc arrival {iterm} {
    sta::worst_slack_cmd max
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "no timing pin $name"
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found rx_clk SS]} {
        error "rx_clk does not reach $name at SS"
    }
    return [expr {[dict get $found rx_clk SS] * 1e12}]
}

# =============================================================================
# Output registers of each lane
# =============================================================================
# As the tree stage groups them: north of the tile row's middle, east of its
# west edge, at the nearest tile clock pin
set tiles [lane_macros $::env(TILE_MASTER) {(?:^|[./])u_lane(\d+)(?:$|[./])}]
set srams [lane_macros $::env(SRAM_MASTER) {(?:^|[./])u_out(\d+)(?:$|[./])}]

set tile_y 0
set tile_top 0
set tile_west ""
dict for {lane inst} $tiles {
    lassign [[$inst findITerm rx_clk] getAvgXY] found x y
    dict set pin_x $lane $x
    set tile_y [expr {max($tile_y, [[$inst getBBox] yMin])}]
    set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
    set west [[$inst getBBox] xMin]
    set tile_west [expr {$tile_west eq "" ? $west : min($tile_west, $west)}]
}
set tile_middle [expr {($tile_y + $tile_top) / 2}]

set north {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    if {$y < $tile_middle || $x < $tile_west} continue
    set best ""
    dict for {lane pin} $pin_x {
        set distance [expr {abs($x - $pin)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $lane]
        }
    }
    dict lappend north [lindex $best 1] $clock
}

proc lead {lane} {
    set values [lmap iterm [dict get $::north $lane] {arrival $iterm}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [expr {$mean - [arrival [[dict get $::srams $lane] findITerm rclk]]}]
}

# =============================================================================
# Feed flavours
# =============================================================================
proc flavours {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
        error "feed $master has no threshold flavour"
    }
    set found {}
    foreach flavour $::env(VT) {
        set name $base$flavour
        set barred 0
        foreach pattern $::env(DONT_USE) {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        set cell [[ord::get_db] findMaster $name]
        if {!$barred && $cell ne "NULL"} {
            lappend found $cell
        }
    }
    return $found
}

set target $::env(SRAM_CLOCK_LEAD)
set swaps 0
dict for {lane sram} $srams {
    set feed [$block findInst clock_sram_feed_$lane]
    if {$feed eq "NULL"} {
        error "lane $lane has no SRAM feed buffer clock_sram_feed_$lane"
    }
    set before [[$feed getMaster] getName]
    set lead_before [lead $lane]
    set clock_before [arrival [$sram findITerm rclk]]
    set best {}
    foreach cell [flavours $before] {
        $feed swapMaster $cell
        set value [lead $lane]
        if {$best eq {} || abs($value - $target) < abs([lindex $best 0] - $target)} {
            set best [list $value $cell]
        }
    }
    lassign $best lead_after cell
    $feed swapMaster $cell
    if {[$cell getName] ne $before} {
        incr swaps
    }
    note [format "SRAM feed lane %s      %s to %s, SRAM clock %.1f to %.1f ps at SS, lead %.1f to %.1f ps" \
        $lane $before [$cell getName] $clock_before [arrival [$sram findITerm rclk]] $lead_before $lead_after]
}

set clocks [lmap {lane sram} $srams {arrival [$sram findITerm rclk]}]
note [format "SRAM feeds              %d swapped, SRAM clocks %.1f to %.1f ps at SS" \
    $swaps [tcl::mathfunc::min {*}$clocks] [tcl::mathfunc::max {*}$clocks]]

write_db $::env(STAGE_OUTPUT)

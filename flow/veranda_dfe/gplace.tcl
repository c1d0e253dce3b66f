# -----------------------------------------------------------------------------
# gplace.tcl : timing-driven global placement of the top
# -----------------------------------------------------------------------------
source flow/veranda_dfe/top_common.tcl

read_stage
check_constraints
check_macros

# =============================================================================
# Registers at their pins
# =============================================================================
# The tile reset, the word valid and the error-sign valid each have one
# register whose far side is a tight budget: the tile's lane_rst_n pin, the
# centred ffe_valid pin and the centred ffe_err_valid pin. The placer pulls
# them towards their other, slacker side, so they are set beside those pins
# first and held there through global placement.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc hold_beside {inst x y} {
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
        if {$best eq "" || $dx + $dy < [lindex $best 0]} {
            set best [list [expr {$dx + $dy}] $row]
        }
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    lappend ::held $inst
    note [format "%-23s %s at (%.3f %.3f)" held [$inst getName] \
        [expr {$left / double($::units)}] [expr {[$box yMin] / double($::units)}]]
}

proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set held {}
set halo [expr {round([lindex $::env(MACRO_HALO) 1] * $units)}]
dict for {lane tile} [lane_macros $::env(TILE_MASTER) {(?:^|[./])u_lane(\d+)(?:$|[./])}] {
    set pin [$tile findITerm lane_rst_n]
    set register [last_register [$pin getNet]]
    if {$register eq "NULL"} {
        error "[$tile getName]/lane_rst_n is not driven by a register"
    }
    lassign [centre_of [$pin getBBox]] x y
    hold_beside $register $x [expr {[[$tile getBBox] yMin] - $halo}]
}

set valid [[ord::get_db_block] findBTerm ffe_valid]
set register [first_register [$valid getNet]]
if {$register eq "NULL"} {
    error "ffe_valid reaches no register"
}
hold_beside $register {*}[centre_of [$valid getBBox]]

set error_valid [[ord::get_db_block] findBTerm ffe_err_valid]
set register [last_register [$error_valid getNet]]
if {$register eq "NULL"} {
    error "ffe_err_valid is not driven by a register"
}
hold_beside $register {*}[centre_of [$error_valid getBBox]]

# The configuration chain returns from the last tile's east edge to
# cfg_master in the west. Its registers are held beside those pins, so that
# the 750 um run west gets a cycle of its own.
set tiles [lane_macros $::env(TILE_MASTER) {(?:^|[./])u_lane(\d+)(?:$|[./])}]
set last_tile [dict get $tiles [lindex [dict keys $tiles] end]]
set returns 0
foreach iterm [$last_tile getITerms] {
    if {![string match cfg_out* [[$iterm getMTerm] getName]]} continue
    # The response half of the chain word returns. The other half ends here.
    set register [first_register [$iterm getNet]]
    if {$register eq "NULL"} continue
    lassign [centre_of [$iterm getBBox]] x y
    hold_beside $register [expr {[[$last_tile getBBox] xMax] + $halo}] $y
    incr returns
}
if {!$returns} {
    error "no chain return register behind [$last_tile getName]"
}
note "chain return registers  $returns beside the last tile's east edge"

# The core reset synchronizer releases the output logic of every lane in one
# cycle. From the west block its far loads lie 750 um away, so both of its
# flops are held in the middle of the output strip, which halves the reach.
set tile_top 0
dict for {lane tile} [lane_macros $::env(TILE_MASTER) {(?:^|[./])u_lane(\d+)(?:$|[./])}] {
    set tile_top [expr {max($tile_top, [[$tile getBBox] yMax])}]
}
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {($tile_top + [$core yMax]) / 2}]
set synchronizer 0
foreach inst [$block getInsts] {
    if {[regexp {^u_reset_sync[./]\w+_reg$} [$inst getName]]} {
        hold_beside $inst $middle_x $middle_y
        incr synchronizer
    }
}
if {$synchronizer != 2} {
    error "found $synchronizer reset synchronizer flops, not 2"
}

# =============================================================================
# Global placement
# =============================================================================
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Free again, so that legalization and sizing may move them a little
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# =============================================================================
# Report
# =============================================================================
estimate_parasitics -placement
set slow [sta::find_scene SS]
note "density target          $::env(PLACE_DENSITY)"
note "worst setup slack SS    [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]] ps (placed-tile views, an estimate)"
note "total negative slack    [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]] ps"
note "wire length             [format %.0f [signal_hpwl]] um (half perimeter)"

write_stage

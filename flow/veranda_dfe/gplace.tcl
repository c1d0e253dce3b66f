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
set tile_y_min ""
set tile_x_min ""
set tile_centre {}
dict for {lane tile} [lane_macros $::env(TILE_MASTER) {(?:^|[./])u_lane(\d+)(?:$|[./])}] {
    set box [$tile getBBox]
    set tile_top [expr {max($tile_top, [$box yMax])}]
    set tile_y_min [expr {$tile_y_min eq "" ? [$box yMin] : min($tile_y_min, [$box yMin])}]
    set tile_x_min [expr {$tile_x_min eq "" ? [$box xMin] : min($tile_x_min, [$box xMin])}]
    dict set tile_centre $lane [expr {([$box xMin] + [$box xMax]) / 2}]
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
# Core reset fan-out registers
# =============================================================================
# Each region takes the core reset from a register of its own: the feeder
# and output slice of each lane, the valid feeder and the west block. They
# are held at their region's centre through global placement and then set
# at the centre of their loads, because the placer would pull all eighteen
# towards the synchronizer in the middle of the row.
set feeder_y [expr {([$core yMin] + $tile_y_min) / 2}]
set output_y $middle_y
set west_x [expr {([$core xMin] + $tile_x_min) / 2}]
# Synthesis names each one after the region wire that it drives.
set core_reset [$block findNet core_rst_n]
if {$core_reset eq "NULL"} {
    error "no net core_rst_n"
}
set fanout {}
foreach iterm [$core_reset getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    if {![regexp {^u_(?:rst_)?(feed|out|valid|cdc|master|west)(\d*)[./]} [$inst getName] -> region lane]} {
        error "core reset register [$inst getName] belongs to no region"
    }
    switch $region {
        feed    { set target [list [dict get $tile_centre $lane] $feeder_y] }
        out     { set target [list [dict get $tile_centre $lane] $output_y] }
        valid   { set target [list $middle_x $feeder_y] }
        default { set target [list $west_x [expr {([$core yMin] + [$core yMax]) / 2}]] }
    }
    hold_beside $inst {*}$target
    lappend fanout $inst
}
if {[llength $fanout] != 2 * [dict size $tile_centre] + 2} {
    error "found [llength $fanout] core reset fan-out registers, not [expr {2 * [dict size $tile_centre] + 2}]"
}

# =============================================================================
# Global placement
# =============================================================================
# The timing-driven placer buffers nets at 63% overflow, while the cells still
# lie in a heap, and keeps the buffers. On the scan enable net, which reaches
# every flop, such a buffer then holds flops of far lanes together (in a
# trial, lane 7's erasure marks with registers of lanes 4 and 5, 90 um west of
# their slice). The net stays unbuffered through global placement, and the
# place stage's repair buffers it by the final positions. Its slew would then
# make every scan enable pin the critical end, so this stage times the
# functional mode only.
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 1
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
$scan_enable setDoNotTouch 0

# =============================================================================
# Output logic across an SRAM
# =============================================================================
# Global placement can spread part of a lane's output logic through the
# lane's SRAM into the empty west part of the next slice (lane 0's word valid
# pipeline, 38 to 48 registers, in three trials, while the buses from the west
# block to every lane crowd lane 0's strip). A lane's cells east of its SRAM's
# centre, and the unnamed gates on their nets there, are mirrored about that
# centre back into the lane's slice, where the place stage legalizes them.
set tiles [lane_macros $::env(TILE_MASTER) {(?:^|[./])u_lane(\d+)(?:$|[./])}]
set srams [lane_macros $::env(SRAM_MASTER) {(?:^|[./])u_out(\d+)(?:$|[./])}]
set slice_west [[[dict get $tiles [lindex [dict keys $tiles] 0]] getBBox] xMin]
set mirrored 0
foreach lane [dict keys $tiles] next [lrange [dict keys $tiles] 1 end] {
    set sram_box [[dict get $srams $lane] getBBox]
    set axis [expr {[$sram_box xMin] + [$sram_box xMax]}]
    set low [expr {$axis / 2}]
    set high [expr {$axis - $slice_west}]
    if {$next ne ""} {
        set box [[dict get $tiles $next] getBBox]
        set slice_west [expr {([[[dict get $tiles $lane] getBBox] xMax] + [$box xMin]) / 2}]
    }
    set across {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || ![regexp "^u_out$lane\[./\]" [$inst getName]]} continue
        set x [lindex [centre_of [$inst getBBox]] 0]
        if {$x > $low && $x < $high} {
            dict set across [$inst getName] $inst
        }
    }
    foreach inst [dict values $across] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq "scan_en"} continue
            foreach other [$net getITerms] {
                set gate [$other getInst]
                if {[$gate isFixed] || ![regexp {^(_\d+_|place\d+|rebuffer\d+|split\d+|wire\d+|load_slew\d+)$} [$gate getName]]} continue
                set x [lindex [centre_of [$gate getBBox]] 0]
                if {$x > $low && $x < $high} {
                    dict set across [$gate getName] $gate
                }
            }
        }
    }
    foreach inst [dict values $across] {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$axis - $x - [[$inst getMaster] getWidth]}] $y
        incr mirrored
    }
}
note "output logic mirrored   $mirrored cells back across their lane's SRAM"

# =============================================================================
# hclk registers in the west block
# =============================================================================
# The hclk tree serves the west block only. The placer pulls a request
# payload register towards its decode in the lanes (request_address[0] went
# 153 um east in a trial), and its leaf then breaks the clock slew limit.
# The payload is held stable for the whole access, so the long run belongs
# on its data side. Registers east of the block return to its middle.
set west_edge [expr {$tile_x_min - $halo}]
set returned 0
foreach cell [all_registers -clock hclk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    lassign [centre_of [$inst getBBox]] x y
    if {$x <= $west_edge} continue
    hold_beside $inst $west_x $y
    incr returned
}
note "hclk registers returned $returned to the west block"

# Free again, so that legalization and sizing may move them a little. The
# erasure configuration registers that the floorplan stage fixed in their
# lanes go free too, since sizing can widen one by a few sites.
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set freed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^SDFH} [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        incr freed
    }
}
note "configuration registers $freed freed after global placement"

# Fan-out registers to the centre of their loads. The flop's only output
# is inverted, so the loads are found behind inverters and buffers.
proc reset_loads {net depth} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {$depth < 3 && [regexp {^(INV|BUF)} [[$inst getMaster] getName]] && $output ne "NULL"
            && [$output getNet] ne "NULL"} {
            lappend loads {*}[reset_loads [$output getNet] [expr {$depth + 1}]]
        } else {
            lappend loads $inst
        }
    }
    return $loads
}

foreach inst $fanout {
    set xs {}
    set ys {}
    foreach load [reset_loads [[$inst getFirstOutput] getNet] 0] {
        lassign [$load getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        error "core reset fan-out register [$inst getName] has no loads"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    hold_beside $inst $x $y
    $inst setPlacementStatus PLACED
    note [format "%-23s %s, %d loads" "fan-out loads" [$inst getName] [llength $xs]]
}

# =============================================================================
# Report
# =============================================================================
estimate_parasitics -placement
set slow [sta::find_scene SS]
note "density target          $::env(PLACE_DENSITY)"
note "scan_en                 held at 0 in this stage, its net unbuffered"
note "worst setup slack SS    [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]] ps (placed-tile views, an estimate)"
note "total negative slack    [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]] ps"
note "wire length             [format %.0f [signal_hpwl]] um (half perimeter)"

write_stage

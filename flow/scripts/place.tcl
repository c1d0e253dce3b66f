# -----------------------------------------------------------------------------
# place.tcl : electrical and setup repair after global placement
# -----------------------------------------------------------------------------
source flow/scripts/common.tcl

read_stage
check_constraints
estimate_parasitics -placement

proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / $cells}]
}

proc note_timing {label} {
    note [format "%-23s WNS %7.1f ps  TNS %10.1f ps  SLVT %4.1f %%" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [slvt_share]]
}

note_timing "after global placement"

# =============================================================================
# Electrical repair
# =============================================================================
# Every switching port gets a buffer of its own.
buffer_ports -inputs -outputs
global_connect

# buffer_ports passes over an input whose only load is already a buffer.
# Repair then sized such a synthesized buffer up to BUFx12f and placement put
# it away from the pin, so two chain inputs drove 2.4 fF of wire and a large
# pin, and showed 100 ps of slew at the top against the views' 50 ps. Those
# inputs get a BUFx2 at the pin as well.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set load [[lindex $iterms 0] getInst]
    if {[string match input* [$load getName]] || ![[$load getMaster] isCore]} continue
    if {![string match BUF* [[$load getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $microns}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
        -location [list $x $y] -buffer_name port_input
    incr port_buffers
}
note [format "%-23s %d inputs whose only load was a buffer" "port buffers added" $port_buffers]
global_connect

# Repair sized these BUFx2 up to BUFx6f and BUFx12f SLVT, which gave cfg_in[17]
# 2.43 fF at the pin. They are kept as inserted, so repair can only buffer
# behind them. global_connect passes over kept cells, so they are marked once
# connected.
foreach inst [$block getInsts] {
    if {[string match port_input* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# A select net of 93 loads over 26 um left its far pins at 330 ps once
# routed, over the kit's 320 ps limit at FF, so repair splits wide nets.
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design
global_connect
detailed_placement
estimate_parasitics -placement
note_timing "after repair_design"

# =============================================================================
# Setup repair
# =============================================================================
# RVT and LVT first. SLVT only if they leave a violation, and within its share.
# Setup repair keeps every buffer, so that the port buffers stay at the pins.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
global_connect
detailed_placement
estimate_parasitics -placement
note_timing "after RVT/LVT repair"

if {[sta::worst_slack -max] < $::env(SETUP_MARGIN)} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $::env(DONT_USE)
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
    global_connect
    detailed_placement
    estimate_parasitics -placement
    note_timing "after SLVT repair"
}

# =============================================================================
# Checks
# =============================================================================
check_placement -verbose
check_supplies
check_constraints

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    if {![$inst isPlaced]} {
        error "macro [$inst getName] is not placed"
    }
    if {![[[ord::get_db_block] getCoreArea] contains [[$inst getBBox] getBox]]} {
        error "macro [$inst getName] lies outside the core"
    }
}
note "macros                  $macros (check_placement covers overlaps)"

set share [slvt_share]
if {$share > $::env(SLVT_LIMIT)} {
    note "SLVT share              [format %.1f $share] % EXCEEDS the limit of $::env(SLVT_LIMIT) %"
} else {
    note "SLVT share              [format %.1f $share] % (limit $::env(SLVT_LIMIT) %)"
}

write_stage

source flow/scripts/report.tcl
close $report_file

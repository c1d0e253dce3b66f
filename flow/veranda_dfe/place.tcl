# -----------------------------------------------------------------------------
# place.tcl : electrical and setup repair of the placed top
# -----------------------------------------------------------------------------
source flow/veranda_dfe/top_common.tcl

read_stage
check_constraints
check_macros
estimate_parasitics -placement

set slow [sta::find_scene SS]

proc slack_ps {value} {
    return [format %.1f [sta::time_sta_ui $value]]
}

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
    note [format "%-23s WNS %7s ps  TNS %10s ps  SLVT %4.1f %%" $label \
        [slack_ps [sta::worst_slack_scene $::slow max]] \
        [slack_ps [sta::total_negative_slack_scene_cmd $::slow max]] [slvt_share]]
}

note "tile timing             placed-tile views with ideal clocks, so every slack is an estimate"
note_timing "after global placement"

# =============================================================================
# Electrical repair
# =============================================================================
# Synthesis gives all constant outputs (hrdata[31:16]) one tie cell, whose
# weak output then spans the west edge at a slew of over 4 ns. Each load gets
# a tie cell of its own beside it.
foreach tie_port {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
    repair_tie_fanout -separation 1 $tie_port
}
estimate_parasitics -placement

# Every switching port gets a buffer of its own.
buffer_ports -inputs -outputs
global_connect

# Tile input drivers. A small cell that drives a tile input over a short net
# passes on much of its own input edge: an INVx1 whose input net also carried
# a 75 um scan wire from an SDFHx1 QN (17.5 fF, 284 ps) gave a tile input
# 67 ps at extraction, against the views' limit of 50 ps, and repair could not
# mend it at the pin. So every other load on such a driver's input net moves
# behind a buffer beside the driver, and the driver's input sees only the
# driver and that buffer.
set isolation_buffer BUFx2_ASAP7_75t_R
proc isolate_tile_drivers {} {
    set drivers {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(TILE_MASTER)"] \
                     -filter "direction == input"] {
        if {[regexp {/rx_clk$} [get_full_name $pin]]} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] \
                            -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
            dict set drivers [get_full_name $cell] $cell
        }
    }
    set isolated 0
    dict for {name cell} $drivers {
        set box [[sta::sta_to_db_inst $cell] getBBox]
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        set location [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set net [get_nets -quiet -of_objects $input]
            if {$net eq ""} continue
            set others {}
            foreach load [get_pins -of_objects $net] {
                if {[get_full_name $load] eq [get_full_name $input]} continue
                if {[get_property $load direction] eq "input"} {
                    lappend others $load
                }
            }
            if {[llength [get_ports -quiet -of_objects $net]] || ![llength $others]} continue
            insert_buffer -buffer_cell $::isolation_buffer -net $net -load_pins $others \
                -location $location -buffer_name tile_isolation_$isolated \
                -net_name tile_isolation_net_$isolated
            incr isolated
        }
    }
    return [list [dict size $drivers] $isolated]
}
lassign [isolate_tile_drivers] tile_drivers isolated
note "tile input drivers      $tile_drivers cells, $isolated input nets isolated by a buffer"
global_connect
repair_design
global_connect
detailed_placement
estimate_parasitics -placement
note_timing "after repair_design"

# =============================================================================
# Setup repair at SS
# =============================================================================
# RVT and LVT first. SLVT only if they leave a violation, and within its share.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
global_connect
detailed_placement
estimate_parasitics -placement
note_timing "after RVT/LVT repair"

if {[sta::time_sta_ui [sta::worst_slack_scene $slow max]] < $::env(SETUP_MARGIN)} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $::env(DONT_USE)
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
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
check_macros

set channels [tile_channels]
note "tile channels           [join [lmap width $channels {format %.3f $width}]] um"
foreach width $channels {
    if {$width > $::env(CHANNEL_LIMIT)} {
        error "tile channel of $width um exceeds $::env(CHANNEL_LIMIT) um"
    }
}

# Feeder flops beside their south pins
foreach pattern {ffe_sample* ffe_valid} {
    lassign [port_register_distance $pattern] count mean worst
    note [format "%-23s %d flops, pin to flop %.1f um mean, %.1f um worst" $pattern $count $mean $worst]
}

set share [slvt_share]
if {$share > $::env(SLVT_LIMIT)} {
    note "SLVT share              [format %.1f $share] % EXCEEDS the limit of $::env(SLVT_LIMIT) %"
} else {
    note "SLVT share              [format %.1f $share] % (limit $::env(SLVT_LIMIT) %)"
}

write_stage

# =============================================================================
# Area
# =============================================================================
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc area_of {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}]
}
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
    } elseif {[$master getType] eq "CORE"} {
        incr cells
        set cell_area [expr {$cell_area + [area_of $master]}]
    } else {
        set tap_area [expr {$tap_area + [area_of $master]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $units / $units}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set die [$block getDieArea]
note [format "die                     %.3f x %.3f um" \
    [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
note [format "cells                   %d (%.1f um2), taps %.1f um2, macros %.1f um2" \
    $cells $cell_area $tap_area $macro_area]
note [format "utilization             %.1f %% of the rows (%.1f um2), %.1f %% of the core with macros" \
    [expr {100.0 * ($cell_area + $tap_area) / $row_area}] $row_area \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# =============================================================================
# Timing at SS
# =============================================================================
note "worst setup slack SS    [slack_ps [sta::worst_slack_scene $slow max]] ps"
note "total negative slack    [slack_ps [sta::total_negative_slack_scene_cmd $slow max]] ps"
note "violating endpoints     [sta::endpoint_violation_count max]"

group_path -name in2reg  -from [all_inputs]  -to [all_registers -data_pins]
group_path -name reg2out -from [all_registers -clock_pins] -to [all_outputs]
group_path -name in2out  -from [all_inputs]  -to [all_outputs]

# The five worst endpoints over all path groups, and their paths in full
set ends {}
foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 5 \
                  -endpoint_path_count 1 -sort_by_slack] {
    dict set ends [get_full_name [get_property $path endpoint]] \
        [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
set ends [lmap {finish end} $ends {list {*}$end $finish}]
note "five worst endpoints at SS (slack ps, start, end)"
foreach end [lrange [lsort -real -index 0 $ends] 0 4] {
    lassign $end slack start finish
    note [format "  %8.1f  %s -> %s" $slack $start $finish]
}
# tee runs a single command, so each report has its own.
tee -file $build/reports/3_place_paths.rpt -quiet {
    report_checks -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew capacitance fanout} -digits 1
}
tee -file $build/reports/3_place_paths.rpt -append -quiet {
    report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
        -format end
}
note "worst paths             $build/reports/3_place_paths.rpt"

tee -variable usage -quiet {report_cell_usage}
puts $report_file $usage

# =============================================================================
# Congestion
# =============================================================================
# Estimate from a global route, which is not kept
tee -variable routing -quiet {global_route -allow_congestion -congestion_iterations 20 -verbose}
set table 0
foreach line [split $routing \n] {
    if {[string match *GRT-0096* $line]} {
        set table 1
    }
    if {$table && [regexp {^(Layer|-+$|M\d|Total)} $line]} {
        note $line
    }
}

# =============================================================================
# Picture
# =============================================================================
exec openroad -python -no_splash -exit flow/veranda_dfe/picture.py $::env(STAGE_OUTPUT) \
    $build/reports/3_place.png $::env(IMAGE_WIDTH) >@ stdout 2>@ stderr
note "picture                 $build/reports/3_place.png"
close $report_file

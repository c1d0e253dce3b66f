# -----------------------------------------------------------------------------
# measure.tcl : setup and figures of the stages after placement
# -----------------------------------------------------------------------------

# =============================================================================
# Stage input with the tree built
# =============================================================================
# Parasitics come ahead of the SDC, so that the port budgets find the tree's
# mean arrival. PARASITICS names SPEF to read, else placement estimates.
proc read_clocked_stage {{parasitics placement}} {
    read_db $::env(STAGE_INPUT)
    read_libraries
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    lassign $::env(SIGNAL_LAYERS) signal_low signal_high
    lassign $::env(CLOCK_LAYERS) clock_low clock_high
    set_routing_layers -signal $signal_low-$signal_high -clock $clock_low-$clock_high
    global_connect
    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
    } else {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $parasitics
        }
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
    }
}

proc slack_ps {value} {
    return [format %.1f [sta::time_sta_ui $value]]
}

# =============================================================================
# Cells
# =============================================================================
# Logic cells only, so taps and filler stay out of every share
proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            lappend cells $inst
        }
    }
    return $cells
}

proc inst_area {inst} {
    set master [$inst getMaster]
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
}

proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [logic_cells] {
        incr cells
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / $cells}]
}

proc inst_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Hold repair names its buffers holdN, inside a kept module too (u_lms/hold12).
proc note_cells {} {
    set count 0
    set area 0.0
    set hold_count 0
    set hold_area 0.0
    foreach inst [logic_cells] {
        set cell_area [inst_area $inst]
        incr count
        set area [expr {$area + $cell_area}]
        if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + $cell_area}]
        }
    }
    set hold_share [expr {100.0 * $hold_area / $area}]
    note [format "cells                   %d (%.1f um2 without taps and filler)" $count $area]
    note [format "hold buffers            %d (%.1f um2, %.2f %% of cell area, limit %s %%)" \
        $hold_count $hold_area $hold_share $::env(HOLD_LIMIT)]
    note [format "SLVT share              %.1f %% (limit %s %%)" [slvt_share] $::env(SLVT_LIMIT)]
    if {$hold_share > $::env(HOLD_LIMIT)} {
        note "hold buffers            EXCEED their share of the cell area"
    }
}

# =============================================================================
# Timing
# =============================================================================
proc note_timing {label} {
    set slow [sta::find_scene SS]
    set fast [sta::find_scene FF]
    note [format "%-23s setup SS WNS %7s TNS %9s  hold SS %6s FF %6s ps  SLVT %4.1f %%" $label \
        [slack_ps [sta::worst_slack_scene $slow max]] \
        [slack_ps [sta::total_negative_slack_scene_cmd $slow max]] \
        [slack_ps [sta::worst_slack_scene $slow min]] \
        [slack_ps [sta::worst_slack_scene $fast min]] [slvt_share]]
}

proc note_design_rules {} {
    note "slew violations         [sta::max_slew_violation_count]"
    note "capacitance violations  [sta::max_capacitance_violation_count]"
    note "fanout violations       [sta::max_fanout_violation_count]"
}

# =============================================================================
# Clock arrival
# =============================================================================
# Latency of every register clock pin from the rx_clk port, in ps, as
# {corner {pin ps ...}}. The SDC sources the arrival procs from signoff.
proc clock_latencies {} {
    set all [::clock_arrival::latencies]
    if {![dict exists $all rx_clk]} {
        error "rx_clk reaches no register"
    }
    set found {}
    dict for {pin corners} [dict get $all rx_clk] {
        dict for {corner time} $corners {
            dict lappend found $corner [sta::get_full_name $pin] [expr {$time * 1e12}]
        }
    }
    return $found
}

proc latency_stats {pairs {pattern *}} {
    set values {}
    foreach {pin time} $pairs {
        if {[string match $pattern $pin]} {
            lappend values $time
        }
    }
    if {![llength $values]} {
        error "no register clock pin matches $pattern"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc mean_latency {corner} {
    return [lindex [latency_stats [dict get [clock_latencies] $corner]] 2]
}

# Port registers: S0 at the south pins, F7 at both edges, the chain register
set port_registers {
    S0      *sample_s0*
    F7north *res_*_reg*
    F7south *err_sign*_reg*
    chain   *cfg_out*_reg*
}

proc note_clock {label} {
    set latencies [clock_latencies]
    foreach corner {SS FF} {
        set pairs [dict get $latencies $corner]
        lassign [latency_stats $pairs] count low mean high
        note [format "%-23s %s insertion min %5.1f mean %5.1f max %5.1f ps, skew %4.1f ps, %d flops" \
            $label $corner $low $mean $high [expr {$high - $low}] $count]
        foreach {group pattern} $::port_registers {
            lassign [latency_stats $pairs $pattern] count group_low group_mean group_high
            note [format "  %-21s %s min %5.1f mean %5.1f max %5.1f ps, %+5.1f ps from the mean, %d flops" \
                $group $corner $group_low $group_mean $group_high [expr {$group_mean - $mean}] $count]
        }
    }
}

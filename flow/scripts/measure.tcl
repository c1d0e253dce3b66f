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
        if {[regexp {(^|/)hold(\d+|_scan_in_\d+_\d+|_tap_hop_\d+_\d+|_feeder_\d+)$} [$inst getName]]} {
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

# =============================================================================
# Feeder slices
# =============================================================================
# Path classes that start or end at a feeder slice register, as
# {name {find_timing_paths filters}}. Classes that pass a tile take the
# tile's pins as their through points.
set feeder_classes {
    "FFE inputs"         {-from {ffe_sample[*] ffe_valid}}
    "feeder to tile"     {-from_cells {smp_data[*]_reg smp_valid_reg} -through_pins {u_lane*/smp_data[*] u_lane*/smp_valid}}
    "tile to error sign" {-through_pins {u_lane*/err_sign[*]} -to_cells {ffe_err_sign[*]_reg}}
    "error sign outputs" {-to {ffe_err_sign[*] ffe_err_valid}}
}

proc class_paths {filters side corner} {
    set args {}
    foreach {key pattern} $filters {
        switch -- $key {
            -from         { lappend args -from [get_ports -quiet $pattern] }
            -to           { lappend args -to [get_ports -quiet $pattern] }
            -from_cells   { lappend args -from [get_cells -quiet $pattern] }
            -to_cells     { lappend args -to [get_cells -quiet $pattern] }
            -through_pins { lappend args -through [get_pins -quiet $pattern] }
        }
    }
    return [find_timing_paths {*}$args -path_delay $side -corner $corner \
                -group_path_count 100000 -endpoint_path_count 1]
}

# Worst setup at SS, worst hold at FF and the hold buffers on the worst
# hold path of every endpoint, for each class
proc note_feeder_classes {label} {
    foreach {class filters} $::feeder_classes {
        set setup ""
        foreach path_end [class_paths $filters max SS] {
            set slack [get_property $path_end slack]
            if {$setup eq "" || $slack < $setup} {
                set setup $slack
            }
        }
        set hold ""
        set buffers {}
        set endpoints 0
        foreach path_end [class_paths $filters min FF] {
            incr endpoints
            set slack [get_property $path_end slack]
            if {$hold eq "" || $slack < $hold} {
                set hold $slack
            }
            foreach pin [[$path_end path] pins] {
                set name [get_full_name [$pin instance]]
                if {[regexp {(^|/)hold(\d+|_scan_in_\d+_\d+|_tap_hop_\d+_\d+|_feeder_\d+)$} $name]} {
                    dict set buffers $name 1
                }
            }
        }
        if {!$endpoints} {
            error "feeder class $class has no paths"
        }
        note [format "%-23s %-19s setup SS %+6.1f hold FF %+6.1f ps, %4d endpoints, %4d hold buffers" \
            $label $class $setup $hold $endpoints [dict size $buffers]]
    }
}

# Clock arrival of the port registers against the mean of every rx_clk
# register of the top, as the port budgets count it, with each feeder
# slice's mean arrival
set port_register_groups {
    "FFE inputs"  {^smp_}
    "FFE outputs" {^(ffe_err_sign|u_valid)}
    "FEC outputs" {^fec_}
}

proc port_register_names {} {
    set names {}
    set inputs [get_ports {ffe_sample[*] ffe_valid}]
    foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
        dict set names [get_full_name [[get_property $path_end endpoint] instance]] 1
    }
    set outputs [get_ports {ffe_err_sign[*] ffe_err_valid fec_*}]
    foreach path_end [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
        dict set names [get_full_name [[get_property $path_end startpoint] instance]] 1
    }
    return [dict keys $names]
}

proc note_port_registers {label} {
    set window [expr {0.05 * [get_property [get_clocks rx_clk] period]}]
    lassign [::clock_arrival::measure rx_clk] name pins means
    set arrival {}
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict set arrival $corner [get_full_name [$pin instance]] [expr {$time * 1e12}]
        }
    }
    set registers [port_register_names]
    dict for {corner times} $arrival {
        set mean [expr {[dict get $means $corner] * 1e12}]
        set values [dict values $times]
        note [format "%-23s %s mean %5.1f ps, registers %5.1f to %5.1f ps, skew %5.1f ps, %d registers" \
            $label $corner $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [llength $values]]
        for {set lane 0} {$lane < 8} {incr lane} {
            set slice {}
            for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
                lappend slice [dict get $times "smp_data\[$bit\]_reg"]
            }
            note [format "  feeder slice %d         %s min %5.1f mean %5.1f max %5.1f ps, %+5.1f ps from the mean" \
                $lane $corner [tcl::mathfunc::min {*}$slice] [expr {[tcl::mathop::+ {*}$slice] / 64.0}] \
                [tcl::mathfunc::max {*}$slice] [expr {[tcl::mathop::+ {*}$slice] / 64.0 - $mean}]]
        }
        set worst {0 none}
        foreach {group pattern} $::port_register_groups {
            set offsets {}
            foreach register $registers {
                if {![regexp $pattern $register]} continue
                if {![dict exists $times $register]} {
                    error "port register $register has no rx_clk arrival at $corner"
                }
                set offset [expr {[dict get $times $register] - $mean}]
                lappend offsets $offset
                if {abs($offset) > abs([lindex $worst 0])} {
                    set worst [list $offset $register]
                }
            }
            if {![llength $offsets]} {
                error "no port register in group $group"
            }
            note [format "  %-21s %s offset %+5.1f to %+5.1f ps from the mean, %d registers" \
                $group $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets]]
        }
        note [format "  %-21s %s %+5.1f ps at %s (window %.1f ps)%s" "worst port register" $corner \
            {*}$worst $window [expr {abs([lindex $worst 0]) > $window ? ", OUTSIDE" : ""}]]
    }
}

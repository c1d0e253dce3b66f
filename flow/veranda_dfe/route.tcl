# -----------------------------------------------------------------------------
# route.tcl : top routing with setup left to the eco stage
# -----------------------------------------------------------------------------
# Setup repair at global route ran for over a quarter of an hour at the top,
# with incremental global routing after every move, so setup is left to the
# eco stage's threshold swaps. Hold and design rules are still repaired here.
rename repair_timing repair_timing_all
proc repair_timing {args} {
    if {"-setup" in $args} {
        puts "route: setup repair left to the eco stage"
        return
    }
    repair_timing_all {*}$args
    if {"-hold" in $args} {
        repair_scan_hold
        repair_tap_hops
        repair_feeder_hold
    }
}

# The FFE inputs are timed against the mean arrival, which the north taps
# set, and extraction reads those taps earlier than the estimate. In run
# revd-2 lane 6's inputs read 20 ps less hold once extracted (+18.5 ps by
# the estimate, -1.7 ps extracted), so each input below
# ROUTE_FEEDER_HOLD_MARGIN at FF takes delay buffers beside its register.
proc repair_feeder_hold {} {
    set margin $::env(ROUTE_FEEDER_HOLD_MARGIN)
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    set added 0
    set worst ""
    # Endpoint names first, since a new buffer invalidates the paths
    set names {}
    foreach path_end [find_timing_paths -from [get_ports {ffe_sample[*] ffe_valid}] -path_delay min \
                          -corner FF -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        lappend names [get_full_name [get_property $path_end endpoint]]
    }
    foreach name $names {
        set endpoint [sta::find_pin $name]
        for {set count 0} {$count < 3} {incr count} {
            set path_end [lindex [find_timing_paths -to $endpoint -path_delay min -corner FF] 0]
            if {[get_property $path_end slack] >= $margin} break
            lassign [[sta::sta_to_db_pin $endpoint] getAvgXY] found x y
            if {!$found} {
                lassign [[[sta::sta_to_db_pin $endpoint] getInst] getLocation] x y
            }
            insert_buffer -buffer_cell $::env(ROUTE_SCAN_HOLD_BUFFER) -load_pins $endpoint \
                -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
                -buffer_name hold_feeder_${added} -net_name hold_feeder_${added}_net
            incr added
        }
        set slack [get_property [lindex [find_timing_paths -to $endpoint -path_delay min -corner FF] 0] slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $name]
        }
    }
    if {$worst eq ""} {
        set worst {0 none}
    }
    note [format "FFE input hold          %d delay buffers, worst FF %+.1f ps at %s (margin %s ps)" \
        $added {*}$worst $margin]
}

# In release 2.0 extraction read hold at the head of chain 70 13 ps worse
# than the repaired estimate, over the 130 um from its pin on the west edge
# to the output strip. Every path from a scan input port is therefore held to
# ROUTE_SCAN_HOLD_MARGIN at FF by delay buffers placed beside the chain head,
# past the long wire whose estimate is in doubt.
proc repair_scan_hold {} {
    set margin $::env(ROUTE_SCAN_HOLD_MARGIN)
    set added 0
    set worst ""
    foreach port [get_ports scan_in*] {
        set chain [regsub {.*\[(\d+)\]$} [get_full_name $port] {\1}]
        for {set count 0} {$count < 6} {incr count} {
            set path_end [lindex [find_timing_paths -from $port -path_delay min -corner FF] 0]
            if {$path_end eq "" || [get_property $path_end slack] >= $margin} break
            set head [get_property $path_end endpoint]
            set microns [[ord::get_db_block] getDbUnitsPerMicron]
            lassign [[sta::sta_to_db_pin $head] getAvgXY] found x y
            if {!$found} {
                lassign [[[sta::sta_to_db_pin $head] getInst] getLocation] x y
            }
            set location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]]
            insert_buffer -buffer_cell $::env(ROUTE_SCAN_HOLD_BUFFER) -load_pins $head -location $location \
                -buffer_name hold_scan_in_${chain}_$count -net_name hold_scan_in_${chain}_${count}_net
            incr added
        }
        set path_end [lindex [find_timing_paths -from $port -path_delay min -corner FF] 0]
        if {$path_end ne ""} {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name $port]]
            }
        }
    }
    note [format "scan input hold         %d delay buffers, worst FF %.1f ps at %s (margin %s ps)" \
        $added {*}$worst $margin]
}

# Scan hops between two clock taps share only the tree's first node, and
# extraction reads their hold below the estimate. Each one below the hold
# margin plus ROUTE_TAP_HOP_GAP at FF takes delay buffers beside its capture
# pin until it reaches that.
proc repair_tap_hops {} {
    set target [expr {$::env(HOLD_MARGIN) + $::env(ROUTE_TAP_HOP_GAP)}]
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    set hops [tap_hops]
    set added 0
    set buffered 0
    set worst ""
    set index 0
    foreach hop $hops {
        lassign $hop launch capture
        set count 0
        while {[set slack [tap_hop_hold $capture]] < $target && $count < 4} {
            lassign [[$capture findITerm SI] getAvgXY] found x y
            if {!$found} {
                lassign [$capture getLocation] x y
            }
            insert_buffer -buffer_cell $::env(ROUTE_TAP_HOP_BUFFER) \
                -load_pins [sta::find_pin "[$capture getName]/SI"] \
                -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
                -buffer_name hold_tap_hop_${index}_$count -net_name hold_tap_hop_${index}_${count}_net
            incr count
        }
        if {$count} {
            incr buffered
            incr added $count
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [$capture getName]]
        }
        incr index
    }
    if {$worst eq ""} {
        set worst {0 none}
    }
    note [format "scan hops between taps  %d, %d buffered with %d delay buffers, worst FF %+.1f ps at %s (target %s ps)" \
        [llength $hops] $buffered $added {*}$worst $target]
}

# The router stops after ROUTE_END_ITER passes, and what it leaves is
# reported for sign-off's DRC to judge. The figures at global route come
# ahead of it.
rename detailed_route detailed_route_uncapped
proc detailed_route {args} {
    note_feeder_classes "global route"
    note_tap_hops "global route"
    note_cells
    detailed_route_uncapped {*}$args -droute_end_iter $::env(ROUTE_END_ITER)
}

# Global routing takes ROUTE_GR_OPTIONS on its full run (not on the
# incremental ones around repair).
rename global_route global_route_plain
proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
        global_route_plain {*}$args
    } else {
        global_route_plain {*}$args {*}$::env(ROUTE_GR_OPTIONS)
    }
}

# Repair at global route keeps ROUTE_SLEW_MARGIN and ROUTE_CAP_MARGIN (in %)
# below the kit's limits, and splits every net longer than
# ROUTE_MAX_WIRE_LENGTH (um), whose far end the estimate reads too fast.
rename repair_design repair_design_plain
proc repair_design {args} {
    repair_design_plain -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) \
        -max_wire_length $::env(ROUTE_MAX_WIRE_LENGTH)
}

# Hold is repaired to a wider margin here than after the tree, because the
# global-route estimate reads it better than extraction does.
set ::env(HOLD_MARGIN) $::env(ROUTE_HOLD_MARGIN)
source flow/scripts/route.tcl

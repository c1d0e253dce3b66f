# -----------------------------------------------------------------------------
# timing_session.tcl : one sta session of the project's timing checks
# -----------------------------------------------------------------------------
source $::env(TIMING_JOB)
set out $job(out)
file mkdir $out

proc ps {seconds} {
    if {abs($seconds) > 1e-3} {
        return none
    }
    return [format %.3f [sta::time_sta_ui $seconds]]
}

proc slack_ps {pin side} {
    set value [get_property $pin slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        return none
    }
    return [format %.3f $value]
}

proc write_table {name kind rows} {
    set handle [open $::out/$name w]
    puts $handle "# $kind"
    foreach row $rows {
        puts $handle [join $row \t]
    }
    puts $handle "# end"
    close $handle
}

# Leaf input pins on the inner side of a block's port
proc inner_loads {hierarchical_pin} {
    set loads {}
    foreach pin [get_fanout -from $hierarchical_pin -pin_levels 1 -flat] {
        if {$pin ne $hierarchical_pin && [get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    return $loads
}

# Latency of a clock edge at a pin from the rx_clk port, mid of early and late
proc pin_latency {pin {edge rise}} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
    if {![dict exists $found rx_clk]} {
        return none
    }
    set corners [dict get $found rx_clk]
    if {[dict size $corners] != 1} {
        error "latency at [get_full_name $pin] has [dict size $corners] corners"
    }
    return [ps [lindex [dict values $corners] 0]]
}

# A driver without a load, such as an unused input, has no parasitics to
# annotate, so only loaded drivers count.
proc has_loads {name} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        error "report_parasitic_annotation names $name, which is no pin or port"
    }
    foreach pin [get_fanout -from $driver -pin_levels 1 -flat] {
        if {[get_full_name $pin] ne [get_full_name $driver]} {
            return 1
        }
    }
    return 0
}

# =============================================================================
# Libraries, netlist and parasitics
# =============================================================================
define_corners $job(corner)
foreach library $job(libs) {
    read_liberty $library
}
foreach netlist $job(netlists) {
    read_verilog $netlist
}
link_design $job(top)

# The top's SPEF comes first. A block's port nets are added to the top net's
# network, and a top SPEF read after them would replace that network whole.
foreach {instance spef} $job(spefs) {
    if {$instance eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set handle [open $out/annotation.rpt w]
puts $handle $annotation
close $handle
set section ""
set unannotated 0
set partial 0
set counted 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
        set section [expr {$partly eq "" ? "whole" : "partial"}]
        incr counted
    } elseif {[regexp {^ (\S.*)$} $line -> name] && $section eq "whole"} {
        if {[has_loads $name]} {
            incr unannotated
        }
    } elseif {[regexp {^ (\S.*)$} $line] && $section eq "partial"} {
        incr partial
    } elseif {[string trim $line] ne "" && ![regexp {^  } $line]} {
        error "report_parasitic_annotation: unparsed line '$line'"
    }
}
if {$counted != 2} {
    error "report_parasitic_annotation gave $counted counts, not 2"
}

# =============================================================================
# Constraints
# =============================================================================
# As in sign-off's timing sessions: helper, mode variables, propagated clocks,
# on-chip variation and the asynchronous and gating checks.
source $job(helper)
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $job(mode) SIGNOFF_CORNER $job(corner) SIGNOFF_ROLE $job(role)] {
    set ::$name $value
    set ::env($name) $value
}
foreach {name value} $job(vars) {
    set ::$name $value
}
# On the tile models, the port budgets' mean register arrival covers the
# top's own registers, since the tiles are cells there. The flat run reads
# the SDC with the tiles' registers left out of that mean, so that both
# runs time the ports against one reference.
if {$job(kind) eq "flat"} {
    rename ::sta::all_registers ::sta::all_registers_with_tiles
    proc ::sta::all_registers {args} {
        set found [::sta::all_registers_with_tiles {*}$args]
        if {$args ne "-clock_pins"} {
            return $found
        }
        set kept {}
        foreach pin $found {
            set name [sta::get_full_name $pin]
            if {[lindex [split $name /] 0] ni $::job(tiles)} {
                lappend kept $pin
            }
        }
        return $kept
    }
}
foreach sdc $job(sdc) {
    source $sdc
}
if {$job(kind) eq "flat"} {
    rename ::sta::all_registers {}
    rename ::sta::all_registers_with_tiles ::sta::all_registers
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load set after the first arrival query is timed with the reduced nets of
# before, so a level read whole takes its SPEF again. A block's nets read with
# -path would be added a second time, so a hierarchical session keeps its
# first reading, and the SDCs set every load ahead of their arrival queries.
set hierarchical 0
foreach {instance spef} $job(spefs) {
    if {$instance ne "-"} {
        set hierarchical 1
    }
}
if {!$hierarchical} {
    foreach {instance spef} $job(spefs) {
        read_spef $spef
    }
}
sta::worst_slack_cmd max

set summary [list [list unannotated $unannotated] [list partially_unannotated $partial]]
set rx_clock [sta::find_clock rx_clk]
if {$rx_clock eq "NULL"} {
    error "the constraints define no rx_clk"
}
set root [sta::get_port_pin [get_ports rx_clk]]

# =============================================================================
# Top level, flat or on block models
# =============================================================================
if {$job(kind) in {flat model}} {
    # The port budgets count from the mean register arrival, which differs
    # between the flat run and the run on models.
    set reference none
    foreach name [array names ::clock_arrival::chosen rx_clk,*] {
        set reference [string range $name 7 end]
    }
    lappend summary [list rx_clk_reference $reference]
    lappend summary [list rx_clk_mean_ps [format %.3f [mean_clock_arrival rx_clk]]]

    # Port delays and the like are judged at each level. Flat timing adds
    # only the holes that the join of the levels can open.
    with_output_to_variable setup_report {
        check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
    }
    set handle [open $out/check_setup.rpt w]
    puts $handle $setup_report
    close $handle
    foreach line [split $setup_report \n] {
        if {[regexp {^Warning: There (?:are|is) (\d+) (.*?)\.?$} $line -> count what]} {
            lappend summary [list "check_setup [string map {" " _} $what]" $count]
        } elseif {[string trim $line] ne "" && ![string is space [string index $line 0]]} {
            error "check_setup: unparsed line '$line'"
        }
    }

    foreach {check side} {setup max hold min} {
        lappend summary [list ${check}_wns_ps [ps [sta::worst_slack_cmd $side]]]
        lappend summary [list ${check}_tns_ps [ps [sta::total_negative_slack_cmd $side]]]
        report_checks -path_delay $side -group_path_count $job(paths) -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew cap input_pin} -digits 1 > $out/paths_$check.rpt
        set rows {}
        foreach end [find_timing_paths -path_delay $side -group_path_count $job(paths) \
                         -endpoint_path_count 1 -sort_by_slack] {
            set start [[[$end path] start_path] pin]
            lappend rows [list [get_full_name [$end pin]] [get_full_name $start] [ps [$end slack]]]
        }
        write_table worst_$check.tsv worst [lrange $rows 0 [expr {$job(paths) - 1}]]
    }

    # Endpoints at the top level, and each block's input pins. Flat, a block
    # pin is no endpoint, so it takes the worst slack of the paths through
    # it, each with its own clock reconvergence credit. The slack of a leaf
    # pin on its inner side is no substitute: its required time comes from
    # the endpoint's worst path, whose credit can be larger. At u_lane4/
    # cfg_in[5], fed by u_lane3, the leaf pin read 379.7 ps at SS from a path
    # inside u_lane4 (53.6 ps of credit), while the worst path through the
    # pin has 348.8 ps (22.7 ps of credit, the top's tree alone).
    set rows {}
    foreach pin [sta::endpoints] {
        set name [get_full_name $pin]
        set instance [$pin instance]
        set owner [get_full_name $instance]
        if {[get_property $pin is_port]} {
            set kind output
        } elseif {$owner in $job(tiles)} {
            set kind tile_input
        } elseif {[regexp {^([^/]+)/} $owner -> head] && $head in $job(tiles)} {
            continue
        } elseif {[get_property $instance ref_name] eq $job(sram)} {
            set kind sram
        } else {
            set kind cell
        }
        lappend rows [list $kind $name [slack_ps $pin max] [slack_ps $pin min]]
    }
    if {$job(kind) eq "flat"} {
        foreach tile $job(tiles) {
            foreach pin [get_pins $tile/*] {
                if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq "$tile/rx_clk"} {
                    continue
                }
                set worst(max) none
                set worst(min) none
                foreach side {max min} {
                    foreach end [find_timing_paths -through $pin -path_delay $side \
                                     -group_path_count 1 -endpoint_path_count 1] {
                        if {[$end is_unconstrained]} continue
                        set value [ps [$end slack]]
                        if {$value eq "none"} {
                            error "path through [get_full_name $pin] has slack [$end slack]"
                        }
                        if {$worst($side) eq "none" || $value < $worst($side)} {
                            set worst($side) $value
                        }
                    }
                }
                lappend rows [list tile_input [get_full_name $pin] $worst(max) $worst(min)]
            }
        }
    }
    write_table endpoints.tsv endpoints $rows

    # Clock arrival at every sink of rx_clk, at each tile pin and at the root
    if {$job(latency)} {
        set seen {}
        set rows [list [list root - [get_full_name $root] [pin_latency $root]]]
        set all [::clock_arrival::latencies]
        if {![dict exists $all rx_clk]} {
            error "rx_clk reaches no register"
        }
        dict for {pin corners} [dict get $all rx_clk] {
            set name [get_full_name $pin]
            set owner [get_full_name [$pin instance]]
            set latency [ps [lindex [dict values $corners] 0]]
            if {[regexp {^([^/]+)/} $owner -> head] && $head in $job(tiles)} {
                lappend rows [list tile_flop $head $name $latency]
            } elseif {[get_property [$pin instance] ref_name] eq $job(sram)} {
                lappend rows [list sram_clock $owner $name $latency]
            } else {
                lappend rows [list top_flop - $name $latency]
            }
            dict set seen $name 1
        }
        foreach instance [get_cells *] {
            if {[get_property $instance ref_name] ne $job(sram)} {
                continue
            }
            foreach pin [get_pins -of_objects $instance -filter "is_clock==1"] {
                if {![dict exists $seen [get_full_name $pin]]} {
                    lappend rows [list sram_clock [get_full_name $instance] [get_full_name $pin] [pin_latency $pin]]
                }
            }
        }
        foreach tile $job(tiles) {
            foreach load [inner_loads [get_pins $tile/rx_clk]] {
                lappend rows [list tile_pin $tile [get_full_name $load] [pin_latency $load]]
            }
        }
        write_table latency.tsv latency $rows
    }
}

# =============================================================================
# Block alone
# =============================================================================
if {$job(kind) eq "tile"} {
    # Insertion to every flop with the block's own constraints
    set rows [list [list root - [get_full_name $root] [pin_latency $root]]]
    dict for {pin corners} [dict get [::clock_arrival::latencies] rx_clk] {
        lappend rows [list flop - [get_full_name $pin] [ps [lindex [dict values $corners] 0]]]
    }
    write_table latency.tsv latency $rows

    if {$job(arcs)} {
        # The views' checks carry the tile's derates, while their delay arcs
        # leave them to the top, and their margins leave out the uncertainty.
        # The checks are measured first, with the derates in place.
        set_clock_uncertainty -setup 0 [all_clocks]
        set_clock_uncertainty -hold 0 [all_clocks]
        sta::worst_slack_cmd max

        # The driving cell's own delay at a port lies outside the block, so
        # every time below counts from the port pins.
        set root_vertex [lindex [$root vertices] 0]
        foreach edge {rise fall} {
            set edge_time($edge) [$rx_clock time $edge]
            foreach side {max min} {
                set path [sta::vertex_worst_arrival_path_rf $root_vertex $edge $side]
                set root_delay($edge,$side) [expr {[$path arrival] - $edge_time($edge)}]
            }
        }
        set clock_slew [ps [$root_vertex slew rise max]]

        set rows {}
        foreach port [all_inputs] {
            set pin [sta::get_port_pin $port]
            if {$pin eq $root} {
                continue
            }
            set name [get_full_name $port]
            set vertex [lindex [$pin vertices] 0]
            foreach edge {rise fall} {
                set slew [ps [$vertex slew $edge max]]
                set margin(max) none
                set margin(min) none
                foreach end [find_timing_paths -${edge}_from $port -path_delay min_max \
                                 -group_path_count 100 -endpoint_path_count 1] {
                    if {[$end is_output_delay] || [$end is_unconstrained]} {
                        continue
                    }
                    set side [$end min_max]
                    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                    set capture [expr {$side eq "max" ? "min" : "max"}]
                    set clock [expr {[$end target_clk_delay] - $root_delay(rise,$capture)}]
                    if {$side eq "max"} {
                        set value [expr {$data - $clock + [$end margin]}]
                    } else {
                        set value [expr {$clock - $data + [$end margin]}]
                    }
                    if {$margin($side) eq "none" || $value > $margin($side)} {
                        set margin($side) $value
                    }
                }
                foreach {side arc} {max setup min hold} {
                    if {$margin($side) ne "none"} {
                        lappend rows [list $name $arc $edge [ps $margin($side)] $clock_slew $slew 0]
                    }
                }
            }
        }

        unset_timing_derate
        sta::worst_slack_cmd max
        foreach edge {rise fall} {
            set edge_time($edge) [$rx_clock time $edge]
            foreach side {max min} {
                set path [sta::vertex_worst_arrival_path_rf $root_vertex $edge $side]
                set root_delay($edge,$side) [expr {[$path arrival] - $edge_time($edge)}]
            }
        }
        foreach port [all_outputs] {
            set name [get_full_name $port]
            set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max]
                                                    + [sta::port_ext_wire_cap $port max]}]]
            foreach edge {rise fall} {
                foreach side {max min} {
                    set end [lindex [find_timing_paths -${edge}_to $port -path_delay $side \
                                         -group_path_count 1 -endpoint_path_count 1] 0]
                    if {$end eq "" || [$end is_unconstrained]} {
                        continue
                    }
                    set value [expr {[$end data_arrival_time] - $edge_time(rise) - $root_delay(rise,$side)}]
                    lappend rows [list $name clock_to_output_$side $edge [ps $value] $clock_slew 0 [format %.3f $load]]
                }
            }
        }

        # Clock tree paths, to every clock pin of a register or clock gate
        foreach edge {rise fall} {
            foreach side {max min} {
                set extreme none
                foreach pin [all_registers -clock_pins] {
                    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
                    if {$path eq "NULL"} {
                        continue
                    }
                    set value [expr {[$path arrival] - $edge_time($edge) - $root_delay($edge,$side)}]
                    if {$extreme eq "none" || ($side eq "max" ? $value > $extreme : $value < $extreme)} {
                        set extreme $value
                    }
                }
                if {$extreme ne "none"} {
                    lappend rows [list rx_clk clock_tree_$side $edge [ps $extreme] $clock_slew 0 0]
                }
            }
        }
        write_table arcs.tsv arcs $rows
    }
}

write_table summary.tsv summary $summary
puts "timing session complete"

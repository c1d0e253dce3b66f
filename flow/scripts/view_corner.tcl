# -----------------------------------------------------------------------------
# view_corner.tcl : timing view and parasitics of the tile at one corner
# -----------------------------------------------------------------------------
# With several corners loaded, every view gets the slow clock-to-output, so a
# session holds one corner.
source flow/scripts/common.tcl
source flow/scripts/measure.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
set ::env(CORNERS) $corner

# Timing views leave out the driving cells, whose delay write_timing_model
# would count into every arc from the clock port.
set ::sdc_port_drivers 0
read_clocked_stage $views/dfe_lane_$corner.spef
unset ::sdc_port_drivers

# =============================================================================
# Port slews
# =============================================================================
# The model's checks and clock tree arcs are scalars, so they hold for one
# input slew. The top drives every tile input to within the slew limit that
# the view gives its pins, and each clock pin from a driver beside it.
set clock_port [get_ports rx_clk]
set data_inputs [lsearch -all -inline -not -exact [all_inputs] $clock_port]
set_input_transition $::env(VIEW_INPUT_SLEW) $data_inputs
set_input_transition $::env(VIEW_CLOCK_SLEW) $clock_port

lassign [latency_stats [dict get [clock_latencies] $corner]] count low mean high
note [format "%-23s %s insertion min %5.1f mean %5.1f max %5.1f ps, skew %4.1f ps, %d flops" \
    "clock from the pin" $corner $low $mean $high [expr {$high - $low}] $count]

note [format "%-23s setup %s ps, hold %s ps" "$corner timing" \
    [slack_ps [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [slack_ps [sta::worst_slack_scene [sta::find_scene $corner] min]]]

# Setup and hold of each input pin to the tile's registers, as
# {port {setup,rise ps ...}}: the worst endpoint's data delay from the pin,
# less the clock's delay from the rx_clk pin, plus the register's own margin.
proc input_checks {} {
    set found {}
    foreach port $::data_inputs {
        foreach edge {rise fall} {
            set margin(max) none
            set margin(min) none
            foreach end [find_timing_paths -${edge}_from $port -path_delay min_max \
                             -group_path_count 100 -endpoint_path_count 1] {
                if {[$end is_output_delay] || [$end is_unconstrained]} continue
                set side [$end min_max]
                set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                set clock [$end target_clk_delay]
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
                    dict set found [get_full_name $port] $arc,$edge [format %.3f [sta::time_sta_ui $margin($side)]]
                }
            }
        }
    }
    return $found
}

# =============================================================================
# Timing model
# =============================================================================
# write_timing_model leaves out the derates. The top derates the model's
# delay arcs as it derates any cell, but not its checks, so the checks are
# measured here with the tile's derates and replace the model's own. The
# top adds its own uncertainty.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set derated_checks [input_checks]

# Output tables are indexed by load, so the SDC's port loads go, and the
# parasitics are read again, since timing was queried with the loads in.
unset_timing_derate
set nominal_checks [input_checks]
set_load 0 [all_outputs]
read_spef -corner $corner $views/dfe_lane_$corner.spef
set model $build/views_raw/dfe_lane_$corner.lib
file mkdir [file dirname $model]
write_timing_model -library_name dfe_lane_$corner -cell_name $design $model

# The model holds the latest path to each output. The earliest one, from the
# same extraction, becomes a second arc of the same table shape.
set arcs [open $build/views_raw/dfe_lane_$corner.arcs.tsv w]
puts $arcs "# tile arcs at $corner, written by flow/scripts/view_corner.tcl: port, arc, edge, ps"
dict for {port checks} $derated_checks {
    dict for {key value} $checks {
        lassign [split $key ,] arc edge
        set nominal [dict get $nominal_checks $port $key]
        puts $arcs [join [list $port $arc $edge $value $nominal] \t]
    }
}
foreach port [all_outputs] {
    foreach edge {rise fall} {
        foreach side {max min} {
            set end [lindex [find_timing_paths -${edge}_to $port -path_delay $side \
                                 -group_path_count 1 -endpoint_path_count 1] 0]
            if {$end eq "" || [$end is_unconstrained]} {
                error "no $side path to [get_full_name $port] ($edge)"
            }
            set output($side) [sta::time_sta_ui [$end data_arrival_time]]
        }
        puts $arcs [join [list [get_full_name $port] clock_to_output $edge \
            [format %.3f $output(max)] [format %.3f $output(min)]] \t]
    }
}
close $arcs
exec python3 tools/view_liberty.py --model $model --arcs $build/views_raw/dfe_lane_$corner.arcs.tsv \
    --input-slew-limit $::env(VIEW_INPUT_SLEW_LIMIT) --clock-slew-limit $::env(VIEW_CLOCK_SLEW_LIMIT) \
    --out $views/dfe_lane_$corner.lib --report $build/reports/7_views_${corner}_liberty.rpt
set handle [open $build/reports/7_views_${corner}_liberty.rpt]
foreach line [split [string trimright [read $handle]] \n] {
    note $line
}
close $handle
note "timing view             $views/dfe_lane_$corner.lib"

if {$::env(VIEW_MAIN)} {
    write_abstract_lef -bloat_occupied_layers $views/dfe_lane.lef
    write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_R] $views/dfe_lane.v
    write_sdc $views/dfe_lane.sdc
    note "abstract                $views/dfe_lane.lef"
    note "netlist                 $views/dfe_lane.v"
    note "constraints             $views/dfe_lane.sdc"
}
close $report_file

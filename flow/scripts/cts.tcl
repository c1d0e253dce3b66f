# -----------------------------------------------------------------------------
# cts.tcl : clock tree, post-tree repair and shift-mode hold
# -----------------------------------------------------------------------------
source flow/scripts/common.tcl
source flow/scripts/measure.tcl

read_stage
check_constraints

# =============================================================================
# Clock tree
# =============================================================================
# The platform estimates clock wires at 51 ohm/um, while M5 has 19. The tree
# is built and timed with M5 wire, as it is routed on M4 and M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
global_connect
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
note_clock "tree"

# =============================================================================
# Gated branches
# =============================================================================
# The tree builder balances the clock gates' branches against the free tree
# only coarsely: the gated registers came out 11 to 19 ps after the free ones.
# Each gate moves up its branch to the net that brings the mean of its
# registers nearest to the mean of the free registers.
proc sink_arrival {iterm} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $found rx_clk SS] * 1e12}]
}

# Register clock pins below a net: {free {...} gate {...} ...}, where each
# clock gate collects the registers of its own branch.
proc branch_sinks {net {owner free}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set below [branch_sinks [[$inst findITerm GCLK] getNet] [$inst getName]]
        } elseif {[string match BUF* $master]} {
            set below [branch_sinks [[$inst findITerm Y] getNet] $owner]
        } else {
            set below [dict create $owner [list $iterm]]
        }
        dict for {key pins} $below {
            dict lappend found $key {*}$pins
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set total 0.0
    foreach iterm $pins {
        set total [expr {$total + [sink_arrival $iterm]}]
    }
    return [expr {$total / [llength $pins]}]
}

set clock_port_net [[[ord::get_db_block] findBTerm rx_clk] getNet]
set branches [branch_sinks $clock_port_net]
foreach gate [dict keys $branches] {
    if {$gate eq "free"} continue
    set clock_in [[[ord::get_db_block] findInst $gate] findITerm CLK]
    set candidates {}
    set net [$clock_in getNet]
    while {$net ne $clock_port_net} {
        lappend candidates $net
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    set best {}
    foreach net $candidates {
        $clock_in disconnect
        $clock_in connect $net
        estimate_parasitics -placement
        set offset [expr {[mean_arrival [dict get $branches $gate]] - [mean_arrival [dict get $branches free]]}]
        if {$best eq {} || abs($offset) < abs([lindex $best 0])} {
            set best [list $offset $net]
        }
        if {$offset < 0} break
    }
    $clock_in disconnect
    $clock_in connect [lindex $best 1]
    estimate_parasitics -placement
    note [format "clock gate %-30s %4d registers, %+5.1f ps from the free mean (net %s)" $gate \
        [llength [dict get $branches $gate]] [lindex $best 0] [[lindex $best 1] getName]]
}
global_connect
detailed_placement
estimate_parasitics -placement
note_clock "gates balanced"

# =============================================================================
# Root delay stage
# =============================================================================
# The top budgets the tile at a fixed insertion delay. The tree's skew is about
# as wide as the window, so buffers go between the rx_clk pin and the tree's
# root until the earliest flop is clocked at the window's lower edge plus a
# small guard, which keeps the latest flop as early as the requirement allows.
# The placement estimate reads the tree slower than extraction does, by
# CTS_EXTRACTION_OFFSET at the earliest flop, so the floor is raised by that.
lassign $::env(CTS_INSERTION) insertion_low insertion_high
set insertion_floor [expr {$insertion_low + 2.0 + $::env(CTS_EXTRACTION_OFFSET)}]

set clock_pin [[ord::get_db_block] findBTerm rx_clk]
set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set delay_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / $microns}]
set delay_y [expr {[[[ord::get_db_block] getCoreArea] yMin] / $microns + 0.5}]

proc remove_delay_buffer {name} {
    set block [ord::get_db_block]
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

proc latency_range {} {
    lassign [latency_stats [dict get [clock_latencies] SS]] count low mean high
    return [list $low $high]
}

lassign [latency_range] latency_min latency_max
set delay_cells 0
while {$latency_min < $insertion_floor && $delay_cells < 24} {
    set root_net [[$clock_pin getNet] getName]
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net $root_net \
        -location [list $delay_x $delay_y] -buffer_name clock_delay_$delay_cells
    set buffer [[lindex [[$clock_pin getNet] getITerms] 0] getInst]
    estimate_parasitics -placement
    set previous $latency_min
    lassign [latency_range] latency_min latency_max
    if {$latency_min <= $previous} {
        error "a root delay buffer added no latency"
    }
    incr delay_cells
}

# Each buffer adds 17 to 32 ps, more than the guard, so the last two take the
# sizes and flavours that clear the floor with the least latency. CI leaves
# the search out (CTS_DELAY_SEARCH = 0), because its tree serves only the
# top's early sign-off, and the search takes most of the stage.
if {$delay_cells && $::env(CTS_DELAY_SEARCH)} {
    set stage [list $buffer]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_delay_* [$inst getName]] && $inst ne $buffer && [llength $stage] < 2} {
            lappend stage $inst
        }
    }
    set pairs {}
    foreach cell $::env(CTS_DELAY_CHOICES) {
        if {[llength $stage] == 1} {
            lappend pairs [list $cell]
            continue
        }
        foreach other $::env(CTS_DELAY_CHOICES) {
            lappend pairs [list $cell $other]
        }
    }
    set best {}
    foreach cells $pairs {
        foreach inst $stage cell $cells {
            $inst swapMaster [[ord::get_db] findMaster $cell]
        }
        estimate_parasitics -placement
        lassign [latency_range] low high
        if {$low >= $insertion_floor && ($best eq {} || $high < [lindex $best 0])} {
            set best [list $high $cells]
        }
    }
    if {$best eq {}} {
        error "no root delay buffers bring the earliest flop to $insertion_floor ps"
    }
    foreach inst $stage cell [lindex $best 1] {
        $inst swapMaster [[ord::get_db] findMaster $cell]
    }
    note "last root delay buffers [join [lindex $best 1] {, }]"
}
global_connect
detailed_placement
# Later repair would swap the root delay buffers to faster ones and move the
# whole tree by an amount that the offset cannot foresee, so they are kept.
# global_connect passes over kept cells, so they are marked once connected.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_delay_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
estimate_parasitics -placement
note "root delay stage        $delay_cells x $::env(CTS_DELAY_BUFFER)"
note_clock "with delay stage"

# =============================================================================
# Post-tree timing repair
# =============================================================================
# Port budgets follow the tree's mean arrival, so the SDC is read again with
# the tree built.
set ::clock_tree_built 1
set lane_sdc $::env(SDC)
read_sdc $lane_sdc
estimate_parasitics -placement
note_timing "after the tree"

repair_design
# Setup repair keeps every buffer, so each port keeps its own (place.tcl).
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
if {[sta::worst_slack_scene [sta::find_scene SS] max] < 0} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $::env(DONT_USE)
    repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}
global_connect
detailed_placement
estimate_parasitics -placement
note_timing "after setup repair"

# Both corners are loaded, so one pass covers hold at SS and FF. The margin
# covers the tile's hold being 4 to 6 ps worse in flat timing at the top.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
global_connect
detailed_placement
estimate_parasitics -placement
note_timing "after hold repair"
note_clock "final"

check_placement -verbose
check_supplies
write_db $build/4_cts_func.odb

# =============================================================================
# Shift mode
# =============================================================================
# Shift mode holds scan_en at 1 at 10 ns. It needs a session of its own, as
# the functional constraints can't be unloaded.
set shift_log $build/logs/4_cts_shift.log
exec env STAGE_INPUT=$build/4_cts_func.odb STAGE_REPORT=$build/reports/4_cts_shift.rpt \
    SDC=$::env(MODE_SDC) SIGNOFF_MODE=shift \
    openroad -no_splash -no_init -threads $::env(FLOW_THREADS) -exit flow/scripts/cts_shift.tcl \
    >& $shift_log
exec python3 tools/check_log.py $shift_log
set shift [open $build/reports/4_cts_shift.rpt]
puts -nonewline $report_file [read $shift]
close $shift
close $report_file

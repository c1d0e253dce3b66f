# -----------------------------------------------------------------------------
# cts.tcl : top clock trunk, lane trees and post-tree repair
# -----------------------------------------------------------------------------
source flow/veranda_dfe/top_common.tcl
source flow/scripts/measure.tcl

read_stage
check_constraints
check_macros

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

proc um {value} {
    return [expr {$value / $::microns}]
}

proc dbu {value} {
    return [expr {int(round($value * $::microns))}]
}

# =============================================================================
# rx_clk sinks
# =============================================================================
# Every load of the rx_clk port is a tile clock pin, an SRAM clock pin or a
# register of the top. Each register goes to the tap of the nearest tile pin
# on its side of the tile row: the south group (feeder strip) or the north
# group (output strip with the lane's SRAM). The placer moves some output
# registers a long way from their lane's column, so the tap follows the
# place, not the module. The west block's registers form a third group on
# lane 0's branch, because in lane 0's north group they spread its tree from
# the die's west edge to the SRAM, with leaves 87 ps apart.
set tiles [lane_macros $::env(TILE_MASTER) {(?:^|[./])u_lane(\d+)(?:$|[./])}]
set srams [lane_macros $::env(SRAM_MASTER) {(?:^|[./])u_out(\d+)(?:$|[./])}]
set lanes [dict keys $tiles]

set tile_y 0
set tile_top 0
set tile_west ""
dict for {lane inst} $tiles {
    set pin [$inst findITerm rx_clk]
    lassign [$pin getAvgXY] found x y
    dict set pin_x $lane $x
    set tile_y [expr {max($tile_y, [[$inst getBBox] yMin])}]
    set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
    set west [[$inst getBBox] xMin]
    set tile_west [expr {$tile_west eq "" ? $west : min($tile_west, $west)}]
}
set west_lane [lindex $lanes 0]
set tile_middle [expr {($tile_y + $tile_top) / 2}]

proc nearest_lane {x} {
    set best ""
    dict for {lane pin} $::pin_x {
        set distance [expr {abs($x - $pin)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $lane]
        }
    }
    return [lindex $best 1]
}

set clock_port [$block findBTerm rx_clk]
set root_net [$clock_port getNet]
set lane_sinks {}
set tile_pins {}
set sram_pins {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $::env(TILE_MASTER)} {
        regexp {u_lane(\d+)} $name -> lane
        dict set tile_pins $lane $iterm
        continue
    }
    lassign [$inst getLocation] x y
    if {$master eq $::env(SRAM_MASTER)} {
        regexp {u_out(\d+)} $name -> lane
        dict lappend sram_pins ${lane}_north $iterm
        continue
    } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set lane [nearest_lane $x]
    } else {
        error "rx_clk reaches $name/[[$iterm getMTerm] getName] ($master), which is no register, tile or SRAM"
    }
    set side [expr {$y < $tile_middle ? "south" : "north"}]
    if {$x < $tile_west} {
        set lane $west_lane
        set side west
    }
    if {$side eq "south" && [string match $::env(FEEDER_REGISTERS) $name]} {
        set side feed
    }
    dict lappend lane_sinks ${lane}_$side $iterm
}
if {[dict size $tile_pins] != [llength $lanes]} {
    error "rx_clk reaches [dict size $tile_pins] of [llength $lanes] tile clock pins"
}
proc lane_sides {lane} {
    return [expr {$lane eq $::west_lane ? {south feed north west} : {south feed north}}]
}
set groups {}
foreach lane $lanes {
    foreach side [lane_sides $lane] {
        set group ${lane}_$side
        if {![dict exists $lane_sinks $group]} {
            error "lane $lane has no $side registers"
        }
        lappend groups $group
        note [format "lane %d %-5s registers   %d" $lane $side [llength [dict get $lane_sinks $group]]]
    }
}

foreach iterm [$root_net getITerms] {
    $iterm disconnect
}

# =============================================================================
# Trunk and tile drops
# =============================================================================
# The trunk runs east from the rx_clk pin along the feeder strip to the middle
# of the tile row. From there a binary tree halves the row at each level, so
# every tile pin is reached over the same length of wire and through the same
# number of buffers, with no delay cell.
set trunk_y [expr {([$core yMin] + $tile_y) / 2}]
set pitch [expr {[dbu $::env(TRUNK_REPEATER_PITCH)]}]
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(LANE_TAP_BUFFER)]
set clock_nets {}

proc clock_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::clock_nets $output
    return $output
}

$root_net setSigType CLOCK
set lane_xs [lmap lane $lanes {dict get $pin_x $lane}]
set centre [expr {([tcl::mathfunc::min {*}$lane_xs] + [tcl::mathfunc::max {*}$lane_xs]) / 2}]
set root_x [expr {[$core xMin] + [dbu 1.0]}]
set repeaters [expr {max(1, int(ceil(double($centre - $root_x) / $pitch)))}]
set net $root_net
for {set stage 0} {$stage < $repeaters} {incr stage} {
    set x [expr {$root_x + ($centre - $root_x) * $stage / $repeaters}]
    set net [clock_buffer clock_trunk_$stage $trunk_master $x $trunk_y $net]
}
note [format "trunk                   %d buffers over %.1f um to the row's middle at x %.1f um" \
    $repeaters [um [expr {$centre - $root_x}]] [um $centre]]

# A node drives the two halves of its group of lanes, and a node of two
# lanes drives their tile pins alone, so that they see a sharp edge (20 to
# 25 ps at SS in top-clean-2, which the tile's views assume). The lane taps
# are delayed to the tiles' insertion anyway, and hang on a buffer of their
# own beside it. Each tap stands at the centre of its registers, so that the
# tree below it starts among them and not across the tile row.
set lane_taps {}
proc drive_group {group input level} {
    set xs [lmap lane $group {dict get $::pin_x $lane}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set name clock_node_${level}_[lindex $group 0]
    set net [clock_buffer $name $::trunk_master $x $::trunk_y $input]
    if {[llength $group] > 2} {
        set half [expr {[llength $group] / 2}]
        drive_group [lrange $group 0 $half-1] $net [expr {$level + 1}]
        drive_group [lrange $group $half end] $net [expr {$level + 1}]
        return
    }
    foreach lane $group {
        [dict get $::tile_pins $lane] connect $net
    }
    # The feeder strip's taps lie beside the node and the others across the
    # tile row or in the west block, so each kind has a driver of its own.
    # On one shared net the placement estimate gave the near taps the slew
    # of the whole net, and extraction read them up to 47 ps earlier than the
    # tree stage had balanced them (run revd-1).
    foreach strip {south north} offset {1 2} {
        set taps [clock_buffer clock_taps_${level}_[lindex $group 0]_$strip $::trunk_master \
            [expr {$x + $offset * [dbu $::env(TAP_DRIVER_OFFSET)]}] $::trunk_y $input]
        foreach lane $group {
            foreach side [lane_sides $lane] {
                if {($side in {south feed}) != ($strip eq "south")} continue
                lassign [sink_centre [dict get $::lane_sinks ${lane}_$side]] tap_x tap_y
                set tap [clock_buffer clock_lane_${lane}_$side $::tap_master $tap_x $tap_y $taps]
                dict set ::lane_taps ${lane}_$side $tap
            }
        }
    }
}

proc sink_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}
drive_group $lanes $net 0

# Each group of registers hangs on its own tap, because the tree builder
# splits a tap whose sinks lie on both sides of the tile row. The SRAM
# clock pins get a branch of their own once the tree is balanced.
dict for {group tap} $lane_taps {
    foreach iterm [dict get $lane_sinks $group] {
        $iterm connect $tap
    }
}

# Trunk and tile drops at double spacing. They keep the default width,
# because the deck forbids even multiples of the minimum width on M4 to M7,
# and the wider legal widths need bar vias that the router does not draw.
set rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
}
foreach trunk_net [concat $root_net [lrange $clock_nets 0 end]] {
    if {[string match clock_lane_* [$trunk_net getName]]} continue
    $trunk_net setNonDefaultRule $rule
}

global_connect
detailed_placement

# =============================================================================
# Lane trees
# =============================================================================
# The tree builder builds below each lane tap and for hclk. The trunk is
# left as it is drawn.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set hclk_net [[$block findBTerm hclk] getNet]
set tree_nets [concat [lmap {lane tap} $lane_taps {$tap getName}] [$hclk_net getName]]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable -dont_use_dummy_load
global_connect
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =============================================================================
# Lane tree delay
# =============================================================================
# A tile's registers are clocked the tile's own insertion after its pin, so
# the lane's top registers get the same delay behind the lane tap.
# The tile's mean insertion at SS comes from the report of its SS view.
set tile_report [open $::env(TILE_CLOCK_REPORT)]
set tile_insertion ""
foreach line [split [read $tile_report] \n] {
    if {[regexp {^clock from the pin\s+SS insertion min\s+([\d.]+) mean\s+([\d.]+) max\s+([\d.]+)} $line -> low mean high]} {
        set tile_insertion $mean
        set tile_range [list $low $high]
    }
}
close $tile_report
if {$tile_insertion eq ""} {
    error "no SS insertion line in $::env(TILE_CLOCK_REPORT)"
}
note [format "tile insertion at SS     min %.1f mean %.1f max %.1f ps (tile view report)" \
    [lindex $tile_range 0] $tile_insertion [lindex $tile_range 1]]

proc pin_arrival {iterm corner} {
    sta::worst_slack_cmd max
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "no timing pin $name"
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found rx_clk $corner]} {
        error "rx_clk does not reach $name at $corner"
    }
    return [expr {[dict get $found rx_clk $corner] * 1e12}]
}

proc group_arrivals {group corner} {
    set values [lmap iterm [dict get $::lane_sinks $group] {pin_arrival $iterm $corner}]
    return [list [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc note_lanes {label} {
    foreach corner {SS FF} {
        foreach group $::groups {
            set lane [lindex [split $group _] 0]
            set tile [pin_arrival [dict get $::tile_pins $lane] $corner]
            lassign [group_arrivals $group $corner] low mean high
            note [format "%-23s %s lane %-7s tile pin %5.1f, registers min %5.1f mean %5.1f max %5.1f ps" \
                $label $corner $group $tile $low $mean $high]
        }
    }
}
note_lanes "lane trees"

set delay_master $::env(CTS_DELAY_BUFFER)
set delay_cells 0
foreach group $groups {
    set lane [lindex [split $group _] 0]
    set target [expr {[pin_arrival [dict get $tile_pins $lane] SS] + $tile_insertion}]
    if {[string match *_feed $group]} {
        set target [expr {$target - $::env(FEEDER_CLOCK_LEAD)}]
    }
    set tap [dict get $lane_taps $group]
    set mean [lindex [group_arrivals $group SS] 1]
    set count 0
    while {$mean < $target && $count < 24} {
        lassign [[[$tap getFirstOutput] getInst] getLocation] x y
        insert_buffer -buffer_cell $delay_master -net [$tap getName] \
            -location [list [um $x] [um $y]] -buffer_name clock_delay_${group}_$count \
            -net_name clock_delay_${group}_${count}_clk
        # insert_buffer may number the names it is given, and it moves the
        # driver to a new net, so the new buffer is found as the driver of
        # the tap's old net.
        set last_delay [[$tap getFirstOutput] getInst]
        if {[[$last_delay getMaster] getName] ne $delay_master} {
            error "the driver of [$tap getName] is [$last_delay getName], not a new delay buffer"
        }
        estimate_parasitics -placement
        set previous $mean
        set mean [lindex [group_arrivals $group SS] 1]
        if {$mean <= $previous} {
            error "a delay buffer added no latency to $group"
        }
        incr count
    }

    # The last buffer takes the size and flavour that ends nearest the target.
    if {$count} {
        set buffer $last_delay
        set best [list [expr {abs($previous - $target)}] none]
        foreach cell $::env(CTS_DELAY_CHOICES) {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set offset [expr {abs([lindex [group_arrivals $group SS] 1] - $target)}]
            if {$offset < [lindex $best 0]} {
                set best [list $offset $cell]
            }
        }
        if {[lindex $best 1] eq "none"} {
            # The tap's net stays, and the buffer's input net goes.
            set input [[$buffer findITerm A] getNet]
            foreach iterm [$input getITerms] {
                if {[$iterm getInst] ne $buffer} {
                    $iterm disconnect
                    $iterm connect $tap
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $input
            incr count -1
        } else {
            $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        }
        estimate_parasitics -placement
    }
    incr delay_cells $count
    note [format "lane %-7s delay       %d buffers, target %.1f ps, mean %.1f ps" \
        $group $count $target [lindex [group_arrivals $group SS] 1]]
}
global_connect
detailed_placement
estimate_parasitics -placement
note_lanes "balanced"

proc net_arrival {net} {
    return [pin_arrival [$net getFirstOutput] SS]
}

# =============================================================================
# SRAM clock lead
# =============================================================================
# The SRAM needs 50 ps of hold at every corner on data from registers that
# share its clock, and its write side has over 300 ps of setup to spare. Each
# SRAM therefore takes its clock from a branch of its own off its lane's
# chain of delay buffers. Its two clock pins take 50 fF, so a strong buffer
# stands TAP_DRIVER_OFFSET west of them, and a feed buffer beside the chain
# drives the wire between, to keep the chain's load light. The chain net and
# the feed buffer are those that bring the SRAM nearest SRAM_CLOCK_LEAD
# ahead of the lane's registers at SS. Read and write clock stay on one net,
# because the delay line reads the word that the same cycle overwrites.

# The lead that one chain net and one feed buffer give, at SS.
proc sram_lead {group pins feed_buffer net master} {
    set input [$feed_buffer findITerm A]
    $input disconnect
    $input connect $net
    if {[[$feed_buffer getMaster] getName] ne [$master getName]} {
        $feed_buffer swapMaster $master
    }
    estimate_parasitics -placement
    return [expr {[lindex [group_arrivals $group SS] 1] - [pin_arrival [lindex $pins 0] SS]}]
}

dict for {group pins} $sram_pins {
    set lane [lindex [split $group _] 0]
    set chain {}
    set net [dict get $lane_taps $group]
    while {1} {
        lappend chain $net
        set driver [[$net getFirstOutput] getInst]
        if {[$driver getName] eq "clock_lane_$group"} break
        set net [[$driver findITerm A] getNet]
    }
    lassign [[[[lindex $chain 0] getFirstOutput] getInst] getLocation] x y
    set feed [clock_buffer clock_sram_feed_$lane $tap_master $x $y [lindex $chain 0]]
    set feed_buffer [[$feed getFirstOutput] getInst]
    set pin_x 0.0
    set pin_y 0.0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        set pin_x [expr {$pin_x + $x / [llength $pins]}]
        set pin_y [expr {$pin_y + $y / [llength $pins]}]
    }
    set branch [clock_buffer clock_sram_$lane $trunk_master \
        [expr {int($pin_x) - [dbu $::env(TAP_DRIVER_OFFSET)]}] [expr {int($pin_y)}] $feed]
    foreach iterm $pins {
        $iterm connect $branch
    }
    # The chain's nets lie a delay buffer (about 33 ps at SS) apart, so the
    # two nets around the target are each tried with every feed buffer of
    # SRAM_FEED_CHOICES, and the pair that ends nearest the target is kept.
    set tried {}
    foreach net $chain {
        lappend tried $net
        if {[sram_lead $group $pins $feed_buffer $net $::tap_master] >= $::env(SRAM_CLOCK_LEAD)} break
    }
    set best {}
    foreach net [lrange $tried end-1 end] {
        foreach cell $::env(SRAM_FEED_CHOICES) {
            if {[[ord::get_db] findMaster $cell] eq "NULL"} {
                error "no cell $cell among SRAM_FEED_CHOICES"
            }
            set lead [sram_lead $group $pins $feed_buffer $net [[ord::get_db] findMaster $cell]]
            if {$best eq {} || abs($lead - $::env(SRAM_CLOCK_LEAD)) < abs([lindex $best 0] - $::env(SRAM_CLOCK_LEAD))} {
                set best [list $lead $net $cell]
            }
        }
    }
    lassign $best lead net cell
    sram_lead $group $pins $feed_buffer $net [[ord::get_db] findMaster $cell]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    $feed_buffer setLocation $x $y
    estimate_parasitics -placement
    note [format "lane %-7s SRAM clock  %.1f ps at SS, %.1f ps ahead of its registers (net %s, feed %s)" \
        $group [pin_arrival [lindex $pins 0] SS] $lead [$net getName] $cell]
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach corner {SS FF} {
    dict for {group pins} $sram_pins {
        set lead [expr {[lindex [group_arrivals $group $corner] 1] - [pin_arrival [lindex $pins 0] $corner]}]
        note [format "%-23s %s lane %-7s SRAM %.1f ps ahead of its registers" "SRAM lead" $corner $group $lead]
    }
}

# =============================================================================
# Post-tree repair
# =============================================================================
read_sdc $::env(SDC)
estimate_parasitics -placement
note_timing "after the tree"

repair_design
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
if {[sta::worst_slack_scene [sta::find_scene SS] max] < 0} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $::env(DONT_USE)
    repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}
global_connect
detailed_placement
estimate_parasitics -placement
note_timing "after setup repair"

# A hold miss that repair cannot close within its buffer budget (RSZ-0060)
# is reported and left to sign-off, so that the layout goes on to GDS.
# The FFE inputs carry a minimum delay of 0 ps, so every feeder flop needs
# hold delay. The kit's delay cells give it in one cell where buffers take
# three, so they are released for this step alone.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100} message]} {
    note "hold repair             stopped: $message"
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
global_connect
detailed_placement
estimate_parasitics -placement
note_timing "after hold repair"
note_lanes "final"
note_port_registers "final"
note_feeder_classes "final"
note_tap_hops "final"

check_placement -verbose
check_supplies
check_macros
write_db $build/4_cts_func.odb

# =============================================================================
# Shift mode
# =============================================================================
set shift_log $build/logs/4_cts_shift.log
exec env STAGE_INPUT=$build/4_cts_func.odb STAGE_REPORT=$build/reports/4_cts_shift.rpt \
    SDC=$::env(MODE_SDC) SIGNOFF_MODE=shift STAGE_COMMON=flow/veranda_dfe/top_common.tcl \
    openroad -no_splash -no_init -threads $::env(FLOW_THREADS) -exit flow/scripts/cts_shift.tcl \
    >& $shift_log
exec python3 tools/check_log.py $shift_log
set shift [open $build/reports/4_cts_shift.rpt]
puts -nonewline $report_file [read $shift]
close $shift

# =============================================================================
# Port registers at every corner
# =============================================================================
# One session a corner, since a session with several corners loaded mixes
# their clock latencies.
foreach corner $::env(VIEW_CORNERS) {
    set corner_log $build/logs/4_cts_clock_$corner.log
    exec env STAGE_INPUT=$::env(STAGE_OUTPUT) STAGE_REPORT=$build/reports/4_cts_clock_$corner.rpt \
        CORNERS=$corner STAGE_COMMON=flow/veranda_dfe/top_common.tcl \
        openroad -no_splash -no_init -threads $::env(FLOW_THREADS) -exit flow/veranda_dfe/clock_corner.tcl \
        >& $corner_log
    exec python3 tools/check_log.py $corner_log
    set clock_report [open $build/reports/4_cts_clock_$corner.rpt]
    puts -nonewline $report_file [read $clock_report]
    close $clock_report
}
close $report_file

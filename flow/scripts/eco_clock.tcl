# -----------------------------------------------------------------------------
# eco_clock.tcl : flavours of the root delay buffers on the extracted tile
# -----------------------------------------------------------------------------
# The tree stage chooses the root delay buffers on the placement estimate,
# which read the earliest flop 7.2 to 16.9 ps later than the views did, over
# a window of about 9 ps. This session reads the routed tile's SPEF as the
# views do, and gives each buffer the flavour of its footprint that keeps the
# earliest flop on its floor with the latest as early as it can be. A swap
# moves no pin, so the SPEF still holds.
source flow/scripts/common.tcl
source flow/scripts/measure.tcl

# =============================================================================
# Timing as the views read it
# =============================================================================
# SS alone, no port drivers and the views' clock slew at the pin
set ::sdc_port_drivers 0
read_clocked_stage $::env(STAGE_SPEF)
unset ::sdc_port_drivers
set_input_transition $::env(VIEW_CLOCK_SLEW) [get_ports rx_clk]

lassign $::env(ECO_CLOCK_INSERTION) insertion_floor insertion_ceiling

proc latency_range {} {
    lassign [latency_stats [dict get [clock_latencies] SS]] count low mean high
    return [list $low $high]
}

# =============================================================================
# Root delay buffers
# =============================================================================
set buffers {}
set choices {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_delay_* [$inst getName]]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> base]} {
        error "root delay buffer [$inst getName] is [[$inst getMaster] getName], of no known flavour"
    }
    set masters {}
    foreach vt $::env(VT) {
        set master [[ord::get_db] findMaster $base$vt]
        if {$master ne "NULL"} {
            lappend masters $master
        }
    }
    lappend buffers $inst
    lappend choices $masters
}
if {![llength $buffers]} {
    error "the tile has no root delay buffer"
}

# The buffers stay dont_touch for every other step, and odb refuses to swap
# the master of a kept instance.
set before {}
foreach inst $buffers {
    lappend before "[$inst getName] [[$inst getMaster] getName]"
    $inst setDoNotTouch 0
}
lassign [latency_range] low high
note [format "%-23s %s" "root delay buffers" [join $before {, }]]
note [format "%-23s SS min %5.1f max %5.1f ps, skew %4.1f ps, floor %s ceiling %s ps" "clock before the swaps" \
    $low $high [expr {$high - $low}] $insertion_floor $insertion_ceiling]

# =============================================================================
# Flavour search
# =============================================================================
# Every combination is timed: the buffers are few, and the delay of each
# depends on the slew that the one before it gives.
set combinations {{}}
foreach masters $choices {
    set longer {}
    foreach combination $combinations {
        foreach master $masters {
            lappend longer [concat $combination [list $master]]
        }
    }
    set combinations $longer
}

set best {}
foreach combination $combinations {
    foreach inst $buffers master $combination {
        $inst swapMaster $master
    }
    lassign [latency_range] low high
    if {$low >= $insertion_floor && ($best eq {} || $high < [lindex $best 1])} {
        set best [list $low $high $combination]
    }
}
note [format "%-23s %d combinations of %d buffers" "flavours tried" [llength $combinations] [llength $buffers]]
if {$best eq {}} {
    error "no flavours of the root delay buffers bring the earliest flop to $insertion_floor ps"
}

foreach inst $buffers master [lindex $best 2] {
    $inst swapMaster $master
    $inst setDoNotTouch 1
}
lassign [latency_range] low high
set after [lmap inst $buffers master [lindex $best 2] {string cat [$inst getName] " " [$master getName]}]
note [format "%-23s %s" "root delay buffers" [join $after {, }]]
note [format "%-23s SS min %5.1f max %5.1f ps, skew %4.1f ps" "clock after the swaps" $low $high [expr {$high - $low}]]
if {$high > $insertion_ceiling} {
    error [format "the latest flop lies %.1f ps after the pin, over the ceiling of %s ps" $high $insertion_ceiling]
}

write_db $::env(STAGE_OUTPUT)
close $report_file

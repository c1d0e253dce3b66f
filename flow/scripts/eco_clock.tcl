# -----------------------------------------------------------------------------
# eco_clock.tcl : flavours of the clock tree's buffers on the extracted tile
# -----------------------------------------------------------------------------
# The tree stage chooses the root delay buffers on the placement estimate,
# which read the earliest flop 7.2 to 16.9 ps later than the views did, over
# a window of about 9 ps. This session reads the routed tile's SPEF as the
# views do, and gives each root delay buffer the flavour of its footprint
# that keeps the earliest flop on its floor with the latest as early as it
# can be. Where no such choice keeps the latest flop under its ceiling, the
# buffers on single branches of the tree take other flavours too. A swap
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
set kept {}
foreach inst $buffers {
    lappend before "[$inst getName] [[$inst getMaster] getName]"
    lappend kept [$inst isDoNotTouch]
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

set timed {}
foreach combination $combinations {
    foreach inst $buffers master $combination {
        $inst swapMaster $master
    }
    lassign [latency_range] low high
    lappend timed [list $low $high $combination]
}
note [format "%-23s %d combinations of %d buffers" "flavours tried" [llength $combinations] [llength $buffers]]
foreach entry [lsort -real -index 0 $timed] {
    lassign $entry low high combination
    note [format "%-23s SS min %5.1f max %5.1f ps  %s" "" $low $high \
        [join [lmap master $combination {regsub {^.*_ASAP7_75t_} [$master getName] {}}] {, }]]
}

# =============================================================================
# Tree branches
# =============================================================================
# A flavour step of a root buffer moves the whole tree by 4 to 8 ps, which
# can step over a window as narrow as the one between the floor and the
# ceiling less the tree's skew. Where no combination fits, the combinations
# nearest to fitting are tried in turn, each with its own branches moved:
# while a flop lies under the floor, a buffer between it and the root (the
# nearest that can take it) gets its next slower flavour, and while one lies
# over the ceiling, its next faster flavour. A swap that pushes the other end
# of the tree out of its bound is taken back and that buffer is not tried
# again in that direction. Every swap is timed, and the tree's ends only
# come closer together, since a buffer is moved only toward its own
# branch's bound. Clock gates and the root delay buffers stay as they are,
# and a chain ends at a cell with more than one input.
set flavour_order {R L SL}

proc next_flavour {inst direction} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> base vt]} {
        return NULL
    }
    set index [lsearch $::flavour_order $vt]
    set index [expr {$direction eq "slower" ? $index - 1 : $index + 1}]
    if {$index < 0 || $index >= [llength $::flavour_order]} {
        return NULL
    }
    set next [lindex $::flavour_order $index]
    if {$next ni $::env(VT)} {
        return NULL
    }
    return [[ord::get_db] findMaster $base$next]
}

proc pin_latencies {} {
    set found {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] rx_clk] {
        lappend found $pin [expr {[dict get $corners SS] * 1e12}]
    }
    return $found
}

# Buffers and inverters from the flop's clock pin toward the root, nearest
# first
proc branch_buffers {pin} {
    set chain {}
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other isInputSignal]} {
                lappend inputs $other
            }
        }
        if {[llength $inputs] != 1} break
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![string match clock_delay_* [$inst getName]]} {
            lappend chain $inst
        }
        set iterm [lindex $inputs 0]
    }
    return $chain
}

# Returns the swaps made, as {inst old new}, or an error text
proc move_branches {floor ceiling limit} {
    set swaps {}
    set refused {}
    for {set step 0} {$step < $limit} {incr step} {
        set pairs [pin_latencies]
        set low_pin {}
        set high_pin {}
        foreach {pin time} $pairs {
            if {$low_pin eq {} || $time < $low} { set low $time; set low_pin $pin }
            if {$high_pin eq {} || $time > $high} { set high $time; set high_pin $pin }
        }
        if {$low >= $floor && $high <= $ceiling} {
            return [list ok $swaps]
        }
        if {$low < $floor && $high > $ceiling} {
            return [list [format "both ends out, %.1f to %.1f ps" $low $high] $swaps]
        }
        set direction [expr {$low < $floor ? "slower" : "faster"}]
        set pin [expr {$low < $floor ? $low_pin : $high_pin}]
        set moved 0
        foreach inst [branch_buffers $pin] {
            if {[list $inst $direction] in $refused} continue
            set next [next_flavour $inst $direction]
            if {$next eq "NULL"} continue
            set old [$inst getMaster]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster $next
            lassign [latency_range] new_low new_high
            if {($direction eq "slower" && $new_high > $ceiling) || ($direction eq "faster" && $new_low < $floor)} {
                $inst swapMaster $old
                lappend refused [list $inst $direction]
            } else {
                lappend swaps [list $inst $old $next]
                set moved 1
            }
            $inst setDoNotTouch $kept
            if {$moved} break
        }
        if {!$moved} {
            return [list [format "no buffer on the branch of [sta::get_full_name $pin] can move it, %.1f to %.1f ps" $low $high] $swaps]
        }
    }
    return [list "no fit after $limit swaps" $swaps]
}

proc take_back {swaps} {
    foreach swap [lreverse $swaps] {
        lassign $swap inst old new
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $old
        $inst setDoNotTouch $kept
    }
}

# Combinations that fit outright come first, the latest flop earliest; then
# the others by how far their out-of-bound end lies from its bound.
set fitting {}
set near {}
foreach entry $timed {
    lassign $entry low high
    if {$low >= $insertion_floor && $high <= $insertion_ceiling} {
        lappend fitting $entry
    } elseif {$low >= $insertion_floor || $high <= $insertion_ceiling} {
        set distance [expr {$low < $insertion_floor ? $insertion_floor - $low : $high - $insertion_ceiling}]
        lappend near [list $distance $entry]
    }
}
set best {}
set branch_swaps {}
if {[llength $fitting]} {
    set best [lindex [lsort -real -index 1 $fitting] 0]
    foreach inst $buffers master [lindex $best 2] {
        $inst swapMaster $master
    }
} else {
    set tries 0
    foreach item [lsort -real -index 0 $near] {
        if {[incr tries] > $::env(ECO_CLOCK_TRIES)} break
        set entry [lindex $item 1]
        foreach inst $buffers master [lindex $entry 2] {
            $inst swapMaster $master
        }
        lassign [move_branches $insertion_floor $insertion_ceiling $::env(ECO_CLOCK_SWAPS)] outcome swaps
        lassign $entry low high
        note [format "%-23s from %5.1f to %5.1f ps: %d swaps, %s" "branches moved" $low $high [llength $swaps] $outcome]
        if {$outcome eq "ok"} {
            set best $entry
            set branch_swaps $swaps
            break
        }
        take_back $swaps
    }
}
if {$best eq {}} {
    error "no flavours of the root delay buffers and their branches bring the flops within $insertion_floor to $insertion_ceiling ps"
}

foreach inst $buffers keep $kept {
    $inst setDoNotTouch $keep
}
lassign [latency_range] low high
set after [lmap inst $buffers master [lindex $best 2] {string cat [$inst getName] " " [$master getName]}]
note [format "%-23s %s" "root delay buffers" [join $after {, }]]
foreach swap $branch_swaps {
    lassign $swap inst old new
    note [format "%-23s %s %s -> %s" "branch buffer" [$inst getName] [$old getName] [$new getName]]
}
note [format "%-23s SS min %5.1f max %5.1f ps, skew %4.1f ps" "clock after the swaps" $low $high [expr {$high - $low}]]
if {$low < $insertion_floor || $high > $insertion_ceiling} {
    error [format "the flops lie %.1f to %.1f ps after the pin, outside %s to %s ps" $low $high $insertion_floor $insertion_ceiling]
}

write_db $::env(STAGE_OUTPUT)
close $report_file

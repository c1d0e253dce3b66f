# -----------------------------------------------------------------------------
# eco_clock.tcl : clock pin slew at TT after the ECO's routing
# -----------------------------------------------------------------------------
# The detailed router reroutes neighbours of the changed nets, clock nets
# among them, and new wires beside a clock wire add coupling, which slows the
# edge at the registers. Sign-off holds clock pins to CLOCK_SLEW ps at TT, so
# the drivers of clock nets whose pins come within SLEW_MARGIN of it swap to
# the fastest flavour of the same footprint, which moves no pin and needs no
# routing. Where the wire, not the driver, sets the slew, the swap gains
# little, and the notes say what is left for sign-off to judge.
source $::env(STAGE_COMMON)
source flow/scripts/measure.tcl

read_clocked_stage $::env(SPEF)
set limit [expr {$::env(CLOCK_SLEW) - $::env(SLEW_MARGIN)}]

# Each register clock pin's slew, as sign-off reads it at TT. A limit set
# with set_max_transition -clock_path misses pins that sign-off fails, so
# the pins are read one by one.
proc clock_pins_over {limit} {
    set over {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
            lappend over [list $pin $slew]
        }
    }
    return $over
}

proc worst_clock_pin {} {
    set worst {}
    set worst_slew 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst [get_full_name $pin]
        }
    }
    return [list $worst $worst_slew]
}

proc fastest {master} {
    if {[regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL faster]} {
        set found [[ord::get_db] findMaster $faster]
        if {$found ne "NULL"} {
            return $found
        }
    }
    return "NULL"
}

set swapped {}
for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    foreach entry [clock_pins_over $limit] {
        lassign $entry pin slew
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        set faster [fastest [[$cell getMaster] getName]]
        if {$faster eq "NULL"} continue
        note "clock driver            [$cell getName] [[$cell getMaster] getName] to [$faster getName], [format %.1f $slew] ps at [get_full_name $pin]"
        $cell swapMaster $faster
        lappend swapped [$cell getName]
        incr changed
    }
    if {!$changed} break
}
lassign [worst_clock_pin] worst worst_slew
note "clock drivers swapped   [llength [lsort -unique $swapped]]"
note "clock pins over [format %.0f $limit] ps   [llength [clock_pins_over $limit]] at TT"
note "clock pins over $::env(CLOCK_SLEW) ps   [llength [clock_pins_over $::env(CLOCK_SLEW)]] at TT, worst [format %.1f $worst_slew] ps at $worst"
write_stage
close $report_file

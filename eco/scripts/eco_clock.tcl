# -----------------------------------------------------------------------------
# eco_clock.tcl : clock pin slew at TT after the ECO's routing
# -----------------------------------------------------------------------------
# The detailed router reroutes neighbours of the changed nets, clock nets
# among them, and a longer clock wire slows the edge at the registers. Sign-off
# holds clock pins to CLOCK_SLEW ps at TT, so the drivers of clock nets whose
# pins come within SLEW_MARGIN of it swap to the fastest flavour of the same
# footprint, which moves no pin and needs no routing.
source $::env(STAGE_COMMON)
source flow/scripts/measure.tcl

read_clocked_stage $::env(SPEF)
set limit [expr {$::env(CLOCK_SLEW) - $::env(SLEW_MARGIN)}]
set_max_transition $limit -clock_path [all_clocks]

proc fastest {master} {
    if {[regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL faster]} {
        set found [[ord::get_db] findMaster $faster]
        if {$found ne "NULL"} {
            return $found
        }
    }
    return "NULL"
}

set block [ord::get_db_block]
set swapped {}
for {set pass 0} {$pass < 3} {incr pass} {
    set report $build/reports/eco_clock_slew.rpt
    report_check_types -max_slew -violators -digits 1 > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set changed 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name pin]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            error "no instance $name"
        }
        set net [[$inst findITerm $pin] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        set faster [fastest [[$cell getMaster] getName]]
        if {$faster eq "NULL"} continue
        note "clock driver            [$cell getName] [[$cell getMaster] getName] to [$faster getName]"
        $cell swapMaster $faster
        lappend swapped [$cell getName]
        incr changed
    }
    if {!$changed} break
}
report_check_types -max_slew -violators -digits 1 > $build/reports/eco_clock_slew.rpt
note "clock drivers swapped   [llength [lsort -unique $swapped]]"
note "clock pins over [format %.0f $limit] ps   [sta::max_slew_violation_count] at TT"
write_stage
close $report_file

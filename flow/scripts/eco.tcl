# -----------------------------------------------------------------------------
# eco.tcl : setup repair of a routed level by threshold swaps
# -----------------------------------------------------------------------------
# A level with macros sets STAGE_COMMON to its own setup, which reads their
# views.
source [expr {[info exists ::env(STAGE_COMMON)] ? $::env(STAGE_COMMON) : "flow/scripts/common.tcl"}]
source flow/scripts/measure.tcl

set spef $build/5_route.spef
exec env EXTRACT_DB=$::env(STAGE_INPUT) EXTRACT_SPEF=$spef \
    openroad -no_splash -no_init -exit flow/scripts/extract.tcl >& $build/logs/5_eco_extract.log
exec python3 tools/check_log.py $build/logs/5_eco_extract.log

# =============================================================================
# Root delay flavours
# =============================================================================
# A level that sets ECO_CLOCK_INSERTION has its root delay buffers' flavours
# chosen on the extracted database, in a session that times the tree as the
# views do. The swaps and threshold passes below then start from its output.
if {[info exists ::env(ECO_CLOCK_INSERTION)] && $::env(ECO_CLOCK_INSERTION) ne ""} {
    set clock_db $build/5_eco_clock.odb
    set clock_log $build/logs/5_eco_clock.log
    set clock_report $build/reports/5_eco_clock.rpt
    file delete -force $clock_db $clock_report
    set status [catch {
        exec env STAGE_INPUT=$::env(STAGE_INPUT) STAGE_OUTPUT=$clock_db STAGE_REPORT=$clock_report \
            STAGE_SPEF=$spef CORNERS=SS \
            openroad -no_splash -no_init -threads $::env(FLOW_THREADS) -exit flow/scripts/eco_clock.tcl \
            >& $clock_log
    } message]
    if {[file exists $clock_report]} {
        set handle [open $clock_report]
        puts -nonewline $report_file [read $handle]
        close $handle
        flush $report_file
    }
    if {$status} {
        error "root delay flavours failed, see $clock_log: $message"
    }
    exec python3 tools/check_log.py $clock_log
    if {![file exists $clock_db]} {
        error "root delay flavours wrote no database"
    }
    set ::env(STAGE_INPUT) $clock_db
}

read_clocked_stage $spef
check_constraints
note_timing "extracted"
# The fanout count crashes OpenSTA on the extracted database, so only slew
# and capacitance are counted here.
note "slew violations         [sta::max_slew_violation_count]"
note "capacitance violations  [sta::max_capacitance_violation_count]"

set slow [sta::find_scene SS]
set fast [sta::find_scene FF]

# =============================================================================
# Setup by threshold voltage
# =============================================================================
# The resizer crashes on a database with extracted parasitics, so the ECO
# swaps cells on the paths below ECO_SETUP_TARGET at SS to a faster flavour
# of the same footprint, until the worst path reaches it. A swap moves no
# pin and needs no new routing, and each net keeps its extracted parasitics.
# Kept cells, the port and root delay buffers among them, keep their masters.
# Hold repair after the tree places the kit's delay cells (HB*xp67), which
# DONT_USE keeps from every other step. A placed delay cell may still take
# another flavour of itself.
proc faster_master {master} {
    foreach {slow_suffix fast_suffix} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[regsub "${slow_suffix}\$" $master $fast_suffix faster]} {
            foreach pattern $::env(DONT_USE) {
                if {[string match $pattern $faster] && ![string match HB*xp67_ASAP7_75t_* $faster]} {
                    return "NULL"
                }
            }
            set found [[ord::get_db] findMaster $faster]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return "NULL"
}

set block [ord::get_db_block]

# The database keeps bus brackets escaped in cell names.
proc find_db_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# Spare cells wait for metal-only changes and keep their masters.
proc spare_cell {name} {
    return [regexp {(^|/)spare_} $name]
}

proc slack_value {scene side} {
    return [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
}

# SLVT swaps stop at SLVT_LIMIT of the logic cells.
set logic_count 0
set slvt_count 0
foreach inst [logic_cells] {
    incr logic_count
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt_count
    }
}
set slvt_room [expr {int(floor($::env(SLVT_LIMIT) * $logic_count / 100.0)) - $slvt_count}]

proc swap_cell {inst master} {
    set before [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
    set after [string match *_ASAP7_75t_SL [$master getName]]
    incr ::slvt_room [expr {$before - $after}]
    $inst swapMaster $master
}

# A faster cell shortens the hold paths through it as well. Each hold path
# keeps its own floor at SS and FF, the lower of its slack before the swaps
# and ECO_HOLD_TARGET, so that setup takes a path's margin above the target
# and never below it, and a path already below it never falls further. A
# swap of this pass on a path below its floor goes back and is not tried
# again.
set hold_target $::env(ECO_HOLD_TARGET)

proc low_hold_paths {corner} {
    return [find_timing_paths -path_delay min -corner $corner -slack_max $::hold_target \
                -group_path_count 100000 -endpoint_path_count 1]
}

set hold_floor {}
foreach corner {SS FF} {
    dict set hold_floor $corner {}
    foreach path_end [low_hold_paths $corner] {
        dict set hold_floor $corner [get_full_name [get_property $path_end endpoint]] \
            [get_property $path_end slack]
    }
}

proc endpoint_floor {corner endpoint} {
    set floors [dict get $::hold_floor $corner]
    return [expr {[dict exists $floors $endpoint] ? [dict get $floors $endpoint] : $::hold_target}]
}

# Hold paths below their floor, as {corner endpoint slack floor path_end}
proc hold_misses {} {
    set misses {}
    foreach corner {SS FF} {
        foreach path_end [low_hold_paths $corner] {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            set slack [get_property $path_end slack]
            set floor [endpoint_floor $corner $endpoint]
            if {$slack < $floor - 0.05} {
                lappend misses [list $corner $endpoint $slack $floor $path_end]
            }
        }
    }
    return $misses
}

proc undo_hold_swaps {swapped} {
    set on_hold_paths {}
    foreach miss [hold_misses] {
        foreach pin [[[lindex $miss 4] path] pins] {
            dict set on_hold_paths [get_full_name [$pin instance]] 1
        }
    }
    set undone 0
    foreach {name inst master} $swapped {
        if {[dict exists $on_hold_paths $name]} {
            swap_cell $inst $master
            dict set ::held_back $name 1
            incr undone
        }
    }
    return $undone
}

proc note_hold_misses {misses} {
    foreach miss [lrange $misses 0 9] {
        lassign $miss corner endpoint slack floor
        note [format "  below its floor       %s %s %+.1f ps, floor %+.1f ps" $corner $endpoint $slack $floor]
    }
}

set target $::env(ECO_SETUP_TARGET)
note [format "setup target            %+.1f ps at SS, hold floor %+.1f ps or lower where a path starts lower (%d at SS, %d at FF)" \
    $target $hold_target [dict size [dict get $hold_floor SS]] [dict size [dict get $hold_floor FF]]]
set swaps 0
set undone 0
set passes 0
set held_back {}
set stop ""
for {set pass 0} {$pass < 40 && [slack_value $slow max] < $target} {incr pass} {
    set swapped {}
    set seen {}
    foreach path_end [find_timing_paths -path_delay max -corner SS -slack_max $target \
                          -group_path_count 500 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq [sta::top_instance]} continue
            set name [get_full_name $inst]
            if {[dict exists $seen $name] || [regexp {^(clkbuf|clkload|clock_)} [file tail $name]]
                || [spare_cell $name]} continue
            dict set seen $name 1
            if {[dict exists $held_back $name]} continue
            set db_inst [find_db_inst $name]
            if {$db_inst eq "NULL"} {
                error "no database instance $name"
            }
            if {[$db_inst isDoNotTouch]} continue
            set faster [faster_master [[$db_inst getMaster] getName]]
            if {$faster eq "NULL"} continue
            if {[string match *_ASAP7_75t_SL [$faster getName]] && $slvt_room <= 0} continue
            lappend swapped $name $db_inst [$db_inst getMaster]
            swap_cell $db_inst $faster
        }
    }
    if {![llength $swapped]} {
        set stop "no cell left to swap"
        break
    }
    incr passes
    set pass_undone [undo_hold_swaps $swapped]
    set pass_swaps [expr {[llength $swapped] / 3 - $pass_undone}]

    # A miss left by a cell off the hold paths takes back the whole pass.
    set misses [hold_misses]
    if {[llength $misses]} {
        note_hold_misses $misses
        foreach {name inst master} $swapped {
            if {[$inst getMaster] ne $master} {
                swap_cell $inst $master
            }
        }
        incr pass_undone $pass_swaps
        set pass_swaps 0
        set stop "hold fell below its floor"
    }
    incr swaps $pass_swaps
    incr undone $pass_undone
    note_timing [format "swap pass %-13d" $pass]
    note [format "  swaps                 %d kept, %d undone for hold" $pass_swaps $pass_undone]
    if {$stop ne ""} break
}
if {$stop eq "" && [slack_value $slow max] < $target} {
    set stop "pass limit"
}
note "threshold swaps         $swaps cells, $undone undone for hold, in $passes passes"
note [format "setup after swaps       WNS %+.1f ps at SS, target %+.1f ps%s" [slack_value $slow max] $target \
    [expr {$stop eq "" ? "" : ", stopped: $stop"}]]
if {[slack_value $slow max] < $target} {
    foreach path_end [find_timing_paths -path_delay max -corner SS -slack_max $target \
                          -group_path_count 5 -endpoint_path_count 1] {
        note [format "  setup below target    %s %+.1f ps from %s" [get_full_name [get_property $path_end endpoint]] \
            [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]]
    }
}

# =============================================================================
# Slew by threshold voltage
# =============================================================================
# A pin over the slew limit gets a faster driver of the same footprint.
set slew_swaps 0
for {set pass 0} {$pass < 5 && [sta::max_slew_violation_count]} {incr pass} {
    set slew_report $build/reports/5_eco_slew.rpt
    report_check_types -max_slew -violators -digits 1 > $slew_report
    set handle [open $slew_report]
    set slews [read $handle]
    close $handle
    set changed 0
    foreach line [split $slews \n] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name pin]} continue
        set inst [find_db_inst $name]
        if {$inst eq "NULL"} {
            error "no database instance $name"
        }
        set net [[$inst findITerm $pin] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [spare_cell [[$driver getInst] getName]] || [[$driver getInst] isDoNotTouch]} continue
        set faster [faster_master [[[$driver getInst] getMaster] getName]]
        if {$faster eq "NULL"} continue
        if {[string match *_ASAP7_75t_SL [$faster getName]] && $slvt_room <= 0} continue
        swap_cell [$driver getInst] $faster
        incr changed
    }
    incr slew_swaps $changed
    if {!$changed} break
}
note "slew swaps              $slew_swaps drivers"
note_timing "after slew swaps"
note "slew violations         [sta::max_slew_violation_count]"
note "capacitance violations  [sta::max_capacitance_violation_count]"

# =============================================================================
# Hold by threshold voltage
# =============================================================================
# Extraction reads hold at FF a few ps below the global-route estimate that
# hold repair worked to. A path below ECO_HOLD_TARGET at SS or FF gets a
# slower flavour of the same footprint on each data cell whose worst setup
# slack keeps ECO_HOLD_SETUP_ROOM, so that no setup path reaches the target.
# Like the setup swaps, a swap moves no pin. A pass goes back whole if it
# lowers setup at SS below the lower of ECO_SETUP_TARGET and the figure after
# the setup swaps, or adds a slew violation.
proc slower_master {master} {
    foreach {fast_suffix slow_suffix} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[regsub "${fast_suffix}\$" $master $slow_suffix slower]} {
            foreach pattern $::env(DONT_USE) {
                if {[string match $pattern $slower] && ![string match HB*xp67_ASAP7_75t_* $slower]} {
                    return "NULL"
                }
            }
            return [[ord::get_db] findMaster $slower]
        }
    }
    return "NULL"
}

proc hold_slack {} {
    return [expr {min([slack_value $::slow min], [slack_value $::fast min])}]
}

set setup_floor [expr {min([slack_value $slow max], $target)}]
note [format "hold target             %+.1f ps at SS and FF, setup room %.1f ps, setup floor %+.1f ps" \
    $hold_target $::env(ECO_HOLD_SETUP_ROOM) $setup_floor]
set hold_swaps 0
set hold_stop ""
set slew_misses [sta::max_slew_violation_count]
for {set pass 0} {$pass < 10 && [hold_slack] < $hold_target} {incr pass} {
    # Candidates are gathered before any slack is read again, because a
    # timing update invalidates the paths.
    set candidates {}
    foreach corner {SS FF} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
                              -group_path_count 500 -endpoint_path_count 1] {
            foreach pin [[$path_end path] pins] {
                set inst [$pin instance]
                if {$inst eq [sta::top_instance]} continue
                set name [get_full_name $inst]
                if {[regexp {^(clkbuf|clkload|clock_)} [file tail $name]] || [spare_cell $name]} continue
                dict set candidates $name 1
            }
        }
    }
    set chosen {}
    foreach name [dict keys $candidates] {
        set db_inst [find_db_inst $name]
        if {$db_inst eq "NULL"} {
            error "no database instance $name"
        }
        if {[[$db_inst getMaster] isBlock] || [$db_inst isDoNotTouch]} continue
        set slower [slower_master [[$db_inst getMaster] getName]]
        if {$slower eq "NULL"} continue
        set output [$db_inst getFirstOutput]
        if {$output eq "NULL"} continue
        set setup [get_property [sta::find_pin $name/[[$output getMTerm] getName]] slack_max]
        if {$setup eq "INF" || $setup < $::env(ECO_HOLD_SETUP_ROOM)} continue
        lappend chosen $name $db_inst $slower
    }
    set swapped {}
    foreach {name db_inst slower} $chosen {
        lappend swapped $name $db_inst [$db_inst getMaster]
        swap_cell $db_inst $slower
    }
    if {![llength $swapped]} {
        set hold_stop "no cell left to swap"
        break
    }
    set setup_low [expr {[slack_value $slow max] < $setup_floor - 0.05}]
    if {$setup_low || [sta::max_slew_violation_count] > $slew_misses} {
        foreach {name inst master} $swapped {
            swap_cell $inst $master
        }
        set hold_stop [expr {$setup_low ? "setup fell below its floor" : "a slew rose over its limit"}]
        break
    }
    incr hold_swaps [expr {[llength $swapped] / 3}]
    note_timing [format "hold pass %-13d" $pass]
}
note [format "hold after swaps        SS %+.1f FF %+.1f ps, %d cells swapped, target %+.1f ps%s" \
    [slack_value $slow min] [slack_value $fast min] $hold_swaps $hold_target \
    [expr {$hold_stop eq "" ? "" : ", stopped: $hold_stop"}]]
note_cells

# A remaining miss is left for sign-off to report.
if {[sta::worst_slack_scene $slow max] < 0 || [sta::worst_slack_scene $slow min] < 0
    || [sta::worst_slack_scene $fast min] < 0} {
    note "eco                     timing still misses after the swaps"
}
write_stage
close $report_file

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
# swaps cells on the failing paths to a faster flavour of the same footprint.
# A swap moves no pin and needs no new routing, and each net keeps its
# extracted parasitics.
proc faster_master {master} {
    foreach {slow_suffix fast_suffix} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[regsub "${slow_suffix}\$" $master $fast_suffix faster]} {
            foreach pattern $::env(DONT_USE) {
                if {[string match $pattern $faster]} {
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

set swaps 0
for {set pass 0} {$pass < 40 && [sta::worst_slack_scene $slow max] < 0} {incr pass} {
    set changed 0
    set seen {}
    foreach path_end [find_timing_paths -path_delay max -corner SS -slack_max 0 \
                          -group_path_count 500 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq [sta::top_instance]} continue
            set name [get_full_name $inst]
            if {[dict exists $seen $name] || [regexp {^(clkbuf|clkload|clock_)} [file tail $name]]} continue
            dict set seen $name 1
            set db_inst [find_db_inst $name]
            if {$db_inst eq "NULL"} {
                error "no database instance $name"
            }
            set faster [faster_master [[$db_inst getMaster] getName]]
            if {$faster eq "NULL"} continue
            $db_inst swapMaster $faster
            incr changed
        }
    }
    incr swaps $changed
    note_timing [format "swap pass %-13d" $pass]
    if {!$changed} break
}
note "threshold swaps         $swaps cells"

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
        if {$driver eq "NULL"} continue
        set faster [faster_master [[[$driver getInst] getMaster] getName]]
        if {$faster eq "NULL"} continue
        [$driver getInst] swapMaster $faster
        incr changed
    }
    incr slew_swaps $changed
    if {!$changed} break
}
note "slew swaps              $slew_swaps drivers"
note_timing "after slew swaps"
note "slew violations         [sta::max_slew_violation_count]"
note "capacitance violations  [sta::max_capacitance_violation_count]"
note_cells

# A remaining miss is left for sign-off to report.
if {[sta::worst_slack_scene $slow max] < 0 || [sta::worst_slack_scene $slow min] < 0
    || [sta::worst_slack_scene $fast min] < 0} {
    note "eco                     timing still misses after the swaps"
}
write_stage
close $report_file

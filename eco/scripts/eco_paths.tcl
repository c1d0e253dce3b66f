# -----------------------------------------------------------------------------
# eco_paths.tcl : worst paths through the nets an ECO changed
# -----------------------------------------------------------------------------
# One corner and mode a session, as sign-off reads them: its libraries, the
# final database, the corner's SPEF and the mode's constraints.
suppress_message STA 1212
foreach lib $::env(PATH_LIBS) {
    read_liberty $lib
}
read_db $::env(PATH_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PATH_SPEF)] 1]
read_spef $::env(PATH_SPEF)
sta::set_path_divider /
set ::SIGNOFF_MODE $::env(PATH_MODE)
set ::clock_tree_built 1
foreach sdc $::env(PATH_SDC) {
    read_sdc $sdc
}

# =============================================================================
# Paths
# =============================================================================
set handle [open $::env(PATH_REPORT) w]
set nets {}
set source [open $::env(PATH_NETS)]
foreach name [split [read $source] \n] {
    if {$name ne ""} {
        lappend nets $name
    }
}
close $source

foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        # Removed nets and tie nets carry no timed path
        puts $handle [format "%-28s %-6s %-5s %s" $name $::env(PATH_MODE) $::env(PATH_CORNER) "no net"]
        continue
    }
    foreach side {max min} {
        set ends [find_timing_paths -through $net -path_delay $side -group_path_count 1]
        if {[llength $ends] == 0} {
            puts $handle [format "%-28s %-6s %-5s %-4s %s" $name $::env(PATH_MODE) $::env(PATH_CORNER) $side "untimed"]
            continue
        }
        set end [lindex $ends 0]
        set slack [sta::time_sta_ui [$end slack]]
        puts $handle [format "%-28s %-6s %-5s %-4s %9.1f ps  %s -> %s" $name $::env(PATH_MODE) \
            $::env(PATH_CORNER) $side $slack [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
}
close $handle

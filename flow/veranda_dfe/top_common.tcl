# -----------------------------------------------------------------------------
# top_common.tcl : shared stage setup with the top's macro views
# -----------------------------------------------------------------------------
source flow/scripts/common.tcl

# =============================================================================
# Libraries
# =============================================================================
# Cells first, so that the session keeps their units (ps, fF). The SRAM has
# a typical view only, read once for each corner, and OpenSTA warns of the
# second copy of its library (STA-1140).
rename read_libraries read_cell_libraries
proc read_libraries {} {
    read_cell_libraries
    suppress_message STA 1140
    foreach corner $::env(CORNERS) {
        read_liberty -corner $corner $::env(VIEW_DIR)/$::env(TILE_MASTER)_$corner.lib
        read_liberty -corner $corner $::env(SRAM_LIB)
    }
    unsuppress_message STA 1140
}

# =============================================================================
# Stage input
# =============================================================================
# M8 and M9 carry the mesh and have no resistance in the platform, which
# stops any drop analysis (PSM-0021).
rename read_stage read_shared_stage
proc read_stage {} {
    read_shared_stage
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# =============================================================================
# Macros
# =============================================================================
proc lane_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp $pattern [$inst getName] -> lane]} {
            error "[$inst getName] ($master) carries no lane number"
        }
        dict set found $lane $inst
    }
    return [lsort -stride 2 -integer -index 0 $found]
}

# Every macro fixed, inside the core, on the manufacturing grid and clear of
# every other macro
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    note "macros                  [expr {[llength $boxes] / 5}] fixed, inside the core, on grid, apart"
}

# Channels between neighbouring tiles, in um
proc tile_channels {} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set widths {}
    set east {}
    dict for {lane inst} [lane_macros $::env(TILE_MASTER) {(?:^|[./])u_lane(\d+)(?:$|[./])}] {
        set box [$inst getBBox]
        if {$east ne ""} {
            lappend widths [expr {([$box xMin] - $east) / double($units)}]
        }
        set east [$box xMax]
    }
    return $widths
}

# Half-perimeter wire length of the signal nets, in um
proc signal_hpwl {} {
    set block [ord::get_db_block]
    set total 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} continue
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        incr total [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    }
    return [expr {$total / double([$block getDbUnitsPerMicron])}]
}

# First register that a net reaches through at most three gates, or NULL
proc first_register {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                return $inst
            }
            if {[$inst getFirstOutput] ne "NULL"} {
                set next [[$inst getFirstOutput] getNet]
            }
        }
        set net $next
    }
    return "NULL"
}

# Register that drives a net through at most three single-input gates, or NULL
proc last_register {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return "NULL"
        }
        set net [[lindex $inputs 0] getNet]
    }
    return "NULL"
}

# Distance from each bit of an input port to its first register, in um:
# {count mean worst}
proc port_register_distance {pattern} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set distances {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set register [first_register [$bterm getNet]]
        if {$register eq "NULL"} continue
        set box [$bterm getBBox]
        lassign [$register getLocation] x y
        lappend distances [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2)
                                 + abs($y - ([$box yMin] + [$box yMax]) / 2)) / $units}]
    }
    if {![llength $distances]} {
        return {0 0 0}
    }
    return [list [llength $distances] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] \
                [tcl::mathfunc::max {*}$distances]]
}

# =============================================================================
# Clock taps and scan hops
# =============================================================================
# The tap of a register is the clock_lane_* buffer above it, found through
# the tree's buffers.
proc clock_tap {inst} {
    set net [[$inst findITerm CLK] getNet]
    set seen {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $::tap_of_net $name]} {
            set tap [dict get $::tap_of_net $name]
            break
        }
        lappend seen $name
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set tap ""
            break
        }
        set cell [$driver getInst]
        if {[regexp {^clock_lane_(.+)$} [$cell getName] -> tap]} {
            break
        }
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            set tap ""
            break
        }
        set net [$input getNet]
    }
    foreach name $seen {
        dict set ::tap_of_net $name $tap
    }
    return $tap
}
set tap_of_net {}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# {launch capture launch_tap capture_tap} for every scan hop whose two
# registers hang on different taps. Hold and repair buffers on the scan net
# are passed through.
proc tap_hops {} {
    set ::tap_of_net {}
    set hops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register $inst]} continue
        set scan_input [$inst findITerm SI]
        if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
        set net [$scan_input getNet]
        set launch ""
        for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {[is_register $cell]} {
                set launch $cell
                break
            }
            set input [$cell findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        if {$launch eq ""} continue
        set capture_tap [clock_tap $inst]
        set launch_tap [clock_tap $launch]
        if {$capture_tap ne "" && $launch_tap ne "" && $capture_tap ne $launch_tap} {
            lappend hops [list $launch $inst $launch_tap $capture_tap]
        }
    }
    return $hops
}

# Worst FF hold of each scan hop between taps, into the capture's SI pin
proc tap_hop_hold {capture} {
    set pin [sta::find_pin "[$capture getName]/SI"]
    if {$pin eq "NULL"} {
        error "no timing pin [$capture getName]/SI"
    }
    set path_end [lindex [find_timing_paths -through $pin -path_delay min -corner FF] 0]
    if {$path_end eq ""} {
        error "no hold path through [$capture getName]/SI"
    }
    return [get_property $path_end slack]
}

proc note_tap_hops {label} {
    set hops [tap_hops]
    note [format "%-23s %d scan hops between clock taps" $label [llength $hops]]
    foreach hop $hops {
        lassign $hop launch capture launch_tap capture_tap
        note [format "  %-8s to %-8s %s to %s, hold FF %+.1f ps" $launch_tap $capture_tap \
            [$launch getName] [$capture getName] [tap_hop_hold $capture]]
    }
}

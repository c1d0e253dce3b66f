# -----------------------------------------------------------------------------
# lane_spare_regions.tcl : spare regions of the lane tile
# -----------------------------------------------------------------------------
# Sourced by spares.tcl, which gives block, units and registers.

# =============================================================================
# Bit columns
# =============================================================================
# Symbol s owns smp_data[8s+7:8s] on the south edge, and its column is centred
# on those pins.
set column_x {}
for {set symbol 0} {$symbol < 8} {incr symbol} {
    set xs {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set bterm [$block findBTerm "smp_data\[[expr {8 * $symbol + $bit}]\]"]
        if {$bterm eq "NULL"} {
            error "port smp_data\[[expr {8 * $symbol + $bit}]\] not found"
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    }
    lappend column_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
}

# =============================================================================
# Regions
# =============================================================================
# The LMS accumulators and the configuration registers form bands of their
# own. Every other register joins the column nearest to it.
set regions {}
foreach name {col0 col1 col2 col3 col4 col5 col6 col7 acc cfg} {
    dict set regions $name {}
}
foreach inst $registers {
    set name [$inst getName]
    if {[string match u_lms/* $name]} {
        dict lappend regions acc $inst
        continue
    }
    if {[regexp {^(cfg_out|adapt_|mu_|rel_shift|burst_|position)} $name]} {
        dict lappend regions cfg $inst
        continue
    }
    lassign [centre $inst] x y
    set best ""
    set index 0
    foreach column $column_x {
        set distance [expr {abs($x - $column)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $index]
        }
        incr index
    }
    dict lappend regions col[lindex $best 1] $inst
}

set region_clock {}
set clock_net [[$block findBTerm rx_clk] getNet]
dict for {name members} $regions {
    if {![llength $members]} {
        error "spare region $name holds no register"
    }
    dict set region_clock $name $clock_net
}

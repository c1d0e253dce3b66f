# -----------------------------------------------------------------------------
# spares.tcl : spare cell sets after placement
# -----------------------------------------------------------------------------
source [expr {[info exists ::env(STAGE_COMMON)] ? $::env(STAGE_COMMON) : "flow/scripts/common.tcl"}]

read_stage

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set radius $::env(SPARE_RADIUS)

# =============================================================================
# Set contents
# =============================================================================
# Each gate input goes to one of the set's own tie cells, and the flop's D
# goes low. SI and QN are left for the chain hook.
#   cell     master                tie
set set_cells {
    nand2_0  NAND2x1_ASAP7_75t_R   hi
    nand2_1  NAND2x1_ASAP7_75t_R   hi
    nor2_0   NOR2x1_ASAP7_75t_R    lo
    nor2_1   NOR2x1_ASAP7_75t_R    lo
    inv_0    INVx1_ASAP7_75t_R     hi
    inv_1    INVx1_ASAP7_75t_R     lo
    aoi22    AOI22x1_ASAP7_75t_R   hi
    oai22    OAI22x1_ASAP7_75t_R   lo
    xor2     XOR2x1_ASAP7_75t_R    lo
    buf      BUFx2_ASAP7_75t_R     lo
    flop     SDFHx1_ASAP7_75t_R    lo
    tielo    TIELOx1_ASAP7_75t_R   -
    tiehi    TIEHIx1_ASAP7_75t_R   -
}

set set_area 0.0
set set_width 0
foreach {cell master_name tie} $set_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare master $master_name is not loaded"
    }
    set set_area [expr {$set_area + [$master getWidth] * [$master getHeight] / $units / $units}]
    incr set_width [$master getWidth]
}

# =============================================================================
# Registers and cell area
# =============================================================================
set registers {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
        error "[$inst getName] is already in the database"
    }
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $units / $units}]
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend registers $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# =============================================================================
# Regions
# =============================================================================
# The level's script sets regions (name to registers) and region_clock (name
# to the ungated clock net that its spare flops take).
source $::env(SPARE_REGIONS)

set assigned 0
dict for {region members} $regions {
    incr assigned [llength $members]
}
if {$assigned != [llength $registers]} {
    error "regions hold $assigned of [llength $registers] registers"
}

# =============================================================================
# Set count
# =============================================================================
# Each region starts with one set. While a register lies farther than the
# radius from every target, less a guard for a set's spread once legalized,
# its region takes one more set. Regions overlap, so the test runs over all
# targets. Sets up to the area share then go to the regions with the most
# registers per set.
set spread_guard 3.0
set budget [expr {round($::env(SPARE_SHARE) / 100.0 * $cell_area / $set_area)}]

proc mean_point {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc nearest_index {point centres} {
    set best 0
    set best_distance ""
    set index 0
    foreach centre $centres {
        set distance [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list $best $best_distance]
}

proc worst_reach {points centres} {
    set worst 0.0
    foreach point $points {
        set worst [expr {max($worst, [lindex [nearest_index $point $centres] 1])}]
    }
    return $worst
}

# k-means from two starts, runs of equal count and spans of equal length
# along the region's longer side, of which the one with the shorter worst
# reach is kept
proc cluster {points count} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set low [lindex $sorted 0 $axis]
    set span [expr {[lindex $sorted end $axis] - $low}]
    set by_count {}
    set by_span {}
    for {set index 0} {$index < $count} {incr index} {
        set run [lrange $sorted [expr {$index * [llength $sorted] / $count}] \
                     [expr {($index + 1) * [llength $sorted] / $count - 1}]]
        lappend by_count [mean_point [expr {[llength $run] ? $run : [list [lindex $sorted 0]]}]]
        set point [mean_point $points]
        lset point $axis [expr {$low + $span * ($index + 0.5) / $count}]
        lappend by_span $point
    }
    set best ""
    foreach centres [list $by_count $by_span] {
        for {set round 0} {$round < 30} {incr round} {
            set members {}
            foreach point $points {
                dict lappend members [lindex [nearest_index $point $centres] 0] $point
            }
            set moved {}
            set index 0
            foreach centre $centres {
                lappend moved [expr {[dict exists $members $index] ? [mean_point [dict get $members $index]] : $centre}]
                incr index
            }
            if {$moved eq $centres} break
            set centres $moved
        }
        set worst [worst_reach $points $centres]
        if {$best eq "" || $worst < [lindex $best 0]} {
            set best [list $worst $centres]
        }
    }
    return [lindex $best 1]
}

set counts {}
set targets {}
set region_points {}
dict for {region members} $regions {
    dict set counts $region 1
    dict set region_points $region [lmap inst $members {centre $inst}]
    dict set targets $region [cluster [dict get $region_points $region] 1]
}

while 1 {
    set centres [concat {*}[dict values $targets]]
    set worst [list 0.0 ""]
    dict for {region points} $region_points {
        foreach point $points {
            set distance [lindex [nearest_index $point $centres] 1]
            if {$distance > [lindex $worst 0]} {
                set worst [list $distance $region]
            }
        }
    }
    if {[lindex $worst 0] <= $radius - $spread_guard} break
    set region [lindex $worst 1]
    if {[dict get $counts $region] >= [llength [dict get $region_points $region]]} {
        error "spare region $region cannot be covered"
    }
    dict incr counts $region
    dict set targets $region [cluster [dict get $region_points $region] [dict get $counts $region]]
}
set coverage_sets 0
dict for {region count} $counts {
    incr coverage_sets $count
}

set total $coverage_sets
while {$total < $budget} {
    set best ""
    dict for {region count} $counts {
        set load [expr {double([llength [dict get $region_points $region]]) / $count}]
        if {$best eq "" || $load > [lindex $best 0]} {
            set best [list $load $region]
        }
    }
    set region [lindex $best 1]
    dict incr counts $region
    dict set targets $region [cluster [dict get $region_points $region] [dict get $counts $region]]
    incr total
}

# =============================================================================
# Sets
# =============================================================================
# Nearest register of the region gives the scan enable net, so the flop joins
# the enable tree where it is.
proc nearest_register {members x y} {
    set best ""
    foreach inst $members {
        lassign [centre $inst] rx ry
        set distance [expr {hypot($x - $rx, $y - $ry)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    return [lindex $best 1]
}

set spares {}
set tie_nets {}
dict for {region centres} $targets {
    set index 0
    foreach centre $centres {
        lassign $centre x y
        set prefix spare_${region}_$index
        set low [odb::dbNet_create $block ${prefix}_lo]
        set high [odb::dbNet_create $block ${prefix}_hi]
        lappend tie_nets $low $high
        set left [expr {int($x * $units - $set_width / 2)}]
        foreach {cell master_name tie} $set_cells {
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$cell]
            $inst setOrient R0
            $inst setLocation $left [expr {int($y * $units)}]
            $inst setPlacementStatus PLACED
            incr left [$master getWidth]
            dict set spares [$inst getName] [list $prefix $region $tie $centre]

            set tie_net [expr {$tie eq "hi" ? $high : $low}]
            if {$cell eq "tielo"} {
                [$inst findITerm L] connect $low
            } elseif {$cell eq "tiehi"} {
                [$inst findITerm H] connect $high
            } elseif {$cell eq "flop"} {
                set neighbour [nearest_register [dict get $regions $region] $x $y]
                [$inst findITerm D] connect $low
                [$inst findITerm CLK] connect [dict get $region_clock $region]
                [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
            }
        }
        incr index
    }
}
global_connect

# =============================================================================
# Legalization
# =============================================================================
# Every other cell is held FIRM for one detailed placement, so that only the
# spares move to free sites.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $spares [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# The sets stay FIRM, which detailed_placement treats as fixed, so that later
# stages legalize around them. The flops keep dont_touch off, because the tree
# builder must connect their clock pins (ODB-0370).
dict for {name entry} $spares {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    if {![string match *_flop $name]} {
        $inst setDoNotTouch 1
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
check_placement -verbose
check_supplies

# =============================================================================
# Coverage
# =============================================================================
# A register's reach is the distance to the farthest cell of its nearest set.
set set_points {}
set displacement 0.0
dict for {name entry} $spares {
    lassign $entry prefix region tie target
    set point [centre [$block findInst $name]]
    dict lappend set_points $prefix $point
    set displacement [expr {max($displacement, hypot([lindex $point 0] - [lindex $target 0], \
                                                     [lindex $point 1] - [lindex $target 1]))}]
}

set worst [list 0.0 none]
foreach inst $registers {
    lassign [centre $inst] x y
    set best ""
    dict for {prefix points} $set_points {
        set far 0.0
        foreach point $points {
            set far [expr {max($far, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
        }
        if {$best eq "" || $far < $best} {
            set best $far
        }
    }
    if {$best > [lindex $worst 0]} {
        set worst [list $best [$inst getName]]
    }
}

# =============================================================================
# Report and insertion record
# =============================================================================
set spare_count [dict size $spares]
set set_count [dict size $set_points]
note [format "%-23s %d registers, %.1f um2 of standard cells" "level" [llength $registers] $cell_area]
dict for {region centres} $targets {
    note [format "region %-16s %5d registers  %2d sets  %s" $region \
        [llength [dict get $regions $region]] [llength $centres] [[dict get $region_clock $region] getName]]
}
note [format "%-23s %d sets of %d cells, %d cells (radius alone %d sets, area share %d)" "spares" \
    $set_count [expr {[llength $set_cells] / 3}] $spare_count $coverage_sets $budget]
note [format "%-23s %.1f um2, %.2f %% of the standard cells" "spare area" \
    [expr {$set_count * $set_area}] [expr {100.0 * $set_count * $set_area / $cell_area}]]
note [format "%-23s %.1f um" "largest move to a site" $displacement]
note [format "%-23s %.1f um (%s), limit %s um" "worst register reach" {*}$worst $radius]

set record [open $build/reports/spare_cells.rpt w]
puts $record "# spare cells of $design at insertion"
puts $record "design  $design"
puts $record "radius  $radius"
puts $record ""
puts $record [format "%-22s  %-8s  %-30s  %-22s  %9s  %9s  %-6s  %-3s  %s" \
    set region instance master x y orient tie clock]
foreach name [lsort -dictionary [dict keys $spares]] {
    lassign [dict get $spares $name] prefix region tie
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set clock [expr {[string match *_flop $name] ? [[lindex [[dict get $region_clock $region] getBTerms] 0] getName] : "-"}]
    puts $record [format "%-22s  %-8s  %-30s  %-22s  %9d  %9d  %-6s  %-3s  %s" \
        $prefix $region $name [[$inst getMaster] getName] $x $y [$inst getOrient] $tie $clock]
}
close $record
note "insertion record        $build/reports/spare_cells.rpt (x and y in database units)"

if {[lindex $worst 0] > $radius} {
    error "register [lindex $worst 1] is [format %.1f [lindex $worst 0]] um from the nearest spare set, over $radius um"
}

write_stage
close $report_file

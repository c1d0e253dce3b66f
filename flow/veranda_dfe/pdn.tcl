# -----------------------------------------------------------------------------
# pdn.tcl : top power mesh, tile drops and SRAM grids
# -----------------------------------------------------------------------------
source flow/scripts/common.tcl

read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# =============================================================================
# Standard-cell grid and mesh
# =============================================================================
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps are the top's supply pins, and the bumps land on them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(STRAP_WIDTH) \
    -spacing $::env(STRAP_SPACING) -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)

# Stacked vias from M5 straight to a wide M8 strap leave M6 pads as tall as
# the strap, over the deck's 640 nm limit, so M6 and M7 carry straps of their
# own at the widest legal width.
proc mesh_layer {layer width pitch} {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
        -spacing [expr {$pitch / 2.0 - $width}] -offset $::env(MESH_OFFSET)
}
mesh_layer M6 $::env(UPPER_STRAP_WIDTH) $::env(UPPER_STRAP_PITCH)
mesh_layer M7 $::env(UPPER_STRAP_WIDTH) $::env(UPPER_STRAP_PITCH)
mesh_layer M8 $::env(MESH_WIDTH) $::env(MESH_PITCH)
mesh_layer M9 $::env(MESH_WIDTH) $::env(MESH_PITCH)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V7 cuts 34 nm apart where the deck wants 45, and its
# M8 to M9 arrays fail the GDS wire check, so these get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(UPPER_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $::env(UPPER_CUT_PITCH)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(M8_M9_CUT_PITCH)

# =============================================================================
# Macro grids
# =============================================================================
# The tiles' M5 straps are their supply pins, and the M6 straps cross them.
define_pdn_grid -name tiles -macro -cells $::env(TILE_MASTER) -voltage_domains CORE \
    -halo $::env(MACRO_HALO)
add_pdn_connect -grid tiles -layers {M5 M6}

# The SRAMs' supply pins run across them on M4. Each SRAM draws about a
# tile's current density six times over, so wide M5 straps cross them at
# half the core pitch.
define_pdn_grid -name srams -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
    -halo $::env(MACRO_HALO)
add_pdn_stripe -grid srams -layer M5 -width $::env(SRAM_STRAP_WIDTH) \
    -spacing [expr {$::env(SRAM_STRAP_PITCH) / 2.0 - $::env(SRAM_STRAP_WIDTH)}] \
    -pitch $::env(SRAM_STRAP_PITCH) -offset $::env(SRAM_STRAP_OFFSET)
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
global_connect

# =============================================================================
# Checks
# =============================================================================
# M8 and M9 carry no resistance in the platform, which stops the drop
# analysis (PSM-0021), so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

# Every macro carries vias of both supplies over its own area
set unreached 0
foreach name {VDD VSS} {
    set vias_of($name) {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias_of($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    foreach name {VDD VSS} {
        set reached 0
        foreach via $vias_of($name) {
            lassign $via x0 y0 x1 y1
            if {$x0 >= [$bbox xMin] && $x1 <= [$bbox xMax] && $y0 >= [$bbox yMin] && $y1 <= [$bbox yMax]} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            note "error: [$inst getName] has no via on $name"
            incr unreached
        }
    }
}
if {$unreached} {
    error "$unreached macro supplies are not reached by the grid"
}
note "macro supplies          every tile and SRAM reached on VDD and VSS"

# =============================================================================
# Report
# =============================================================================
proc um {value} {
    return [expr {$value / double($::microns)}]
}

set shapes {}
set m9 {}
set vias 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                incr vias
                continue
            }
            set layer [[$box getTechLayer] getName]
            dict incr shapes $layer
            if {$layer eq "M9"} {
                dict lappend m9 $name [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
dict for {layer count} $shapes {
    note [format "%-23s %d shapes" $layer $count]
}
note [format "%-23s %d" "vias" $vias]
note "mesh                    M6 and M7 $::env(UPPER_STRAP_WIDTH) um, M8 and M9 $::env(MESH_WIDTH) um, each net every $::env(MESH_PITCH) um"

# Bumps every BUMP_PITCH for each rail in both directions, the two rails
# alternating along each row. A bump is a pad of BUMP_SIZE, and it feeds
# every strap of its net under the pad at three points.
set bump_pitch $::env(BUMP_PITCH)
set bump_size  $::env(BUMP_SIZE)
set half_pad   [expr {$bump_size / 2.0}]
set width_um   [um [$die xMax]]
set height_um  [um [$die yMax]]
array set sources {}
array set bumps {VDD 0 VSS 0}
for {set y $::env(BUMP_OFFSET_Y)} {$y + $half_pad <= $height_um} {set y [expr {$y + $bump_pitch}]} {
    set column 0
    for {set x $::env(BUMP_OFFSET_X)} {$x + $half_pad <= $width_um} {set x [expr {$x + $bump_pitch / 2.0}]} {
        set name [lindex {VDD VSS} [expr {$column % 2}]]
        incr column
        set fed 0
        foreach strap [lsort -integer -unique [dict get $m9 $name]] {
            set strap_x [um $strap]
            if {abs($strap_x - $x) > $half_pad} continue
            foreach dy [list [expr {2 - $half_pad}] 0 [expr {$half_pad - 2}]] {
                set point_y [expr {$y + $dy}]
                if {$point_y < 1 || $point_y > $height_um - 1} continue
                lappend sources($name) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                incr fed
            }
        }
        if {!$fed} {
            error "bump at ($x, $y) um has no $name strap under it"
        }
        incr bumps($name)
    }
}
foreach name {VDD VSS} {
    note [format "%-23s %d bumps, %d feed points" "bumps $name" $bumps($name) [llength $sources($name)]]
}
set handle [open $build/reports/power_sources.toml w]
puts $handle "# Bump feed points of veranda_dfe, generated by flow/veranda_dfe/pdn.tcl"
puts $handle "\[power\]"
foreach name {VDD VSS} {
    puts $handle "sources.$name = \[[join $sources($name) {, }]\]"
}
close $handle
note "feed points             $build/reports/power_sources.toml"

write_stage

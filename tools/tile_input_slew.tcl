# -----------------------------------------------------------------------------
# tile_input_slew.tcl : slew at every tile input of the top, with its driver
# -----------------------------------------------------------------------------
# A report, not a check: it lists each data input pin of every tile with its
# slew at SS, the cell that drives it and the worst slew at that cell's
# inputs, and sums them up. It reads the top's sign-off layout and SS
# extraction, so it runs after the top's sign-off run.
# Usage, from the repository root:
#   openroad -no_init -exit tools/tile_input_slew.tcl
# Settings (environment): BUILD (default build), OUT (default
# build/timing/tile_input_slew.tsv).
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out_file [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/timing/tile_input_slew.tsv"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set nldm $flow_home/platforms/asap7/lib/NLDM

set inputs [list $build/signoff/veranda_dfe/layout/final.odb \
                $build/signoff/veranda_dfe/parasitics/SS.spef \
                $build/dfe_lane/views/dfe_lane_SS.lib $nldm/fakeregfile_64x64.lib \
                constraints/veranda_dfe.sdc]
foreach {lib date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {RVT LVT SLVT} {
        set found [glob -nocomplain $nldm/asap7sc7p5t_${lib}_${flavour}_SS_nldm_${date}.lib*]
        if {[llength $found] != 1} {
            puts "tile_input_slew: FAIL, no single Liberty file for $lib $flavour"
            exit 1
        }
        lappend inputs [lindex $found 0]
    }
}
foreach file $inputs {
    if {![file exists $file]} {
        puts "tile_input_slew: FAIL, $file is missing"
        exit 1
    }
}

suppress_message STA 1212
foreach file [lrange $inputs 2 end] {
    if {[string match *.lib* $file]} {
        read_liberty $file
    }
}
read_db [lindex $inputs 0]
read_spef [lindex $inputs 1]
set ::clock_tree_built 1
read_sdc constraints/veranda_dfe.sdc

# =============================================================================
# Pins
# =============================================================================
set rows {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == dfe_lane"] \
                 -filter "direction == input"] {
    if {[regexp {/rx_clk$} [get_full_name $pin]]} continue
    set slew [get_property $pin slew_max]
    set driver ""
    foreach candidate [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] \
                           -filter "direction == output"] {
        set driver $candidate
    }
    if {$driver eq ""} {
        lappend rows [list [get_full_name $pin] $slew port - 0]
        continue
    }
    set cell [get_cells -of_objects $driver]
    set before 0
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set value [get_property $input slew_max]
        if {$value ne "" && $value > $before} {
            set before $value
        }
    }
    lappend rows [list [get_full_name $pin] $slew [get_full_name $driver] \
                      [get_property $cell ref_name] $before]
}
if {![llength $rows]} {
    puts "tile_input_slew: FAIL, no tile input found"
    exit 1
}
set rows [lsort -real -decreasing -index 1 $rows]

file mkdir [file dirname $out_file]
set out [open $out_file w]
puts $out "# written by tools/tile_input_slew.tcl from [lindex $inputs 0]: pin, slew ps (SS), driver, driver cell, worst driver input slew ps"
foreach row $rows {
    puts $out [join $row \t]
}
close $out

# =============================================================================
# Summary
# =============================================================================
set over35 0
set over30 0
set inverter_pin 0.0
set inverter_input 0.0
set inverters 0
foreach row $rows {
    lassign $row name slew driver master before
    if {$slew > 35.0} { incr over35 }
    if {$slew > 30.0} { incr over30 }
    if {[string match INVx1_* $master]} {
        incr inverters
        set inverter_pin [expr {max($inverter_pin, $slew)}]
        set inverter_input [expr {max($inverter_input, $before)}]
    }
}
lassign [lindex $rows 0] name slew
puts [format "tile inputs             %d, worst %.1f ps at %s" [llength $rows] $slew $name]
puts [format "over 35 ps, over 30 ps  %d, %d" $over35 $over30]
puts [format "INVx1 drivers           %d pins, worst %.1f ps, worst input %.1f ps" \
          $inverters $inverter_pin $inverter_input]
puts "table                   $out_file"

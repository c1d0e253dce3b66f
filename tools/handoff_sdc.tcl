# -----------------------------------------------------------------------------
# handoff_sdc.tcl : one timer session on the hand-off layout
# -----------------------------------------------------------------------------
source $::env(TIMING_JOB)
file mkdir $job(out)

proc slack_ps {pin side edge} {
    set value [get_property $pin slack_${side}_$edge]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        return none
    }
    return [format %.4f $value]
}

# The SPEF names a flat layout's slashes in its own way, so each reader is
# told the divider that the file declares.
proc read_parasitics {} {
    if {$::job(spef) eq ""} {
        return
    }
    set handle [open $::job(spef)]
    set divider /
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $handle
    sta::set_path_divider $divider
    read_spef $::job(spef)
    sta::set_path_divider /
}

# =============================================================================
# Libraries and layout
# =============================================================================
suppress_msg 1212
foreach library $job(libs) {
    read_liberty $library
}
if {$job(reader) eq "odb"} {
    read_db $job(odb)
} else {
    read_verilog $job(netlist)
    link_design $job(top)
}
read_parasitics

# =============================================================================
# Constraints
# =============================================================================
# The sign-off reading: helper, mode variables, the tree built, no latency
# on a pin and no load on a supply port, then propagated clocks.
if {$job(helper) ne ""} {
    source $job(helper)
    set ::clock_tree_built 1
    rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
    proc ::sta::set_clock_latency_cmd {clock pin args} {
        if {$pin eq "NULL"} {
            real_clock_latency_cmd $clock $pin {*}$args
        }
    }
    foreach command {port_ext_pin_cap port_ext_wire_cap} {
        rename ::sta::set_$command ::sta::real_$command
        proc ::sta::set_$command {port args} [format {
            if {[port_direction $port] ni {power ground}} {
                real_%s $port {*}$args
            }
        } $command]
    }
    foreach {name value} [list SIGNOFF_MODE $job(mode) SIGNOFF_CORNER $job(corner) SIGNOFF_ROLE $job(role)] {
        set ::$name $value
        set ::env($name) $value
    }
}

set here [pwd]
cd $job(root)
foreach sdc $job(sdc) {
    source $sdc
}
cd $here

if {$job(helper) ne ""} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load set after the helper's arrival queries reaches the nets only once
# the SPEF is read again, as sign-off does.
if {$job(helper) ne ""} {
    read_parasitics
}

# =============================================================================
# Results
# =============================================================================
if {$job(write) ne ""} {
    write_sdc -no_timestamp $job(write)
}

sta::worst_slack_cmd max
set handle [open $job(out)/ports.tsv w]
puts $handle "# ports"
foreach port [concat [all_inputs] [all_outputs]] {
    set direction [get_property $port direction]
    if {$direction in {power ground}} {
        continue
    }
    set pin [sta::get_port_pin $port]
    set row [list [get_full_name $port] $direction]
    foreach side {max min} {
        foreach edge {rise fall} {
            lappend row [slack_ps $pin $side $edge]
        }
    }
    puts $handle [join $row \t]
}
puts $handle "# end"
close $handle

puts "timing session complete"

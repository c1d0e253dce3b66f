# -----------------------------------------------------------------------------
# synth.tcl : top synthesis with the tile and SRAM as black boxes
# -----------------------------------------------------------------------------
yosys -import

# =============================================================================
# Black boxes
# =============================================================================
# The tile and the SRAM come from their Liberty views only. read_slang takes
# any module already in the design as an instantiable black box, so the
# tile's RTL is never elaborated here.
set macros {}
foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib $lib
}
foreach module [tee -q -s result.string select -list-mod =A:blackbox] {
    if {![string match *_ASAP7_75t_* $module]} {
        lappend macros [string trimleft $module \\]
    }
}
log "black boxes: $macros"

# =============================================================================
# Per-lane registers
# =============================================================================
# The eight tile reset registers and the eighteen core reset fan-out
# registers each share their input within their kind, and opt_merge would
# leave one of them to drive every region, which no placement can time. They
# are marked keep as soon as the RTL is read, and synthesis stops unless both
# kinds are found.
rename read_slang read_slang_rtl
proc read_slang {args} {
    read_slang_rtl {*}$args
    setattr -set keep 1 ffe_feeder*/w:lane_rst_n %ci1 ffe_feeder*/t:*dff* %i
    setattr -set keep 1 reset_fanout*/t:*dff*
    set tile [llength [tee -q -s result.string select -list ffe_feeder*/a:keep]]
    set fanout [llength [tee -q -s result.string select -list reset_fanout*/a:keep]]
    log "kept apart: $tile tile reset register(s) and $fanout fan-out register(s) per module"
    if {!$tile || !$fanout} {
        error "keep: tile reset or reset fan-out register not found"
    }
}

# =============================================================================
# Shared synthesis
# =============================================================================
# The shared report counts every cell without a Vt suffix as unmapped and
# fails on it. Only the black boxes may be named there.
set failed [catch {source flow/scripts/synth.tcl} message]
set lines {}
set unmapped {}
if {[file exists $::env(STAGE_REPORT)]} {
    set handle [open $::env(STAGE_REPORT)]
    foreach line [split [string trimright [read $handle]] \n] {
        if {[regexp {^unmapped\s+(.*)$} $line -> names]} {
            set unmapped $names
        } else {
            lappend lines $line
        }
    }
    close $handle
}
if {$failed && (![llength $unmapped] || [llength [lsort -unique [concat $unmapped $macros]]] != [llength $macros])} {
    error "synthesis failed: $message"
}

# =============================================================================
# Report
# =============================================================================
foreach module $macros {
    regexp {\d+} [tee -q -s result.string select -count t:$module] count
    lappend lines [format "%-17s %s x%d (black box)" macro $module $count]
}
set handle [open $::env(STAGE_REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# -----------------------------------------------------------------------------
# finish.tcl : filler, final database, netlist and GDS
# -----------------------------------------------------------------------------
# A level with macros sets STAGE_COMMON to its own setup, which reads their
# views.
source [expr {[info exists ::env(STAGE_COMMON)] ? $::env(STAGE_COMMON) : "flow/scripts/common.tcl"}]
source flow/scripts/measure.tcl

read_db $::env(STAGE_INPUT)

# =============================================================================
# Filler
# =============================================================================
# Every row is filled, so that every n-well reaches a tap.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

set block [ord::get_db_block]
set row_sites 0
foreach row [$block getRows] {
    incr row_sites [$row getSiteCount]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set filled 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    incr filled [expr {[[$inst getMaster] getWidth] / $site_width}]
}
note [format "rows                    %d sites, %d covered by cells, taps and filler" $row_sites $filled]
if {$filled != $row_sites} {
    error "[expr {$row_sites - $filled}] row sites left empty"
}
note_cells

# =============================================================================
# Final views of the layout
# =============================================================================
set final [file rootname $::env(STAGE_OUTPUT)]
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_R] $final.v

# =============================================================================
# GDS
# =============================================================================
# The platform's .lyt names its technology LEF relative to the DEF's folder,
# and a DEF streamed from elsewhere loses its vias with a warning only. A
# run-time copy names every LEF by its full path.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $::env(VT) {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
if {[info exists ::env(MACRO_LEFS)]} {
    lappend lef_files {*}$::env(MACRO_LEFS)
    lappend gds_files {*}$::env(MACRO_GDS)
}
# A macro with an abstract only, such as the SRAM, may stay an empty cell.
set empty_cells [expr {[info exists ::env(EMPTY_CELLS)] ? $::env(EMPTY_CELLS) : ""}]
set handle [open $platform/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set entries [join [lmap lef $lef_files {string cat "<lef-files>$lef</lef-files>"}] "\n   "]
regsub {<lef-files>[^<]*</lef-files>} $technology $entries technology
regsub {<base-path>[^<]*</base-path>} $technology "<base-path>$platform/KLayout/</base-path>" technology
file mkdir $build/klayout
set lyt $build/klayout/asap7.lyt
set handle [open $lyt w]
puts -nonewline $handle $technology
close $handle

exec klayout -zz -rd tech_file=$lyt -rd in_def=$final.def -rd design_name=$design \
    -rd in_files=[join $gds_files " "] -rd out_file=$final.gds -rd empty_cells=$empty_cells \
    -r flow/scripts/stream.py >& $build/logs/6_final_stream.log
set handle [open $build/logs/6_final_stream.log]
foreach line [split [read $handle] \n] {
    if {[string match stream:* $line]} {
        note $line
    }
}
close $handle
close $report_file

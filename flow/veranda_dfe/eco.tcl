# -----------------------------------------------------------------------------
# eco.tcl : top's SRAM feed flavours, then setup repair
# -----------------------------------------------------------------------------
set build $::env(BUILD_DIR)
set feed_db $build/5_eco_sram.odb
set feed_spef $build/5_eco_sram.spef
set feed_report $build/reports/5_eco_sram.rpt
file delete -force $feed_db $feed_report

# =============================================================================
# SRAM feed flavours
# =============================================================================
exec env EXTRACT_DB=$::env(STAGE_INPUT) EXTRACT_SPEF=$feed_spef \
    openroad -no_splash -no_init -exit flow/scripts/extract.tcl >& $build/logs/5_eco_sram_extract.log
exec python3 tools/check_log.py $build/logs/5_eco_sram_extract.log
exec env STAGE_OUTPUT=$feed_db STAGE_REPORT=$feed_report STAGE_SPEF=$feed_spef \
    openroad -no_splash -no_init -threads $::env(FLOW_THREADS) -exit flow/veranda_dfe/eco_sram.tcl \
    >& $build/logs/5_eco_sram.log
exec python3 tools/check_log.py $build/logs/5_eco_sram.log
if {![file exists $feed_db]} {
    error "SRAM feed flavours wrote no database"
}
set ::env(STAGE_INPUT) $feed_db

# =============================================================================
# Setup repair
# =============================================================================
source flow/scripts/eco.tcl

set handle [open $feed_report]
set feed_notes [read $handle]
close $handle
set handle [open $::env(STAGE_REPORT) a]
puts -nonewline $handle $feed_notes
close $handle

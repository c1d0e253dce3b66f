# -----------------------------------------------------------------------------
# clock_corner.tcl : port register arrivals at one corner
# -----------------------------------------------------------------------------
source flow/veranda_dfe/top_common.tcl
source flow/scripts/measure.tcl

read_clocked_stage
note_port_registers "corner session"
close $report_file

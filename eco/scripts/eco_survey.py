#!/usr/bin/env python3
# =============================================================================
# eco_survey.py : cell places and narrow nets of the start layout
# =============================================================================
import json
import os

import openroad

env = os.environ
tech = openroad.Tech()
design = openroad.Design(tech)


def tcl(command):
    """A Tcl command whose error stops the script; evalTclString only returns it."""
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_result]")
    result = design.evalTclString("set ::eco_result")
    if design.evalTclString("set ::eco_status") != "0":
        raise RuntimeError(f"Tcl error in '{command.strip()[:60]}': {result}")
    return result


def plain(name):
    return name.replace("\\", "").replace("/", ".")


# =============================================================================
# Start layout with its extracted parasitics
# =============================================================================
tcl(f"source {env['STAGE_COMMON']}")
tcl("source flow/scripts/measure.tcl")
tcl(f"read_clocked_stage {env['START_SPEF']}")
block = design.getBlock()
microns = block.getDbUnitsPerMicron()

# =============================================================================
# Places
# =============================================================================
places = {}
for inst in block.getInsts():
    box = inst.getBBox()
    places[plain(inst.getName())] = [round((box.xMin() + box.xMax()) / 2 / microns, 3),
                                     round((box.yMin() + box.yMax()) / 2 / microns, 3)]
with open(env["SURVEY_PLACES"], "w") as handle:
    json.dump(places, handle, sort_keys=True)

# =============================================================================
# Narrow nets
# =============================================================================
# A new load slows its net, so nets on setup paths at SS with less than
# SLACK_FLOOR ps take none. The session's time unit is the picosecond of the
# cell libraries.
tcl(f"""
set ::narrow_nets {{}}
foreach path_end [find_timing_paths -path_delay max -corner SS -slack_max {env['SLACK_FLOOR']} \\
                      -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint] {{
    foreach pin [[$path_end path] pins] {{
        set net [get_nets -quiet -of_objects $pin]
        if {{$net ne "" && $net ne "NULL"}} {{
            lappend ::narrow_nets [get_full_name $net]
        }}
    }}
}}
set ::narrow_nets [lsort -unique $::narrow_nets]
note "narrow nets             [llength $::narrow_nets] below {env['SLACK_FLOOR']} ps at SS"
""")
names = tcl("join $::narrow_nets \\n")
with open(env["SURVEY_AVOID"], "w") as handle:
    handle.write(f"# nets on setup paths with less than {env['SLACK_FLOOR']} ps at SS\n")
    for name in names.split("\n"):
        if name:
            handle.write(plain(name) + "\n")
tcl("note \"places                  [llength [[ord::get_db_block] getInsts]] cells\"")
tcl("close $::report_file")

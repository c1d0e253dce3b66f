#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scan_enable_timed.sh : shift mode times the scan enable network
# -----------------------------------------------------------------------------
# Usage: tests/constraints/scan_enable_timed.sh [SDC_DIR] [WORK]
#
# Reads the netlist of each level in OpenSTA with the sign-off SDC from
# SDC_DIR (default constraints), once in func and once in shift. The shift
# reading must time scan_en to the scan enable of every clock gate and scan
# flop, and the func reading must hold it at 0. SCAN_ENABLE_LEVELS (lane top),
# SCAN_ENABLE_LANE_NETLIST, SCAN_ENABLE_TOP_NETLIST and SCAN_ENABLE_TILE_VIEWS
# select the inputs, and a netlist may also be given as a database (.odb).
set -u
cd "$(dirname "$0")/../.."

sdc_dir=${1:-constraints}
work=$(realpath -m "${2:-build/tests/scan_enable_timed}")
levels=${SCAN_ENABLE_LEVELS:-lane top}
lane_netlist=${SCAN_ENABLE_LANE_NETLIST:-build/dfe_lane/3_place.odb}
top_netlist=${SCAN_ENABLE_TOP_NETLIST:-build/veranda_dfe/3_place.odb}
tile_views=${SCAN_ENABLE_TILE_VIEWS:-build/dfe_lane/views}
sram_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
result=tests/constraints/scan_enable_timed.log

fail() {
  echo "scan_enable_timed: FAIL, $1"
  exit 1
}

command -v sta > /dev/null || fail "sta is not on the path"
[ -n "$levels" ] || fail "SCAN_ENABLE_LEVELS is empty"
files=()
for level in $levels; do
  case $level in
    lane) files+=("$sdc_dir/dfe_lane.sdc" "$lane_netlist") ;;
    top)  files+=("$sdc_dir/veranda_dfe.sdc" "$top_netlist" "$tile_views/dfe_lane_SS.lib"
                  "$tile_views/dfe_lane_FF.lib" "$sram_lib") ;;
    *)    fail "unknown level '$level' in SCAN_ENABLE_LEVELS" ;;
  esac
done
for file in "${files[@]}"; do
  [ -s "$file" ] || fail "$file is missing"
done
rm -rf "$work"
mkdir -p "$work"

# =============================================================================
# Libraries and netlists
# =============================================================================
# The cell libraries are the run-time copies of the project's timing checks,
# whose clock gates keep their falling arc under case analysis.
for corner in SS FF; do
  python3 -c '
import sys
sys.path.insert(0, "tools")
from timing_common import cell_libraries
print(" ".join(str(path) for path in cell_libraries(sys.argv[1], sys.argv[2])))
' "$work" $corner > "$work/cells_$corner.txt" || fail "no $corner cell libraries"
  [ -s "$work/cells_$corner.txt" ] || fail "no $corner cell libraries"
done

# The SRAM has a typical view only, read at both corners. OpenSTA keeps one
# library of a name, so the FF corner reads a renamed copy.
sed '1s/^library *( *fakeregfile_64x64 *)/library (fakeregfile_64x64_FF)/' "$sram_lib" \
  > "$work/lib/fakeregfile_64x64_FF.lib"
grep -q '^library (fakeregfile_64x64_FF)' "$work/lib/fakeregfile_64x64_FF.lib" \
  || fail "SRAM library not renamed for FF"

# A database is read as a netlist written without its taps and filler.
verilog_of() {
  local source=$1 design=$2
  if [[ $source != *.odb ]]; then
    verilog=$(realpath "$source")
    return
  fi
  command -v "${OPENROAD:-openroad}" > /dev/null || fail "openroad is not on the path"
  cat > "$work/netlist_$design.tcl" <<EOF
read_db $(realpath "$source")
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $work/$design.v
EOF
  timeout 600 "${OPENROAD:-openroad}" -no_init -no_splash -threads 1 -exit "$work/netlist_$design.tcl" \
    > "$work/netlist_$design.log" 2>&1 || fail "no netlist written from $source (see $work/netlist_$design.log)"
  [ -s "$work/$design.v" ] || fail "no netlist written from $source"
  verilog=$work/$design.v
}
for level in $levels; do
  if [ "$level" = lane ]; then
    verilog_of "$lane_netlist" dfe_lane
    lane_verilog=$verilog
  else
    verilog_of "$top_netlist" veranda_dfe
    top_verilog=$verilog
  fi
done

# =============================================================================
# Session
# =============================================================================
cat > "$work/session.tcl" <<'EOF'
suppress_msg 1212 1111
define_corners ss ff
foreach library $::env(SCAN_SS_LIBS) {
    read_liberty -corner ss $library
}
foreach library $::env(SCAN_FF_LIBS) {
    read_liberty -corner ff $library
}
read_verilog $::env(SCAN_NETLIST)
link_design $::env(SCAN_DESIGN)
set ::SIGNOFF_MODE $::env(SCAN_MODE)
if {[catch {source $::env(SCAN_SDC)} message]} {
    puts "constraints stopped: $message"
    exit 1
}

proc load_count {port} {
    set count 0
    foreach pin [get_fanout -from $port -pin_levels 1 -flat] {
        if {[get_full_name $pin] ne [get_full_name $port]} {
            incr count
        }
    }
    return $count
}

# Test ports
foreach name {scan_en test_mode} {
    set port [get_ports $name]
    set pin [sta::get_port_pin $port]
    puts "port $name: case [sta::pin_case_logic_value $pin] value [sta::pin_sim_logic_value $pin] loads [load_count $port]"
}

# Scan enable pins by kind
set kinds {
    gate {ref_name =~ ICG*}        SE
    flop {ref_name =~ SDF*}        SE
    tile {ref_name == dfe_lane}    scan_en
}
set scan_en [get_ports scan_en]
foreach {kind filter pin_name} $kinds {
    set pins {}
    foreach cell [get_cells -hierarchical -quiet -filter $filter] {
        lappend pins [get_pins [get_full_name $cell]/$pin_name]
    }
    set line "kind $kind: pins [llength $pins]"
    foreach {side corner} {max ss min ff} {
        set reached {}
        set worst none
        if {[llength $pins]} {
            set paths [find_timing_paths -from $scan_en -to $pins -path_delay $side -corner $corner \
                           -group_path_count [llength $pins] -endpoint_path_count 1]
            foreach path $paths {
                set slack [get_property $path slack]
                if {![string is double -strict $slack] || abs($slack) > 1e9} {
                    continue
                }
                dict set reached [get_full_name [get_property $path endpoint]] 1
                if {$worst eq "none" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        if {$worst ne "none"} {
            set worst [format %.1f $worst]
        }
        append line " $side [dict size $reached] $worst"
    }
    puts $line
}

# Any path from scan_en, constrained or not
set count 0
foreach side {max min} {
    incr count [llength [find_timing_paths -from $scan_en -path_delay $side -unconstrained \
                             -group_path_count 1 -endpoint_path_count 1]]
}
puts "paths from scan_en: $count"
exit 0
EOF

# =============================================================================
# Readings
# =============================================================================
readings=()
for level in $levels; do
  for mode in func shift; do
    readings+=("$level|$mode")
  done
done

port_field() {
  sed -n "s/^port $1: case \([01X]\) value \([01X]\) loads \([0-9]*\)$/\\$2/p" "$log"
}
kind_field() {
  sed -n "s/^kind $1: pins \([0-9]*\) max \([0-9]*\) \(none\|-\?[0-9.]*\) min \([0-9]*\) \(none\|-\?[0-9.]*\)$/\\$2/p" "$log"
}

failures=0
lines=()
for reading in "${readings[@]}"; do
  IFS='|' read -r level mode <<< "$reading"
  log=$work/${level}_$mode.log

  # The top has no clock gate of its own. Its scan enable ends at the tiles'
  # scan_en pins and, from the floorplan on, at its own scan flops.
  ss_libs=$(cat "$work/cells_SS.txt")
  ff_libs=$(cat "$work/cells_FF.txt")
  if [ "$level" = lane ]; then
    design=dfe_lane
    netlist=$lane_verilog
    required=gate
  else
    design=veranda_dfe
    netlist=$top_verilog
    ss_libs+=" $(realpath "$tile_views/dfe_lane_SS.lib") $(realpath "$sram_lib")"
    ff_libs+=" $(realpath "$tile_views/dfe_lane_FF.lib") $work/lib/fakeregfile_64x64_FF.lib"
    required=tile
  fi
  env SCAN_SS_LIBS="$ss_libs" SCAN_FF_LIBS="$ff_libs" \
    SCAN_NETLIST="$netlist" SCAN_DESIGN=$design \
    SCAN_MODE=$mode SCAN_SDC="$(realpath "$sdc_dir/$design.sdc")" \
    timeout 1200 sta -no_init -no_splash -exit "$work/session.tcl" > "$log" 2>&1
  code=$?

  # Parsed figures
  enable_case=$(port_field scan_en 1)
  enable_value=$(port_field scan_en 2)
  test_value=$(port_field test_mode 2)
  test_loads=$(port_field test_mode 3)
  from_enable=$(sed -n 's/^paths from scan_en: \([0-9]*\)$/\1/p' "$log")
  stop=$(sed -n 's/^constraints stopped: //p' "$log")
  warnings=$(grep -c '^\(Warning\|Error\)' "$log")
  problems=()
  [ $code -eq 0 ] || problems+=("exit $code${stop:+, stopped: $stop}")
  [ "$warnings" -eq 0 ] || problems+=("$warnings warnings")
  for field in enable_case enable_value test_value test_loads from_enable; do
    [ -n "${!field}" ] || problems+=("no $field in the log")
  done

  # The tile's test_mode has no load and takes no case analysis, so a port
  # without load counts as held.
  expected_test=$([ "$mode" = shift ] && echo 1 || echo 0)
  if [ "$test_value" = X ] && [ "$test_loads" = 0 ]; then
    test_text="test_mode without load"
  elif [ -n "$test_value" ] && [ "$test_value" = "$expected_test" ]; then
    test_text="test_mode at $test_value"
  else
    test_text="test_mode ${test_value:-unread} with ${test_loads:-unread} loads"
    problems+=("test_mode not held at $expected_test")
  fi

  # scan_en
  kinds_text=""
  if [ "$mode" = func ]; then
    if [ "$enable_case" = 0 ] && [ "$enable_value" = 0 ] && [ "$from_enable" = 0 ]; then
      enable_text="scan_en at 0, no path"
    else
      enable_text="scan_en case ${enable_case:-?} value ${enable_value:-?}, ${from_enable:-?} paths"
      problems+=("scan_en not held at 0")
    fi
  else
    if [ "$enable_case" = X ] && [ "$enable_value" = X ]; then
      enable_text="scan_en free"
    else
      enable_text="scan_en case ${enable_case:-?} value ${enable_value:-?}"
      problems+=("scan_en under case analysis")
    fi
    required_pins=$(kind_field $required 1)
    [ "${required_pins:-0}" -gt 0 ] || problems+=("no $required pin found")
    for kind in gate flop tile; do
      pins=$(kind_field $kind 1)
      setup_reached=$(kind_field $kind 2)
      setup_worst=$(kind_field $kind 3)
      hold_reached=$(kind_field $kind 4)
      hold_worst=$(kind_field $kind 5)
      if [ -z "$pins" ]; then
        problems+=("no $kind figures in the log")
        continue
      fi
      [ "$pins" -gt 0 ] || continue
      kinds_text+=", ${kind}s $setup_reached/$hold_reached of $pins at $setup_worst/$hold_worst ps"
      [ "$setup_reached" = "$pins" ] || problems+=("setup reaches $setup_reached of $pins $kind pins")
      [ "$hold_reached" = "$pins" ] || problems+=("hold reaches $hold_reached of $pins $kind pins")
    done
  fi

  if [ ${#problems[@]} -eq 0 ]; then
    verdict=PASS
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  lines+=("$(printf '%-5s %-5s %-6s %s, %s%s' $verdict "$level" "$mode" "$enable_text" "$test_text" "$kinds_text")")
  for problem in "${problems[@]}"; do
    lines+=("                   $problem")
  done
done

# =============================================================================
# Result
# =============================================================================
# The log keeps one block for each constraint folder, so that a run on the
# old constraints leaves the block of the current ones in place.
label="sdc: $sdc_dir"
{
  echo "## $label"
  for level in $levels; do
    if [ "$level" = lane ]; then
      echo "# lane: $lane_netlist, sha256 $(sha256sum < "$lane_netlist" | cut -c1-16)"
      echo "# lane: $sdc_dir/dfe_lane.sdc, sha256 $(sha256sum < "$sdc_dir/dfe_lane.sdc" | cut -c1-16)"
    else
      echo "# top: $top_netlist, sha256 $(sha256sum < "$top_netlist" | cut -c1-16)"
      echo "# top: $tile_views/dfe_lane_SS.lib, sha256 $(sha256sum < "$tile_views/dfe_lane_SS.lib" | cut -c1-16)"
      echo "# top: $sdc_dir/veranda_dfe.sdc, sha256 $(sha256sum < "$sdc_dir/veranda_dfe.sdc" | cut -c1-16)"
    fi
  done
  printf '%s\n' "${lines[@]}"
  if [ $failures -ne 0 ]; then
    echo "scan_enable_timed: FAIL, $failures of ${#readings[@]} readings"
  else
    echo "scan_enable_timed: PASS, ${#readings[@]} of ${#readings[@]} readings"
  fi
} > "$work/block.txt"

{
  echo "# generated by tests/constraints/scan_enable_timed.sh with OpenSTA $(sta -version), one block per constraint folder"
  echo "# shift: pins reached by setup/hold paths from scan_en of all scan enable pins of a kind, and the worst"
  echo "# setup/hold slack, setup at SS and hold at FF with ideal clocks"
  if [ -f "$result" ]; then
    awk -v label="## $label" '
      /^## / { keep = ($0 != label) }
      /^## / || started { started = 1; if (keep) print }
    ' "$result"
  fi
  cat "$work/block.txt"
} > "$work/result.txt"
mv "$work/result.txt" "$result"
cat "$work/block.txt"
if [ $failures -ne 0 ]; then
  echo "scan_enable_timed: logs in $work"
  exit 1
fi

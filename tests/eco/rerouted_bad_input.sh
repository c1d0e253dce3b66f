#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# rerouted_bad_input.sh : the rerouted-net stop must fail on a missed net
# -----------------------------------------------------------------------------
# Usage: tests/eco/rerouted_bad_input.sh [FINAL_DEF [WORK_DIR]]
set -u
final=${1:-build/veranda_dfe/6_final.def}
work=${2:-build/eco_rerouted_bad_input}
python=${PYTHON:-python3}
rm -rf "$work"
mkdir -p "$work"
status=0

if [ ! -f "$final" ]; then
    echo "rerouted_bad_input: $final not found"
    echo "rerouted_bad_input: FAIL"
    exit 1
fi

run_check() {
    "$python" eco/scripts/rerouted_nets.py "$final" "$1" --changed "$2" --report "$work/$3.rpt" --strict
}

# =============================================================================
# Altered copy
# =============================================================================
# One wire segment is taken out of the first routed net with a plain name.
# The segment is a NEW statement that does not end the net.
awk -v named="$work/altered_net.txt" '
    /^NETS / { inside = 1 }
    /^END NETS/ { inside = 0 }
    inside && !done && $1 == "-" { net = ($2 ~ /\\/) ? "" : $2 }
    inside && !done && net != "" && $1 == "NEW" && $NF != ";" {
        print net > named
        done = 1
        next
    }
    { print }' "$final" > "$work/altered.def"
altered=$(cat "$work/altered_net.txt" 2>/dev/null)
if [ -z "$altered" ]; then
    echo "rerouted_bad_input: $final has no net whose wiring could be altered"
    echo "rerouted_bad_input: FAIL"
    exit 1
fi
: > "$work/none.txt"
echo "$altered" > "$work/altered.txt"

# =============================================================================
# Runs
# =============================================================================
echo "== $final against itself, no net listed"
run_check "$final" "$work/none.txt" unchanged
result=$?
echo "rerouted_nets exit $result"
[ "$result" -eq 0 ] || { echo "FAIL: an unchanged layout does not pass"; status=1; }

echo "== $altered altered, no net listed"
run_check "$work/altered.def" "$work/none.txt" unlisted 2>&1 | tee "$work/unlisted.log"
result=${PIPESTATUS[0]}
echo "rerouted_nets exit $result"
if [ "$result" -eq 0 ]; then
    echo "FAIL: a rerouted net outside the list passes"
    status=1
elif ! grep -qF "first $altered" "$work/unlisted.log"; then
    echo "FAIL: the stop does not name $altered"
    status=1
fi

echo "== $altered altered and listed"
run_check "$work/altered.def" "$work/altered.txt" listed
result=$?
echo "rerouted_nets exit $result"
[ "$result" -eq 0 ] || { echo "FAIL: a listed rerouted net does not pass"; status=1; }

rm -f "$work/altered.def"
echo "rerouted_bad_input: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# rerouted_bad_input.sh : the rerouted-net stop must fail on a missed net
# -----------------------------------------------------------------------------
# Usage: tests/eco/rerouted_bad_input.sh START_DEF FINAL_DEF CHANGED_NETS
set -u
start=$1
final=$2
changed=$3
work=build/eco_rerouted_bad_input
rm -rf "$work"
mkdir -p "$work"
status=0

# The ECO's own list passes
python3 eco/scripts/rerouted_nets.py "$start" "$final" --changed "$changed" \
    --report "$work/as_built.rpt" --strict
result=$?
echo "as built: exit $result"
[ "$result" -eq 0 ] || { echo "FAIL: the ECO's own list does not pass"; status=1; }

# The same layout with one changed net left out of the list must fail
dropped=$(grep -v '^spare_' "$changed" | head -n 1)
grep -vxF "$dropped" "$changed" > "$work/changed_short.txt"
python3 eco/scripts/rerouted_nets.py "$start" "$final" --changed "$work/changed_short.txt" \
    --report "$work/short.rpt" --strict
result=$?
echo "without $dropped: exit $result"
[ "$result" -ne 0 ] || { echo "FAIL: a rerouted net outside the list passed"; status=1; }

[ "$status" -eq 0 ] && echo "rerouted_bad_input: PASS" || echo "rerouted_bad_input: FAIL"
exit $status

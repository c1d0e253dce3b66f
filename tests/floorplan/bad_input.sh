#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bad_input.sh : lane slice check must fail on a spoiled database
# -----------------------------------------------------------------------------
# Usage: tests/floorplan/bad_input.sh [DATABASE [WORK_DIR]]
set -u
database=${1:-build/veranda_dfe/3_place.odb}
work=${2:-build/floorplan_bad_input}
openroad=${OPENROAD:-openroad}
mkdir -p "$work"
rm -f "$work"/neighbour.odb "$work"/west.odb "$work"/*.log
status=0

run_check() {
    timeout 600 "$openroad" -python -no_splash -threads 1 -exit tools/check_floorplan.py top-place "$1" 2>&1 \
        | grep -v '^\[WARNING ORD-0039\]' | tee "$2"
    return "${PIPESTATUS[0]}"
}

# Unchanged copy
echo "== $database as built"
run_check "$database" "$work/built.log"
result=$?
echo "check_floorplan exit $result"
[ "$result" -eq 0 ] || { echo "FAIL: the unchanged database does not pass"; status=1; }

# One register out of its slice each
for fault in neighbour west; do
    echo "== $fault"
    "$openroad" -python -no_splash -threads 1 -exit tests/floorplan/spoil.py \
        "$database" "$work/$fault.odb" "$fault" 2>&1 | grep -v '^\[WARNING ORD-0039\]' | tee "$work/$fault.spoil.log"
    moved=$(sed -n 's/^spoil: \([^ ]*\) moved .*/\1/p' "$work/$fault.spoil.log")
    if [ -z "$moved" ] || [ ! -f "$work/$fault.odb" ]; then
        echo "FAIL: no $fault copy written"
        status=1
        continue
    fi
    run_check "$work/$fault.odb" "$work/$fault.log"
    result=$?
    echo "check_floorplan exit $result"

    # Exit 1 is the check's own verdict. Anything else is a crash or timeout.
    [ "$result" -eq 1 ] || { echo "FAIL: the $fault copy does not fail cleanly"; status=1; }
    grep -qF "      $moved at x" "$work/$fault.log" \
        || { echo "FAIL: $moved not reported outside its slice"; status=1; }
done

# Database missing
echo "== no database"
run_check "$work/none.odb" "$work/none.log"
result=$?
echo "check_floorplan exit $result"
[ "$result" -ne 0 ] || { echo "FAIL: a missing database passes"; status=1; }

echo "bad_input: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status

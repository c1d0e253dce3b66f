#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bad_input.sh : check_spares must fail on a spoiled database
# -----------------------------------------------------------------------------
# Usage: tests/spares/bad_input.sh [BUILD_DIR [STAGE]]
set -u
build=${1:-build/dfe_lane}
stage=${2:-6_final}
openroad=${OPENROAD:-openroad}
work=build/spares_bad_input
rm -rf "$work"
mkdir -p "$work"
status=0

run_check() {
    timeout 600 "$openroad" -python -no_splash -threads 1 -exit tools/check_spares.py \
        "$1" "$build/reports/spare_cells.rpt" 2>&1 | grep -v '^\[WARNING ORD-0039\]'
    return "${PIPESTATUS[0]}"
}

# Unchanged copy
echo "== $build/$stage.odb as built"
run_check "$build/$stage.odb"
result=$?
echo "check_spares exit $result"
[ "$result" -eq 0 ] || { echo "FAIL: the unchanged database does not pass"; status=1; }

# One fault each
for fault in moved untied; do
    echo "== $fault"
    "$openroad" -python -no_splash -threads 1 -exit tests/spares/spoil.py \
        "$build/$stage.odb" "$work/$fault.odb" "$fault" 2>&1 | grep -v '^\[WARNING ORD-0039\]'
    run_check "$work/$fault.odb"
    result=$?
    echo "check_spares exit $result"
    [ "$result" -ne 0 ] || { echo "FAIL: a $fault spare passes"; status=1; }
done

# Record missing
echo "== no record"
timeout 600 "$openroad" -python -no_splash -threads 1 -exit tools/check_spares.py \
    "$build/$stage.odb" "$work/none.rpt" 2>&1 | grep -v '^\[WARNING ORD-0039\]'
result=${PIPESTATUS[0]}
echo "check_spares exit $result"
[ "$result" -ne 0 ] || { echo "FAIL: a missing record passes"; status=1; }

echo "bad_input: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status

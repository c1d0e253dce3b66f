#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh : continuous-integration steps and their tally
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $((SECONDS - start)) s"
        tail -n 30 "$log"
    fi
}

# =============================================================================
# Function, in the background
# =============================================================================
# The mutation run repeats the bench many times, so it runs beside the flow.
(signoff run signoff/veranda_dfe.toml --only lock,design,bench,mutants,coverage -j 4 \
    --out build/signoff/ci_function > build/ci/signoff_function.log 2>&1
 echo $? > build/ci/signoff_function.rc) &
function_job=$!

# =============================================================================
# Model
# =============================================================================
step model_test python3 model/test_model.py
step vectors make --no-print-directory vectors-check
step signoff_status tests/flow/signoff_status.sh build/ci/signoff_status

# =============================================================================
# Tile flow and early sign-off
# =============================================================================
step lane_place make --no-print-directory lane-spares
step lane_early signoff run signoff/dfe_lane.toml --early build/dfe_lane/3_gplace.odb \
    -j 4 --out build/signoff/ci_lane_early
step lane_floorplan openroad -python -no_splash -exit tools/check_floorplan.py lane build/dfe_lane/3_spares.odb
step lane_cells make --no-print-directory check-cells-lane CELLS_STAGE=3_spares
step lane_spares make --no-print-directory check-spares-lane SPARES_STAGE=3_spares

# =============================================================================
# Unknown state after reset
# =============================================================================
step xstate make --no-print-directory xstate

# =============================================================================
# Top synthesis and early sign-off
# =============================================================================
step top_synth make --no-print-directory top-synth top_TILE_SOURCE=cts
step top_early signoff run signoff/veranda_dfe.toml --early build/veranda_dfe/1_synth.v \
    -D tile_views=build/veranda_dfe/views -j 4 --out build/signoff/ci_top_early

# =============================================================================
# Background results
# =============================================================================
wait "$function_job"
cat build/ci/signoff_function.log > build/ci/function.log
if [ "$(cat build/ci/signoff_function.rc 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "PASS  signoff_function"
else
    failed=$((failed + 1))
    failures+=("signoff_function")
    echo "FAIL  signoff_function"
    tail -n 30 build/ci/signoff_function.log
fi
grep -E "^(PASS|FAIL|ERROR|SIGNOFF)|survivor|figures" build/ci/signoff_function.log

[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh : continuous-integration steps and their tally
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

# =============================================================================
# Threads
# =============================================================================
# Thread counts are pinned, so that runs repeat and the groups below fit 15
# cores: 10 for the tile flow, 4 for the function sign-off, and 1 for xstate,
# the crossing test, the recovery runs and the tap counts, and then for the
# tile's early sign-off. The top's early sign-off runs alone
# at the end, one core for each mode and corner.
flow_threads=10
function_cores=4
lane_early_cores=1
top_early_cores=6

# A step that hangs is stopped and fails, so that the tally is still printed.
step_limit=5400

# =============================================================================
# Steps
# =============================================================================
# Every step leaves its verdict, seconds and start in build/ci/steps, where
# the tally reads it. A step that left nothing there has failed.
steps=(model_test signoff_status vectors signoff_function xstate crossing_skew bench_recovery
       bench_taps bench_taps_bad_input lane_gplace lane_early lane_place lane_floorplan lane_cells lane_spares top_floorplan top_early)

rm -rf build/ci
mkdir -p build/ci/steps
ci_start=$EPOCHSECONDS

step() {
    local name=$1
    shift
    local start=$((EPOCHSECONDS - ci_start))
    local verdict=PASS
    timeout --kill-after=60 $step_limit "$@" > "build/ci/$name.log" 2>&1 || verdict=FAIL
    local seconds=$((EPOCHSECONDS - ci_start - start))
    echo "$verdict $seconds $start" > "build/ci/steps/$name"
    printf '%s  %-16s %5d s   start %5d s\n' "$verdict" "$name" "$seconds" "$start"
    [ "$verdict" = PASS ]
}

# =============================================================================
# Model, then function sign-off
# =============================================================================
# The vectors step rewrites tests/cases in place, and the bench reads them,
# so the function sign-off starts after it.
model_group() {
    step model_test python3 model/test_model.py
    step signoff_status tests/flow/signoff_status.sh build/ci/signoff_status
    step vectors make --no-print-directory vectors-check
    step signoff_function signoff run signoff/veranda_dfe.toml \
        --only lock,design,bench,mutants,coverage -j $function_cores --out build/signoff/ci_function
}

# =============================================================================
# Tile flow and early sign-off of both levels
# =============================================================================
# The tile's early sign-off reads the global placement while the flow goes on,
# and the checks of the spares database run beside the tile's clock tree. That
# tree serves only the top's early sign-off, so it keeps its root delay
# buffers as first placed, which saves about ten minutes. The top's early
# sign-off reads its floorplan, where the scan flops have replaced the plain
# ones, because the shift mode's scan enable crossings into hclk match a path
# only there.
lane_checks() {
    step lane_floorplan openroad -python -no_splash -exit tools/check_floorplan.py \
        lane build/dfe_lane/3_spares.odb
    step lane_cells make --no-print-directory check-cells-lane CELLS_STAGE=3_spares
    step lane_spares make --no-print-directory check-spares-lane SPARES_STAGE=3_spares
}

flow_group() {
    step lane_gplace make --no-print-directory lane-gplace FLOW_THREADS=$flow_threads || return
    step lane_early signoff run signoff/dfe_lane.toml --early build/dfe_lane/3_gplace.odb \
        -j $lane_early_cores --out build/signoff/ci_lane_early &
    if step lane_place make --no-print-directory lane-spares FLOW_THREADS=$flow_threads; then
        lane_checks &
        step top_floorplan make --no-print-directory top-floorplan top_TILE_SOURCE=cts \
            lane_CTS_DELAY_SEARCH=0 FLOW_THREADS=$flow_threads &&
            step top_early signoff run signoff/veranda_dfe.toml --early build/veranda_dfe/2_floorplan.odb \
                -D tile_views=build/veranda_dfe/views -j $top_early_cores --out build/signoff/ci_top_early
    fi
    wait
}

# =============================================================================
# Unknown state, fabric reset crossing, recovery, convergence and tap counts
# =============================================================================
# The tap counts' bench builds take TAPS_JOBS=1 here, so that the group keeps
# to its core.
test_group() {
    step xstate make --no-print-directory xstate
    step crossing_skew make --no-print-directory crossing-skew
    step bench_recovery make --no-print-directory bench-recovery
    step bench_converge make --no-print-directory bench-converge TAPS_JOBS=1
    step bench_taps make --no-print-directory bench-taps TAPS_JOBS=1
    step bench_taps_bad_input make --no-print-directory bench-taps-bad-input TAPS_JOBS=1
}

# =============================================================================
# Groups
# =============================================================================
model_group &
test_group &
flow_group &
wait

# =============================================================================
# Tally
# =============================================================================
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
    verdict=
    [ -f "build/ci/steps/$name" ] && read -r verdict seconds start < "build/ci/steps/$name"
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
        continue
    fi
    [ -n "$verdict" ] || echo "FAIL  $name  did not run"
    failed=$((failed + 1))
    failures+=("$name")
done

for name in "${failures[@]}"; do
    if [ -f "build/ci/$name.log" ]; then
        echo "--- $name"
        tail -n 30 "build/ci/$name.log"
    fi
done
if [ -f build/ci/signoff_function.log ]; then
    grep -E "^(PASS|FAIL|ERROR|SIGNOFF)|survivor|figures" build/ci/signoff_function.log
fi

[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "total $((EPOCHSECONDS - ci_start)) s, $flow_threads flow threads"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

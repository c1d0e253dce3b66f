#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff.sh : both levels to GDS, sign-off and own checks
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-4}
log=build/signoff/logs
mkdir -p "$log"

declare -A verdict
failed=()
levels=(dfe_lane veranda_dfe)

run_level() {
    signoff run "signoff/$1.toml" -j "$jobs" ${SIGNOFF_ARGS:-} > "$log/$1.log" 2>&1
}

# =============================================================================
# Tile
# =============================================================================
# A build that fails stops here, since every later step reads its output.
# The tile's sign-off runs beside the top's flow.
if ! make --no-print-directory lane-views; then
    echo "signoff: the tile build failed"
    exit 1
fi
run_level dfe_lane &
tile_job=$!

# =============================================================================
# Top
# =============================================================================
if ! make --no-print-directory top-finish top-handoff; then
    wait "$tile_job"
    echo "signoff: the top build failed"
    exit 1
fi

# =============================================================================
# Own checks
# =============================================================================
# They read the finished layouts only, so they run beside the top's
# sign-off. Each writes its result to a file of its own.
checks=(
    "floorplan_lane openroad -python -no_splash -exit tools/check_floorplan.py lane build/dfe_lane/6_final.odb"
    "floorplan_top_place openroad -python -no_splash -exit tools/check_floorplan.py top-place build/veranda_dfe/3_place.odb"
    "floorplan_top openroad -python -no_splash -exit tools/check_floorplan.py top build/veranda_dfe/6_final.odb"
)
for target in $(make --no-print-directory -s own-checks-list); do
    checks+=("$target make --no-print-directory $target")
done
rm -f "$log"/*.result
(
    for entry in "${checks[@]}"; do
        name=${entry%% *}
        command=${entry#* }
        if bash -c "$command" > "$log/$name.log" 2>&1; then
            echo PASS > "$log/$name.result"
        else
            echo FAIL > "$log/$name.result"
        fi
    done
) &
checks_job=$!

# =============================================================================
# Top sign-off
# =============================================================================
# The top's levels check reads the tile's run, so the tile finishes first.
# The checks that read the sign-off runs come after them.
wait "$tile_job"
run_level veranda_dfe
wait "$checks_job"
for target in $(make --no-print-directory -s signoff-checks-list); do
    checks+=("$target make --no-print-directory $target")
    if make --no-print-directory "$target" > "$log/$target.log" 2>&1; then
        echo PASS > "$log/$target.result"
    else
        echo FAIL > "$log/$target.result"
    fi
done

# =============================================================================
# Verdicts
# =============================================================================
# The exit status is 0 only when every level gives SIGNOFF PASS and every
# own check passes. A check without a result counts as failed.
for entry in "${checks[@]}"; do
    name=${entry%% *}
    result=$(cat "$log/$name.result" 2>/dev/null)
    if [ "$result" = PASS ]; then
        echo "PASS  $name"
    else
        echo "FAIL  $name (see $log/$name.log)"
        failed+=("$name")
    fi
done
status=0
for level in "${levels[@]}"; do
    verdict[$level]=$(grep -E '^SIGNOFF ' "$log/$level.log" 2>/dev/null | tail -n 1)
    [ -n "${verdict[$level]}" ] || verdict[$level]="SIGNOFF ERROR (no verdict line, see $log/$level.log)"
    printf '%-12s %s\n' "$level" "${verdict[$level]}"
    [[ ${verdict[$level]} == "SIGNOFF PASS "* ]] || status=1
done
if [ ${#failed[@]} -ne 0 ]; then
    echo "own checks failed: ${failed[*]}"
    status=1
fi
exit $status

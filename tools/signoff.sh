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

# =============================================================================
# Builds
# =============================================================================
# A build that fails stops here, since every later step reads its output.
if ! make --no-print-directory lane-views top-finish top-handoff; then
    echo "signoff: the layout build failed"
    exit 1
fi

# =============================================================================
# Sign-off runs
# =============================================================================
# The tile runs first, because the top's levels check reads its run.
levels=(dfe_lane veranda_dfe)
for level in "${levels[@]}"; do
    signoff run "signoff/$level.toml" -j "$jobs" ${SIGNOFF_ARGS:-} > "$log/$level.log" 2>&1
    verdict[$level]=$(grep -E '^SIGNOFF ' "$log/$level.log" | tail -n 1)
    [ -n "${verdict[$level]}" ] || verdict[$level]="SIGNOFF ERROR (no verdict line, see $log/$level.log)"
done

# =============================================================================
# Own checks
# =============================================================================
checks=(
    "floorplan_lane openroad -python -no_splash -exit tools/check_floorplan.py lane build/dfe_lane/6_final.odb"
    "floorplan_top_place openroad -python -no_splash -exit tools/check_floorplan.py top-place build/veranda_dfe/3_place.odb"
    "floorplan_top openroad -python -no_splash -exit tools/check_floorplan.py top build/veranda_dfe/6_final.odb"
)
for target in $(make --no-print-directory -s own-checks-list); do
    checks+=("$target make --no-print-directory $target")
done
for entry in "${checks[@]}"; do
    name=${entry%% *}
    command=${entry#* }
    if bash -c "$command" > "$log/$name.log" 2>&1; then
        echo "PASS  $name"
    else
        echo "FAIL  $name (see $log/$name.log)"
        failed+=("$name")
    fi
done

# =============================================================================
# Verdicts
# =============================================================================
# The exit status is 0 only when every level gives SIGNOFF PASS and every
# own check passes.
status=0
for level in "${levels[@]}"; do
    printf '%-12s %s\n' "$level" "${verdict[$level]}"
    [[ ${verdict[$level]} == "SIGNOFF PASS "* ]] || status=1
done
if [ ${#failed[@]} -ne 0 ]; then
    echo "own checks failed: ${failed[*]}"
    status=1
fi
exit $status

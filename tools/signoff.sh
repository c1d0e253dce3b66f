#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff.sh : both levels and ECO 2 to GDS, sign-off and own checks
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

# ECO 2 starts from the rebuilt top, which must be release 2.1's
if ! make --no-print-directory eco2-release-match eco2-finish eco2-handoff; then
    echo "signoff: the ECO 2 build failed"
    exit 1
fi

# =============================================================================
# Sign-off runs
# =============================================================================
# The tile runs first, because the levels check of each top reads its run.
# The two tops then run side by side.
levels=(dfe_lane veranda_dfe veranda_dfe_eco2)
run_level() {
    signoff run "signoff/$1.toml" -j "$jobs" ${SIGNOFF_ARGS:-} > "$log/$1.log" 2>&1
}
run_level dfe_lane
run_level veranda_dfe &
run_level veranda_dfe_eco2 &
wait
for level in "${levels[@]}"; do
    verdict[$level]=$(grep -E '^SIGNOFF ' "$log/$level.log" | tail -n 1)
    [ -n "${verdict[$level]}" ] || verdict[$level]="SIGNOFF ERROR (no verdict line, see $log/$level.log)"
done

# =============================================================================
# Own checks
# =============================================================================
# Release 2.1's checks and the ECO's checks run as two queues side by side.
# Each queue writes the names of its failed checks to a file of its own.
checks=(
    "floorplan_lane openroad -python -no_splash -exit tools/check_floorplan.py lane build/dfe_lane/6_final.odb"
    "floorplan_top_place openroad -python -no_splash -exit tools/check_floorplan.py top-place build/veranda_dfe/3_place.odb"
    "floorplan_top openroad -python -no_splash -exit tools/check_floorplan.py top build/veranda_dfe/6_final.odb"
)
for target in $(make --no-print-directory -s own-checks-list); do
    checks+=("$target make --no-print-directory $target")
done
eco_checks=()
for target in $(make --no-print-directory -s eco2-own-checks-list); do
    eco_checks+=("$target make --no-print-directory $target")
done

run_queue() {
    local out=$1
    shift
    : > "$out"
    for entry in "$@"; do
        name=${entry%% *}
        command=${entry#* }
        if bash -c "$command" > "$log/$name.log" 2>&1; then
            echo "PASS  $name"
        else
            echo "FAIL  $name (see $log/$name.log)"
            echo "$name" >> "$out"
        fi
    done
}
run_queue "$log/failed_top.txt" "${checks[@]}" &
run_queue "$log/failed_eco2.txt" "${eco_checks[@]}" &
wait
for queue in "$log/failed_top.txt" "$log/failed_eco2.txt"; do
    [ -f "$queue" ] || { failed+=("$(basename "$queue") missing"); continue; }
    while read -r name; do
        failed+=("$name")
    done < "$queue"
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

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_taps.sh : the bench at a floating-tap count other than the package's
# -----------------------------------------------------------------------------
# Usage: tb/run_taps.sh COUNT FOLDER TESTS -- SOURCES...
# The package is copied into FOLDER with FLOAT_TAPS set to COUNT and takes the
# place of rtl/veranda_pkg.sv among SOURCES. The model writes TESTS at that
# count into FOLDER/cases, and the bench built in FOLDER/obj runs each.
# Exits 0 only when the build, the model and every run pass.
set -u

count=$1
folder=$2
tests=$3
shift 3
[ "${1:-}" = "--" ] || { echo "run_taps: usage: COUNT FOLDER TESTS -- SOURCES..."; exit 2; }
shift

python=${PYTHON:-python3}
jobs=${TAPS_JOBS:-2}
rm -rf "$folder"
mkdir -p "$folder"

# =============================================================================
# Package at COUNT
# =============================================================================
package=$folder/veranda_pkg.sv
sed -E "s/(localparam int FLOAT_TAPS = )[0-9]+;/\1$count;/" rtl/veranda_pkg.sv > "$package"
if ! grep -q "localparam int FLOAT_TAPS = $count;" "$package"; then
    echo "run_taps: FLOAT_TAPS not set to $count in the package copy"
    exit 1
fi
sources=()
for source in "$@"; do
    if [ "$source" = rtl/veranda_pkg.sv ]; then
        sources+=("$package")
    else
        sources+=("$source")
    fi
done
printf '%s\n' "${sources[@]}" | grep -qx "$package" || { echo "run_taps: rtl/veranda_pkg.sv is not among the sources"; exit 1; }

# =============================================================================
# Build, vectors, runs
# =============================================================================
if ! verilator --binary --timing -j "$jobs" -Wno-fatal --timescale 1ns/1ps \
        --top-module veranda_dfe_tb --Mdir "$folder/obj" "${sources[@]}" > "$folder/build.log" 2>&1; then
    tail -n 40 "$folder/build.log"
    echo "run_taps: $count floating taps: the bench did not build"
    exit 1
fi

if ! "$python" model/gen_vectors.py --float-taps "$count" --out "$folder/cases" $tests > "$folder/model.log" 2>&1; then
    tail -n 20 "$folder/model.log"
    echo "run_taps: $count floating taps: the model failed"
    exit 1
fi

failed=0
for name in $tests; do
    tb/run_bench.sh "$folder/obj/Vveranda_dfe_tb" "$folder/$name.log" "$name/$count" +test="$name" \
        +cases="$folder/cases" +period_ns="${PERIOD_NS:-0.903}" || failed=$((failed + 1))
done
if [ "$failed" -ne 0 ]; then
    echo "run_taps: $count floating taps: $failed of $(echo $tests | wc -w) runs failed"
    exit 1
fi
echo "run_taps: $count floating taps: all runs passed"

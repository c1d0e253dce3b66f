#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eco_bad_input.sh : check_spares --used must fail on a wrong list
# -----------------------------------------------------------------------------
# Usage: tests/spares/eco_bad_input.sh DATABASE LIST [RECORD]
set -u
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: tests/spares/eco_bad_input.sh DATABASE LIST [RECORD]"
    exit 1
fi
database=$1
list=$2
record=${3:-$(dirname "$database")/reports/spare_cells.rpt}
openroad=${OPENROAD:-openroad}
work=build/spares_eco_bad_input
rm -rf "$work"
mkdir -p "$work"
status=0

for path in "$database" "$list" "$record"; do
    if [ ! -f "$path" ]; then
        echo "eco_bad_input: $path not found"
        echo "eco_bad_input: FAIL"
        exit 1
    fi
done

run_check() {
    timeout 600 "$openroad" -python -no_splash -threads 1 -exit tools/check_spares.py \
        "$database" "$record" --used "$1" 2>&1 | grep -v '^\[WARNING ORD-0039\]' | tee "$work/$2.log"
    return "${PIPESTATUS[0]}"
}

# =============================================================================
# Lists
# =============================================================================
awk '{ sub(/#.*/, ""); if (NF) print $1 }' "$list" > "$work/names.txt"
dropped=$(head -n 1 "$work/names.txt")
if [ -z "$dropped" ]; then
    echo "eco_bad_input: $list names no cell, so no used cell can be left out"
    echo "eco_bad_input: FAIL"
    exit 1
fi
tail -n +2 "$work/names.txt" > "$work/short.txt"

# The added name is an unlisted gate of the dropped cell's set where there is
# one, so that the check must tell used from unused cells within one set.
dropped_set=$(awk -v name="$dropped" 'NF == 9 && $3 == name { print $1 }' "$record")
added=$(awk -v set="$dropped_set" '
    FNR == NR { listed[$1]; next }
    NF == 9 && $5 ~ /^-?[0-9]+$/ && $4 !~ /^(TIE|SDF|DFF)/ && $8 != "used" && !($3 in listed) {
        if ($1 == set) { print $3; found = 1; exit }
        if (other == "") other = $3
    }
    END { if (!found && other != "") print other }' "$work/names.txt" "$record")
if [ -z "$added" ]; then
    echo "eco_bad_input: $record holds no unlisted spare gate"
    echo "eco_bad_input: FAIL"
    exit 1
fi
cat "$work/names.txt" > "$work/long.txt"
echo "$added" >> "$work/long.txt"

# =============================================================================
# Runs
# =============================================================================
echo "== $list as written"
run_check "$list" as_written
result=$?
echo "check_spares exit $result"
[ "$result" -eq 0 ] || { echo "FAIL: the list as written does not pass"; status=1; }

echo "== without $dropped"
run_check "$work/short.txt" short
result=$?
echo "check_spares exit $result"
if [ "$result" -eq 0 ]; then
    echo "FAIL: a used cell missing from the list passes"
    status=1
elif ! grep -qF "$dropped is in use but not listed" "$work/short.log"; then
    echo "FAIL: the check does not name $dropped as used and unlisted"
    status=1
fi

echo "== with $added"
run_check "$work/long.txt" long
result=$?
echo "check_spares exit $result"
if [ "$result" -eq 0 ]; then
    echo "FAIL: an unused spare in the list passes"
    status=1
elif ! grep -qF "$added is listed but not in use" "$work/long.log"; then
    echo "FAIL: the check does not name $added as listed and unused"
    status=1
fi

echo "eco_bad_input: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eco_bad_input.sh : check_spares --used must fail on a wrong list
# -----------------------------------------------------------------------------
# Usage: tests/spares/eco_bad_input.sh [DATABASE [RECORD [WORK_DIR]]]
set -u
database=${1:-build/veranda_dfe/6_final.odb}
record=${2:-$(dirname "$database")/reports/spare_cells.rpt}
work=${3:-build/spares_eco_bad_input}
openroad=${OPENROAD:-openroad}
rm -rf "$work"
mkdir -p "$work"
status=0

for path in "$database" "$record"; do
    if [ ! -f "$path" ]; then
        echo "eco_bad_input: $path not found"
        echo "eco_bad_input: FAIL"
        exit 1
    fi
done

run_check() {
    timeout 600 "$openroad" -python -no_splash -threads 1 -exit tools/check_spares.py \
        "$1" "$record" --used "$2" 2>&1 | grep -v '^\[WARNING ORD-0039\]' | tee "$work/$3.log"
    return "${PIPESTATUS[0]}"
}

# =============================================================================
# Lists
# =============================================================================
# The layout as built takes no spare into use, so the empty list is its own.
# The listed gate is a tied gate of the record that no earlier change used.
: > "$work/none.txt"
listed=$(awk 'NF == 9 && $5 ~ /^-?[0-9]+$/ && $4 !~ /^(TIE|SDF|DFF)/ && $8 != "used" { print $3; exit }' "$record")
if [ -z "$listed" ]; then
    echo "eco_bad_input: $record holds no unused spare gate"
    echo "eco_bad_input: FAIL"
    exit 1
fi
echo "$listed" > "$work/listed.txt"

# =============================================================================
# Runs
# =============================================================================
echo "== $database with no cell listed"
run_check "$database" "$work/none.txt" as_built
result=$?
echo "check_spares exit $result"
[ "$result" -eq 0 ] || { echo "FAIL: the layout as built does not pass with an empty list"; status=1; }

echo "== with $listed listed"
run_check "$database" "$work/listed.txt" listed
result=$?
echo "check_spares exit $result"
if [ "$result" -eq 0 ]; then
    echo "FAIL: an unused spare in the list passes"
    status=1
elif ! grep -qF "$listed is listed but not in use" "$work/listed.log"; then
    echo "FAIL: the check does not name $listed as listed and unused"
    status=1
fi

# A gate with one input off its tie net counts as in use
echo "== one gate untied, no cell listed"
"$openroad" -python -no_splash -threads 1 -exit tests/spares/spoil.py \
    "$database" "$work/untied.odb" untied 2>&1 | grep -v '^\[WARNING ORD-0039\]' | tee "$work/spoil.log"
untied=$(awk '$1 == "spoil:" && $3 == "untied" { print $2 }' "$work/spoil.log")
if [ ! -f "$work/untied.odb" ] || [ -z "$untied" ]; then
    echo "FAIL: no untied copy was written"
    status=1
else
    run_check "$work/untied.odb" "$work/none.txt" untied
    result=$?
    echo "check_spares exit $result"
    if [ "$result" -eq 0 ]; then
        echo "FAIL: a used cell missing from the list passes"
        status=1
    elif ! grep -qF "$untied is in use but not listed" "$work/untied.log"; then
        echo "FAIL: the check does not name $untied as used and unlisted"
        status=1
    fi
    rm -f "$work/untied.odb"
fi

echo "eco_bad_input: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status

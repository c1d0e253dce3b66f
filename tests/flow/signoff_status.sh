#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff_status.sh : exit status of tools/signoff.sh
# -----------------------------------------------------------------------------
# Runs a copy of tools/signoff.sh in a scratch tree, with make, signoff and
# openroad replaced by stubs, so that no build is needed. The script must
# exit 0 only when every level, ECO 1 included, gives SIGNOFF PASS and every
# own check passes.
# Usage: tests/flow/signoff_status.sh [WORK]
set -u
cd "$(dirname "$0")/../.."

work=$(realpath -m "${1:-build/tests/signoff_status}")
rm -rf "$work"
mkdir -p "$work/tree/tools" "$work/bin"
cp tools/signoff.sh "$work/tree/tools/"

# make: builds succeed; own checks are one target, check_a, whose result
# comes from STUB_CHECK
cat > "$work/bin/make" <<'EOF'
#!/usr/bin/env bash
case "$*" in
  *own-checks-list*) echo check_a ;;
  *check_a*) exit "${STUB_CHECK:-0}" ;;
esac
exit 0
EOF

# signoff: the verdict of each level comes from STUB_<level>
cat > "$work/bin/signoff" <<'EOF'
#!/usr/bin/env bash
level=$(basename "$2" .toml)
variable=STUB_$level
echo "SIGNOFF ${!variable:-PASS} $level: stub"
EOF

printf '#!/usr/bin/env bash\nexit 0\n' > "$work/bin/openroad"
chmod +x "$work/bin/"*

# case: expected status, then settings
failures=0
run_case() {
  local expected=$1
  shift
  env PATH="$work/bin:$PATH" "$@" bash "$work/tree/tools/signoff.sh" > "$work/case.log" 2>&1
  local status=$?
  if [ "$status" -eq "$expected" ]; then
    echo "PASS  status $status with $*"
  else
    echo "FAIL  status $status with $*, expected $expected (see $work/case.log)"
    failures=$((failures + 1))
  fi
}

run_case 0 STUB_dfe_lane=PASS STUB_veranda_dfe=PASS STUB_CHECK=0
run_case 1 STUB_dfe_lane=FAIL STUB_veranda_dfe=PASS STUB_CHECK=0
run_case 1 STUB_dfe_lane=PASS STUB_veranda_dfe=PARTIAL STUB_CHECK=0
run_case 1 STUB_dfe_lane=PASS STUB_veranda_dfe=PASS STUB_CHECK=1
run_case 1 STUB_dfe_lane=PASS STUB_veranda_dfe=PASS STUB_veranda_dfe_eco1=OPEN STUB_CHECK=0

if [ "$failures" -ne 0 ]; then
  echo "signoff_status: FAIL, $failures of 5 cases"
  exit 1
fi
echo "signoff_status: PASS, 5 of 5 cases"

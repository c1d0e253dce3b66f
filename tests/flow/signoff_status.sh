#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff_status.sh : exit status of tools/signoff.sh
# -----------------------------------------------------------------------------
# Runs a copy of tools/signoff.sh in a scratch tree, with make, signoff and
# openroad replaced by stubs, so that no build is needed. The script must
# exit 0 only when both levels give SIGNOFF PASS and every own check passes.
# Usage: tests/flow/signoff_status.sh [WORK]
set -u
cd "$(dirname "$0")/../.."

work=$(realpath -m "${1:-build/tests/signoff_status}")
rm -rf "$work"
mkdir -p "$work/tree/tools" "$work/bin"
cp tools/signoff.sh "$work/tree/tools/"
root=$(pwd)
real_make=$(command -v make) || { echo "signoff_status: FAIL, make is not on the path"; exit 1; }

# make: own checks are one target, check_a, whose result comes from
# STUB_CHECK. Build targets are only planned, by make -n in the real tree,
# so that a target the Makefile no longer has fails the build, as does
# STUB_BUILD=1.
cat > "$work/bin/make" <<'EOF'
#!/usr/bin/env bash
case "$*" in
  *own-checks-list*) echo check_a; exit 0 ;;
  *check_a*) exit "${STUB_CHECK:-0}" ;;
esac
[ "${STUB_BUILD:-0}" -eq 0 ] || exit 1
"$STUB_MAKE" -n -C "$STUB_ROOT" "$@" > /dev/null
EOF

# signoff: the verdict of each level comes from STUB_<level>, and NONE
# prints no verdict line. A configuration that the real tree lacks is an
# error.
cat > "$work/bin/signoff" <<'EOF'
#!/usr/bin/env bash
level=$(basename "$2" .toml)
variable=STUB_$level
if [ ! -f "$STUB_ROOT/$2" ]; then
  echo "SIGNOFF ERROR $2 does not exist"
elif [ "${!variable:-PASS}" != NONE ]; then
  echo "SIGNOFF ${!variable:-PASS} $level: stub"
fi
EOF

printf '#!/usr/bin/env bash\nexit 0\n' > "$work/bin/openroad"
chmod +x "$work/bin/"*

# case: expected status, then settings
failures=0
run_case() {
  local expected=$1
  shift
  env PATH="$work/bin:$PATH" STUB_ROOT="$root" STUB_MAKE="$real_make" "$@" \
    bash "$work/tree/tools/signoff.sh" > "$work/case.log" 2>&1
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
run_case 1 STUB_dfe_lane=PASS STUB_veranda_dfe=NONE STUB_CHECK=0
run_case 1 STUB_dfe_lane=PASS STUB_veranda_dfe=PASS STUB_CHECK=0 STUB_BUILD=1
run_case 1 STUB_dfe_lane=PASS STUB_veranda_dfe=FAIL STUB_CHECK=0

if [ "$failures" -ne 0 ]; then
  echo "signoff_status: FAIL, $failures of 7 cases"
  exit 1
fi
echo "signoff_status: PASS, 7 of 7 cases"

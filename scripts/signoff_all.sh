#!/usr/bin/env bash
# Sign-off of the final layout
set -uo pipefail
cd "$(dirname "$0")/.."

config="$1"
jobs="$2"
results=build/flow/results/asap7/gap_recovery/base
passed=0
failed=0
failures=()

# run one check and count it
check() {
  local name="$1"
  shift
  echo "=== signoff: ${name}"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== signoff: ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== signoff: ${name}: FAILED after $((SECONDS - start)) s"
  fi
}

# the sign-off command, every level, mode and corner, beside the project's own checks
# --record renews runs/signoff.csv, which the record check of later runs compares with
mkdir -p build/signoff
signoff run "${config}" -j "${jobs}" --record --out build/signoff/full >build/signoff/full.log 2>&1 &
signoff_pid=$!

# the project's own checks on the final layout
check "floorplan, scan, straps and Vt mix" make --no-print-directory check-floorplan FLOORPLAN_ODB="${results}/6_final.odb"
check "layout checks fail on bad inputs" make --no-print-directory layout-checks-bad
check "no M8, M9, V7, V8 or V9 shapes in the GDS" make --no-print-directory check-gds
check "GDS check fails on an M8 shape" make --no-print-directory check-gds-bad
check "clock insertion delay and skew" make --no-print-directory check-clock-tree
check "clock check fails on a late macro" make --no-print-directory check-clock-tree-bad
check "scan shift through every chain" make --no-print-directory scan-sim SCAN_ODB="${results}/6_final.odb"
check "scan shift fails on a cut chain" make --no-print-directory scan-sim-bad SCAN_ODB="${results}/6_final.odb"
check "four-state reset simulation" make --no-print-directory four-state
check "four-state simulation fails on an unreset valid" make --no-print-directory four-state-bad
check "hand-off views" make --no-print-directory views
check "hand-off views read back" make --no-print-directory views-check
check "view read-back fails on a broken LEF and SPEF" make --no-print-directory views-check-bad

# wait for the sign-off command and show its verdict
finish_signoff() {
  wait "${signoff_pid}"
  local status=$?
  cat build/signoff/full.log
  return "${status}"
}
check "signoff run" finish_signoff

# hold buffers by path class, with the power that the sign-off run gave each
check "hold buffers by path class" make --no-print-directory hold-buffers HOLD_ODB="${results}/6_final.odb"
check "hold buffer count fails on a cut buffer" make --no-print-directory hold-buffers-bad HOLD_ODB="${results}/6_final.odb"

# the release bars, once nothing is listed as open
release_signoff() {
  signoff run "${config}" -j "${jobs}" --release --out build/signoff/release >build/signoff/release.log 2>&1
  local status=$?
  tail -5 build/signoff/release.log
  return "${status}"
}
if grep -q '^[^#[:space:]]' signoff/pending 2>/dev/null; then
  echo "=== signoff: release bars not run, since signoff/pending lists open items"
else
  check "signoff run, release bars" release_signoff
fi

for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]

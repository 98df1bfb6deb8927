#!/usr/bin/env bash
# Runs the landing checks in order and ends with a count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${NUM_CORES:-8}"
results=build/vgu/results
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    echo "== $name: pass"
    passed=$((passed + 1))
  else
    echo "== $name: FAIL"
    failed=$((failed + 1))
  fi
}

step "function sign-off (lock, design, bench, coverage, mutants)" \
  signoff run signoff/vgu.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci-function
step "flow through global placement" make ci-place NUM_CORES="$jobs"
step "placement check rejects scan_en held at the port" make ci-place-bad NUM_CORES="$jobs"
step "detailed placement" make place NUM_CORES="$jobs"
step "floorplan and scan targets" make check-floorplan VGU_CHECK_DB="$PWD/$results/3_place.odb"
step "floorplan check rejects a moved macro" bash -c "
  make move-macro VGU_CHECK_SOURCE=$PWD/$results/3_place.odb VGU_CHECK_DB=$PWD/build/vgu/bad_macro.odb &&
  ! make check-floorplan VGU_CHECK_DB=$PWD/build/vgu/bad_macro.odb > build/vgu/bad_macro.log 2>&1 &&
  grep -E 'planned places.*MISS' build/vgu/bad_macro.log"
step "early sign-off on the placed database" \
  signoff run signoff/vgu.toml --early "$results/3_place.odb" -j "$jobs" --out build/signoff/ci-early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

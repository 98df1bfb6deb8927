#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=${VGU_FOUR_STATE_WORK:-build/own/four_state}
limit=${VGU_FOUR_STATE_TIMEOUT:-300}
bench=tests/four_state_tb.sv
models="model/fakeram7_128x64.sv model/cells/ICGx2_ASAP7_75t_L.v"

fail() {
  echo "four-state: FAIL: $*"
  exit 1
}

command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp not on PATH"

# SOURCES
# VGU_FOUR_STATE_DUT replaces the design's files, for the bad-input case only.
if [ -n "${VGU_FOUR_STATE_DUT:-}" ]; then
  sources=$VGU_FOUR_STATE_DUT
else
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
    fail "design.json has no file list"
fi
for file in $sources $models $bench; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$work"
echo "Four-state run of $sources"

# COMPILE
# Icarus rejects some of the RTL's SystemVerilog. Each line that it rejects is listed with its
# text, so that the construct can be read off without opening the file.
timeout "$limit" iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb $sources $models $bench \
  > "$work/compile.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "iverilog timed out after $limit s"
if [ "$status" -ne 0 ]; then
  echo "Lines that Icarus $(iverilog -V 2>&1 | head -1 | awk '{print $4}') rejects:"
  grep -E '^[^:]+:[0-9]+: error:' "$work/compile.log" | awk -F: '!seen[$1 FS $2]++' | sort -t: -k1,1 -k2,2n |
    while IFS=: read -r file line rest; do
      printf '  %s:%s: %s\n      %s\n' "$file" "$line" "${rest# error: }" "$(sed -n "${line}p" "$file" | sed 's/^ *//')"
    done
  fail "Icarus cannot compile the RTL ($(grep -c ': error:' "$work/compile.log") errors, log $work/compile.log)"
fi

# SIMULATE
timeout "$limit" vvp -n "$work/four_state.vvp" > "$work/simulate.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "vvp timed out after $limit s"
[ "$status" -eq 0 ] || fail "vvp exited with $status (log $work/simulate.log)"

# VERDICT
unknown=$(grep -vE '^FOUR-STATE (ERROR|PASS|FAIL)|\$finish called at|^VCD info' "$work/simulate.log" | head -1)
[ -z "$unknown" ] || fail "unparsed simulator line: $unknown"
grep '^FOUR-STATE ERROR' "$work/simulate.log" | head -20
verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)' "$work/simulate.log" | tail -1)
[ -n "$verdict" ] || fail "the bench ended without a verdict (log $work/simulate.log)"
echo "$verdict"
[[ $verdict == "FOUR-STATE PASS"* ]] || fail "${verdict#FOUR-STATE FAIL }"
! grep -q '^FOUR-STATE ERROR' "$work/simulate.log" || fail "errors printed before a pass"
echo "four-state: PASS"

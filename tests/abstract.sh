#!/usr/bin/env bash
# usage: tests/abstract.sh [LEF [DEF]]   (defaults: build/handoff/prq.lef and build/layout/7_final.def)
# The abstract check must pass the built LEF, fail a copy whose first M6 strip is widened over a reserved track,
# and fail a copy whose first M7 strip is narrowed off an ordinary track.
set -uo pipefail
cd "$(dirname "$0")/.."

lef=${1:-build/handoff/prq.lef}
def=${2:-build/layout/7_final.def}
work=${CHECK_WORK:-build/checks}/abstract
mkdir -p "$work"

# the flow's home comes from the tools' make include
if [ -z "${FLOW_HOME:-}" ]; then
  FLOW_HOME=$(make --no-print-directory -f tools/tools.mk -f - print <<'MAKE'
print: ; @echo "$(FLOW_HOME)"
MAKE
)
  export FLOW_HOME
fi

# edit LAYER SHIFT: moves one edge of the layer's first strip by SHIFT um, the low y edge on M6 and the low x edge
# on M7
edit() {
  awk -v layer="$1" -v shift="$2" '
    $1 == "LAYER" && $2 == layer && $3 == "DESIGNRULEWIDTH" { found = 1; print; next }
    found == 1 && $1 == "RECT" {
      if (layer == "M6") { $3 = sprintf("%.3f", $3 + shift) } else { $2 = sprintf("%.3f", $2 + shift) }
      print "     " $0
      found = 2
      next
    }
    { print }' "$lef"
}
edit M6 -0.064 > "$work/widened.lef"
edit M7 0.064 > "$work/narrowed.lef"

output=$(tclsh checks/abstract.tcl "$lef" "$def" 2>&1)
status=$?
echo "$output" | grep -E '^(PASS|FAIL) '
widened_output=$(tclsh checks/abstract.tcl "$work/widened.lef" "$def" 2>&1)
widened_status=$?
echo "$widened_output" | grep -E '^FAIL '
narrowed_output=$(tclsh checks/abstract.tcl "$work/narrowed.lef" "$def" 2>&1)
narrowed_status=$?
echo "$narrowed_output" | grep -E '^FAIL '

passed=0
failed=0
expect() {
  if eval "$2"; then
    echo "ok: $1"
    passed=$((passed + 1))
  else
    echo "not ok: $1"
    failed=$((failed + 1))
  fi
}
expect "the built abstract passes" '[ $status -eq 0 ]'
expect "the widened copy fails" '[ $widened_status -ne 0 ]'
expect "the widened M6 strip is found over the first reserved track" \
  'echo "$widened_output" | grep -q "^FAIL reserved/M6  *1 .*on the track at 0.016 um"'
expect "the widened copy still covers every other track" 'echo "$widened_output" | grep -q "^PASS covered/M6 "'
expect "the narrowed copy fails" '[ $narrowed_status -ne 0 ]'
expect "the narrowed M7 strip leaves the track at 0.080 um open" \
  'echo "$narrowed_output" | grep -q "^FAIL covered/M7  *1 .*such as 0.080 um"'
expect "the narrowed copy keeps the reserved tracks free" 'echo "$narrowed_output" | grep -q "^PASS reserved/M7 "'
echo "abstract: $passed passed, $failed failed"
[ $failed -eq 0 ]

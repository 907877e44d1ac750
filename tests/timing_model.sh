#!/usr/bin/env bash
# usage: MODEL_CHECK="PLACE_AND_ROUTE_COMMAND" tests/timing_model.sh [CORNER]
# The timing model check must pass the built model on enq_valid and fail a copy in which the setup of a rising
# enq_valid is moved 20 ps, four times the check's tolerance.
set -uo pipefail
cd "$(dirname "$0")/.."

corner=${1:-SS}
build=${PRQ_BUILD:-$PWD/build}
work=${CHECK_WORK:-$build/checks}/timing_model
mkdir -p "$work"
model=$build/handoff/prq_$corner.lib
export PRQ_SDC=${PRQ_SDC:-$build/handoff/timing_model.sdc}
moved=$work/prq_${corner}_moved.lib

# the first entry of the table is the one read at zero transition
awk '
  /^ *pin\("enq_valid"\)/ { in_pin = 1 }
  in_pin && /timing_type : setup_rising;/ { in_setup = 1 }
  in_setup && /rise_constraint\(/ { in_table = 1 }
  in_table && /values\("/ {
    match($0, /values\("[-0-9.]+/)
    value = substr($0, RSTART + 8, RLENGTH - 8)
    sub(/values\("[-0-9.]+/, sprintf("values(\"%.2f", value + 20))
    in_pin = 0; in_setup = 0; in_table = 0
  }
  { print }' "$model" > "$moved"

run() {
  PRQ_HANDOFF_CORNER=$corner PRQ_MODEL_PORTS=enq_valid PRQ_TIMING_MODEL=$1 $MODEL_CHECK checks/timing_model.tcl 2>&1 |
    grep -E '^(enq_valid|timing model)'
}
output=$(run "$model")
status=$?
echo "$output"
moved_output=$(run "$moved")
moved_status=$?
echo "$moved_output"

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
expect "the copy differs from the model in one line" '[ "$(diff "$model" "$moved" | grep -c "^>")" -eq 1 ]'
expect "the built model passes" '[ $status -eq 0 ]'
expect "the moved copy fails" '[ $moved_status -ne 0 ]'
expect "the moved arc is the one found" \
  'echo "$moved_output" | grep -Eq "^enq_valid +[a-z_]+ +setup +rise .* FAIL"'
expect "no other arc of the moved copy fails" '[ "$(echo "$moved_output" | grep -c " FAIL")" -eq 1 ]'
echo "timing model test: $passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# The placement checks must reject a floorplan whose enq_valid pin sits on the south edge, and must still pass
# its macros. The clock tree check must reject a register clocked through a long chain of buffers, and each rule
# count must find the one fault that its small layout holds. The trunk count must also find short trunk wire on
# M4 away from the pins, and the SLVT share must fail just above its limit.
set -uo pipefail
cd "$(dirname "$0")/.."

# the place-and-route command and the flow's home come from the tools' make include
export PRQ_THREADS=4
settings=$(make --no-print-directory -f tools/tools.mk -f - print <<'MAKE'
print: ; @echo "$(FLOW_HOME)|$(PNR_RUN)"
MAKE
)
export FLOW_HOME=${settings%%|*}
pnr_run=${settings#*|}

output=$(PRQ_CHECK_INPUT=tests/cases/pin_moved.def PRQ_CHECK_ITEMS="pins macros" $pnr_run checks/placement.tcl 2>&1)
status=$?
echo "$output" | grep -E '^(PASS|FAIL) '

clock_output=$(PRQ_CHECK_INPUT=tests/cases/clock_skewed.def PRQ_CHECK_SDC=tests/cases/case_clock.sdc \
  $pnr_run checks/clock_tree.tcl 2>&1)
clock_status=$?
echo "$clock_output" | grep -E '^(PASS|FAIL) '

rule_output=$(PRQ_CHECK_INPUT=tests/cases/rules_broken.def PRQ_CHECK_SDC=tests/cases/case_clock.sdc \
  $pnr_run checks/rules.tcl 2>&1)
rule_status=$?
echo "$rule_output" | grep -E '^(PASS|FAIL) '

trunk_output() {
  PRQ_CHECK_INPUT=tests/cases/$1.def PRQ_CHECK_SDC=tests/cases/case_clock.sdc PRQ_CHECK_ITEMS=trunks \
    $pnr_run checks/rules.tcl 2>&1
}
pieces_output=$(trunk_output trunk_pieces)
pieces_status=$?
echo "$pieces_output" | grep -E '^(PASS|FAIL) '
jog_output=$(trunk_output trunk_jog)
jog_status=$?
echo "$jog_output" | grep -E '^(PASS|FAIL) '

slvt_output=$(PRQ_CHECK_INPUT=tests/cases/slvt_heavy.def PRQ_CHECK_ITEMS=slvt $pnr_run checks/placement.tcl 2>&1)
slvt_status=$?
echo "$slvt_output" | grep -E '^(PASS|FAIL) '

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
expect "the checks exit with failure" '[ $status -ne 0 ]'
expect "the pins item names enq_valid on the bottom edge" 'echo "$output" | grep -q "^FAIL pins .*enq_valid on the bottom edge, wanted top"'
expect "the macros item passes" 'echo "$output" | grep -q "^PASS macros "'
expect "the clock tree check exits with failure" '[ $clock_status -ne 0 ]'
expect "skew at the slow corner fails on the chain of buffers" 'echo "$clock_output" | grep -q "^FAIL skew/core_clk/slow .*latest .* at flop_late/CLK"'
expect "insertion at the slow corner fails" 'echo "$clock_output" | grep -q "^FAIL insertion/core_clk/slow "'
expect "the rule counts exit with failure" '[ $rule_status -ne 0 ]'
expect "the trunk count finds the M3 wire of clk" 'echo "$rule_output" | grep -q "^FAIL trunk_layers  *1 .*clk (1 on M3)"'
expect "the padding count finds dense against neighbour" 'echo "$rule_output" | grep -q "^FAIL padding  *1 .*dense"'
expect "the reserved track count finds one wire of data" 'echo "$rule_output" | grep -q "^FAIL reserved_tracks  *1 .*data (M6 segment at 0.272 um)"'
expect "the trunk count on 25 collinear M4 pieces exits with failure" '[ $pieces_status -ne 0 ]'
expect "the trunk count finds all 25 pieces of 160 nm" 'echo "$pieces_output" | grep -q "^FAIL trunk_layers  *1 .*25 pieces of 4.000 um below M5, 1 piece of 0.093 um exempt as pin access: clk (25 on M4)"'
expect "the trunk count on an M4 jog between M5 tracks exits with failure" '[ $jog_status -ne 0 ]'
expect "the trunk count finds the 144 nm jog" 'echo "$jog_output" | grep -q "^FAIL trunk_layers  *1 .*1 piece of 0.144 um below M5, 1 piece of 0.093 um exempt as pin access: clk (1 on M4)"'
expect "the SLVT share exits with failure" '[ $slvt_status -ne 0 ]'
expect "the SLVT share fails at 3 of 10 cells" 'echo "$slvt_output" | grep -q "^FAIL slvt_share  *3 of 10 cells (30.0%), limit 28%"'
echo "run_checks: $passed passed, $failed failed"
[ $failed -eq 0 ]

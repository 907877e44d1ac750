#!/usr/bin/env bash
# usage: SIMULATOR="simulator command" tests/four_state.sh [--self-test] [CYCLES]   (the Makefile passes the tools'
# SIM_RUN as SIMULATOR; it is called as: $SIMULATOR -f FILELIST --top prq_four_state_tb +cycles=N)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECK_WORK:-$root/build/checks}/four_state

self_test=0
cycles=2000
for argument in "$@"; do
  case "$argument" in
    --self-test) self_test=1 ;;
    [0-9]*) cycles=$argument ;;
    *) echo "CHECK FAIL four_state: unknown argument $argument"; exit 2 ;;
  esac
done

if [ -z "${SIMULATOR:-}" ]; then
  echo "CHECK FAIL four_state: SIMULATOR is not set"
  exit 1
fi

# run NAME [RTL_FILE REPLACEMENT]: simulates with one RTL file swapped for another, prints the check line
run() {
  local name=$1 original=${2:-} replacement=${3:-}
  local folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder"

  # the clock gate is a kit cell: a behavioural latch model stands in for it
  cat > "$folder/clock_gate_cell.v" <<'EOF'
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

  local files
  files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
    || { echo "CHECK FAIL four_state: no file list in design.json"; return 1; }
  {
    echo "$folder/clock_gate_cell.v"
    for file in $files rtl/model/*.sv; do
      if [ "$file" = "$original" ]; then
        echo "$root/$replacement"
      else
        echo "$root/$file"
      fi
    done
    echo "$root/tb/prq_four_state_tb.sv"
  } > "$folder/files.f"
  if [ -n "$original" ] && ! grep -qx "$root/$replacement" "$folder/files.f"; then
    echo "CHECK FAIL four_state: $original is not in the file list"
    return 1
  fi

  (cd "$folder" && $SIMULATOR -f "$folder/files.f" --top prq_four_state_tb "+cycles=$cycles") > "$folder/sim.log" 2>&1
  local status=$?
  local result
  result=$(grep -m 1 '^CHECK \(PASS\|FAIL\) four_state' "$folder/sim.log")
  if [ -z "$result" ]; then
    echo "CHECK FAIL four_state: the simulation gave no result (exit $status), see $folder/sim.log"
    return 1
  fi
  echo "$result"
  [ "$status" -eq 0 ] && [[ "$result" == "CHECK PASS"* ]]
}

start=$(date +%s)
if [ "$self_test" -eq 0 ]; then
  run rtl
  status=$?
  echo "four_state: $(( $(date +%s) - start )) s"
  exit $status
fi

# self-test: the ring's skid counter without its reset must make ring_out_valid unknown
output=$(run skid_no_reset rtl/prq_ring.sv tests/cases/four_state_ring_no_reset.sv)
echo "$output"
echo "four_state self-test: $(( $(date +%s) - start )) s"
if [[ "$output" == "CHECK FAIL four_state: ring_out_valid unknown at "* ]]; then
  echo "SELF-TEST PASS four_state: the unreset skid counter fails the check"
  exit 0
fi
echo "SELF-TEST FAIL four_state: the unreset skid counter was not found"
exit 1

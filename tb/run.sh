#!/bin/bash
# usage: tb/run.sh [--simulator] [RUN ...]
# --simulator also runs the first selected run in the event simulator. Its command comes from BENCH_SIMULATOR,
# which the tool settings define, and is called as: $BENCH_SIMULATOR -f FILELIST --top prq_tb PLUSARGS

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
period_ns=1.25
all_runs=(workload resets reset_cases pause_flight post_race dwrr_banks bank_rates limits pause_resume registers every_queue
          design_review)

simulator=0
runs=()
for argument in "$@"; do
  case "$argument" in
    --simulator) simulator=1 ;;
    *) runs+=("$argument") ;;
  esac
done
if [ ${#runs[@]} -eq 0 ]; then
  runs=("${all_runs[@]}")
fi

mkdir -p "$build"
cd "$root"

# sources: the package first, the rest of rtl/, the macro model, then the bench
if [ -n "${BENCH_RTL:-}" ]; then
  rtl_files=$(cat "$BENCH_RTL")
else
  rtl_files=""
  [ -f rtl/prq_pkg.sv ] && rtl_files="rtl/prq_pkg.sv"
  for file in rtl/*.sv rtl/model/*.sv; do
    [ -f "$file" ] || continue
    [ "$file" = rtl/prq_pkg.sv ] && continue
    rtl_files="$rtl_files $file"
  done
fi
if [ -z "$rtl_files" ]; then
  echo "no RTL found in rtl/"
  echo "0 passed, 1 failed"
  exit 1
fi
bench_files="model/prq_model_pkg.sv tb/prq_tb.sv"

# the clock gate is a kit cell; its behaviour comes from the kit's Verilog unless the RTL carries its own
cell_files=""
if grep -qs "ICGx1_ASAP7_75t_R" $rtl_files && ! grep -qs "module ICGx1_ASAP7_75t_R" $rtl_files; then
  cell_files="$build/icg_cell.v"
  cat > "$cell_files" <<'EOF'
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
fi

list="$build/files.f"
{
  echo "+incdir+$root/model"
  echo "+incdir+$root/tb"
  for file in $cell_files; do echo "$file"; done
  for file in $rtl_files; do case "$file" in /*) echo "$file" ;; *) echo "$root/$file" ;; esac; done
  for file in $bench_files; do echo "$root/$file"; done
} > "$list"

failed=0
passed=0

echo "building in $build"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module prq_tb \
     --build-jobs 4 -Mdir "$build/verilator" -f "$list" > "$build/build.log" 2>&1; then
  grep -m 10 "%Error" "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
printf "build %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

total=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  "$build/verilator/Vprq_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "%-13s pass %6.1f s  %s\n" "$run" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    first=$(grep -m 1 '^FIRST\|%Error\|^ERROR' "$log")
    printf "%-13s FAIL %6.1f s  %s %s\n" "$run" "$seconds" "$figures" "$first"
  fi
done
printf "all runs %.1f s in Verilator\n" "$total"

if [ "$simulator" -eq 1 ]; then
  run=${runs[0]}
  log="$build/$run.simulator.log"
  if [ -z "${BENCH_SIMULATOR:-}" ]; then
    echo "simulator run $run: BENCH_SIMULATOR is not set"
    failed=$((failed + 1))
  else
    start=$(date +%s.%N)
    (cd "$build" && $BENCH_SIMULATOR -f "$list" --top prq_tb "+test=$run" "+period_ns=$period_ns") > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
      passed=$((passed + 1))
      printf "%-13s pass %6.1f s  (simulator)\n" "$run" "$seconds"
    else
      failed=$((failed + 1))
      printf "%-13s FAIL %6.1f s  (simulator) %s\n" "$run" "$seconds" "$(grep -m 1 '^FIRST\|rror' "$log")"
    fi
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# usage: SIMULATOR="simulator command" tests/scan_shift.sh [--self-test] [NETLIST]   (the Makefile passes the tools'
# SIM_RUN as SIMULATOR; it is called as: $SIMULATOR -f FILELIST --top prq_scan_tb. NETLIST defaults to
# build/layout/3_place.v, and the cells come from PLATFORM_DIR, by default $FLOW_HOME/platforms/asap7)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECK_WORK:-$root/build/checks}/scan_shift
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

self_test=0
netlist=""
for argument in "$@"; do
  case "$argument" in
    --self-test) self_test=1 ;;
    -*) echo "CHECK FAIL scan_shift: unknown option $argument"; exit 2 ;;
    *) netlist=$argument ;;
  esac
done
netlist=${netlist:-$root/build/layout/3_place.v}
netlist=$(realpath -e "$netlist" 2>/dev/null) || { echo "CHECK FAIL scan_shift: no netlist ${netlist}"; exit 1; }

if [ -z "${SIMULATOR:-}" ]; then
  echo "CHECK FAIL scan_shift: SIMULATOR is not set"
  exit 1
fi
mkdir -p "$work"

# cell models from the kit's typical Liberty, all three threshold flavours
# the kit's Verilog flops are primitives that update at once, and a shift behind a clock gate then races through
# two flops per edge (chains measured at half length); Liberty flops give nonblocking ones
cells=$work/cells.v
libraries=""
for flavour in RVT LVT SLVT; do
  for group in AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
      OA_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib SIMPLE_${flavour}_TT_nldm_211120.lib.gz; do
    library=$platform/lib/NLDM/asap7sc7p5t_$group
    if [ ! -f "$library" ]; then
      echo "CHECK FAIL scan_shift: no library $library"
      exit 1
    fi
    libraries="$libraries read_liberty -ignore_miss_func $library;"
  done
done
if ! TMPDIR=/tmp yosys -q -p "$libraries write_verilog -noattr $cells" > "$work/cells.log" 2>&1; then
  echo "CHECK FAIL scan_shift: no cell models, see $work/cells.log"
  exit 1
fi

# run NAME NETLIST: builds and runs the bench, leaves the log in $work/NAME.log
run() {
  local name=$1 source=$2
  local folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder"

  # cells the Liberty leaves without a function: clock gates get a latch model, cells without pins an empty one
  grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' "$source" | tr -d ' ' | sort -u > "$folder/used_cells"
  grep -oE '^module +[A-Za-z0-9_]+' "$cells" | awk '{print $2}' | sort -u > "$folder/known_cells"
  local cell
  for cell in $(comm -23 "$folder/used_cells" "$folder/known_cells"); do
    if [[ "$cell" == ICG* ]]; then
      cat <<EOF
module $cell (output GCLK, input CLK, input ENA, input SE);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
    elif ! grep -qE "^ *$cell [^ ]+ +\(\." "$source"; then
      echo "module $cell; endmodule"
    else
      echo "CHECK FAIL scan_shift: cell $cell has pins and no model" >&2
      return 1
    fi
  done > "$folder/other_cells.v" 2> "$folder/cells.err" || { cat "$folder/cells.err"; return 1; }

  printf '%s\n' "$cells" "$folder/other_cells.v" "$root/rtl/model/fakeregfile_128x64.sv" "$source" \
    "$root/tb/prq_scan_tb.sv" > "$folder/files.f"
  (cd "$folder" && $SIMULATOR -f "$folder/files.f" --top prq_scan_tb) > "$work/$name.log" 2>&1
}

# judge LOG: prints the check line and returns 0 on a pass
judge() {
  local log=$1
  local summary
  summary=$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -n 1)
  case "$summary" in
    "SCAN PASS lengths"*)
      local lengths=${summary#SCAN PASS lengths }
      lengths=${lengths% polarity *}
      local inverting plain
      inverting=$(grep -c '^CHAIN .* length [0-9]* inverting$' "$log")
      plain=$(grep -c '^CHAIN .* length [0-9]* non-inverting$' "$log")
      echo "CHECK PASS scan_shift: 16 chains, lengths $lengths ($inverting inverting, $plain not)"
      return 0 ;;
    "SCAN FAIL"*)
      echo "CHECK FAIL scan_shift: $(grep -E '^CHAIN .*(not steady|no bit|wrong|polarity)' "$log" | head -n 3 | paste -sd ';' -)"
      return 1 ;;
    *)
      echo "CHECK FAIL scan_shift: the bench ended without a result, see $log"
      return 1 ;;
  esac
}

start=$(date +%s)
if [ "$self_test" -eq 0 ]; then
  if ! run netlist "$netlist"; then
    echo "CHECK FAIL scan_shift: the bench did not run on $netlist"
    exit 1
  fi
  judge "$work/netlist.log"
  status=$?
  echo "scan_shift: $(( $(date +%s) - start )) s on $netlist"
  exit $status
fi

# self-test: chain 3 is fed from scan_in[4] instead of its own input, and the check must fail on that chain
broken=$work/broken_chain.v
sed '0,/(scan_in\[3\])/s//(scan_in[4])/' "$netlist" > "$broken"
if cmp -s "$broken" "$netlist"; then
  echo "SELF-TEST FAIL scan_shift: the netlist has no scan_in[3] connection to break"
  exit 1
fi
run broken "$broken"
output=$(judge "$work/broken.log")
echo "$output"
echo "scan_shift self-test: $(( $(date +%s) - start )) s"
if [[ "$output" == "CHECK FAIL scan_shift: CHAIN 3 "* ]]; then
  echo "SELF-TEST PASS scan_shift: the broken chain 3 fails the check"
  exit 0
fi
echo "SELF-TEST FAIL scan_shift: the broken chain 3 was not found"
exit 1

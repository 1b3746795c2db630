#!/bin/bash
# usage: tb/run.sh ["+test=NAME +seed=N" ...], by default every run in design.json
set -u
cd "$(dirname "$0")/.."

build=build/tb
mkdir -p "$build"
rtl=$(grep -v '^\s*\(#\|$\)' rtl/files.f)

# run-time copies of the kit's RAM models, since they OR each write into the old word
mkdir -p "$build/kit"
for ram in fakeram7_256x256 fakeram7_256x32; do
  sed 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' "$FLOW_HOME/platforms/asap7/verilog/$ram.v" > "$build/kit/$ram.v"
done

# probes of unit signals that only some RTL has
defines=()
grep -q 'lane_link_drop' rtl/vqm_link_store.sv && defines+=(+define+VQM_LINK_FOLLOW)
grep -q 'start_bank' rtl/vqm_enqueue.sv && defines+=(+define+VQM_BANK_WRITE)
grep -q 'grant_dram_row' rtl/vqm_descriptor.sv && defines+=(+define+VQM_GRANT_ROWS)
grep -q 'slot_hold_grant_valid' rtl/vqm_dram_read.sv && defines+=(+define+VQM_SLOT_QUERY)
grep -q 'take_hold' rtl/vqm_evict.sv && defines+=(+define+VQM_TAKE_HOLD)
grep -q 'bundle_open_valid' rtl/vqm_evict.sv && defines+=(+define+VQM_EVICT_PROBE)

verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -j 4 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT \
  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
  "${defines[@]}" -Itb --top-module vqm_tb --Mdir "$build/obj" -o vqm_tb \
  tb/vqm_tb.sv $rtl models/*.v "$build/kit/fakeram7_256x256.v" "$build/kit/fakeram7_256x32.v" \
  > "$build/build.log" 2>&1 || { grep -m 5 '%Error' "$build/build.log"; echo "build failed, see $build/build.log"; exit 1; }

if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
fi

passed=0
failed=0
total_start=$(date +%s%N)
for run in "${runs[@]}"; do
  [[ $run == +* ]] || run="+test=$run"
  read -ra args <<< "$run"
  name=$(sed 's/^+//; s/ +/,/g' <<< "$run")
  log=$build/$name.log
  start=$(date +%s%N)
  "$build/obj/vqm_tb" +verilator+seed+1 "${args[@]}" +period_ns=0.888889 > "$log" 2>&1
  seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')
  # Verilator prints its own lines after $finish
  verdict=$(grep -v '^- \|^FIGURE ' "$log" | grep -m 1 'BENCH PASS\|BENCH FAIL' || echo "no verdict")
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Warning.*readmem' "$log"; then
    passed=$((passed + 1))
    printf '%-22s PASS  %5s s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-22s FAIL  %5s s  %s\n' "$name" "$seconds" "$(grep -m 1 '^ERROR\|%Error\|%Warning' "$log")"
  fi
  grep '^FIGURE ' "$log" | sed 's/^/                       /'
done
awk -v a="$total_start" -v b="$(date +%s%N)" 'BEGIN { printf "all runs took %.1f s\n", (b - a) / 1e9 }'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

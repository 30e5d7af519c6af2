#!/bin/bash
# Bench runs in Poppy

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/bench/poppy
mkdir -p "$build"
seed=${SEED:-1}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# list the design, the kit models and the bench
files=$build/files.f
{
  echo "+define+FUNCTIONAL"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  echo "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'
} > "$files"

# run every plusargs entry, or the ones named on the command line
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$build/$name.log
  echo "run $run: started"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 900 poppy sim -f "$files" --top paterna_ssp_tb --timescale 1ns/1ps --seed "$seed" --threads 2 --build-threads 2 \
    $run +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "run $run: pass in ${seconds} s"
  else
    echo "run $run: FAIL (exit $status, last line '$last') in ${seconds} s, see $log"
    failed=1
  fi
  grep '^FIGURE' "$log" || true
done
exit $failed

#!/bin/bash
# System bench runs with the RTL's assertions on

# Sign-off builds the bench without the RTL's concurrent assertions, so a
# broken invariant inside the design passes there unless it also shows at the
# ports. This build turns them on and runs every run of a design description.
# Usage: bench_assertions.sh DESIGN_JSON BUILD_DIR (from the project root)

set -u

design=${1:-design.json}
build=${2:-build/bench_assertions}
jobs=${BENCH_JOBS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# list the design, the kit models and the bench
mapfile -t files < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$design")
mapfile -t includes < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join("-I" + i for i in d["bench"]["inc"] + d["inc"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

# build once with assertions on
echo "bench with assertions: building from $design"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module paterna_ssp_tb --timescale 1ns/1ps -j "$jobs" --build-jobs "$jobs" -Mdir "$build/obj" -o bench \
    "${includes[@]}" "${files[@]}" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL bench with assertions: the bench does not build"
  exit 1
fi

# run each entry and judge its last line and every assertion
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$build/$name.log
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/bench" $run +period_ns="$period" > "$log" 2>&1
  status=$?
  # Verilator prints its own report after the bench's last line
  if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" "$log"; then
    echo "run $run: pass"
  else
    echo "run $run: FAIL (exit $status), see $log"
    grep -m 3 "Assertion failed\|%Error\|BENCH FAIL" "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done
if [ $failed -ne 0 ]; then
  echo "FAIL bench with assertions: $failed of ${#runs[@]} runs"
  exit 1
fi
echo "PASS bench with assertions: all ${#runs[@]} runs"

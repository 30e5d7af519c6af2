#!/usr/bin/env bash
# Frame assembly unit test runner

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${ASSEMBLY_BUILD:-$root/build/assembly}
rtl=${ASSEMBLY_RTL:-$root/rtl}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
tests=(frames_apart late_result_wrong_offset end_meets_resolve short_frame_burst bad_frame_port_busy interleaved_commands
  interleaved_short_frames three_commands_in_turn)
passed=0
failed=0

# check the tools, the kit models and the RTL
for tool in verilator make; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
for model in "$kit/sg13g2_stdcell.v" "$kit/sg13g2_udp.v" "$rtl/ssp_frame_assembly.sv"; do
  if [ ! -f "$model" ]; then
    echo "FAIL $model not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# build the bench with the RTL's assertions on
mkdir -p "$build"
echo "building the frame assembly testbench in $build from $rtl"
sources=(
  "$rtl/ssp_pkg.sv"
  "$rtl/ssp_clock_gate.sv"
  "$rtl/ssp_frame_assembly.sv"
  "$root/tests/unit/assembly/tb_assembly.sv"
  "$kit/sg13g2_stdcell.v"
  "$kit/sg13g2_udp.v"
)
if ! timeout 600 verilator --binary --timing --assert -j 2 --threads 1 -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module tb_assembly --Mdir "$build/obj" -o tb_assembly \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL testbench build"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run each test on its own. A failed assertion of the design is reported and
# the run goes on, so that the test's own checks still speak, and the test
# fails.
for name in "${tests[@]}"; do
  log=$build/$name.log
  timeout 300 "$build/obj/tb_assembly" "+test=$name" +verilator+error+limit+1000 > "$log" 2>&1
  status=$?
  sed -n '/^test \|^  /p' "$log"
  asserts=$(grep -c 'Assertion failed' "$log")
  if [ "$asserts" -ne 0 ]; then
    grep 'Assertion failed' "$log" | sed 's/^\[[0-9]*\] //; s/^%Error: [^ ]* //' | sort | uniq -c | sed 's/^ */  assertion: /'
  fi
  if grep -qx "PASS $name" "$log" && [ "$asserts" -eq 0 ] && [ $status -eq 0 ] \
      && grep -qx '1 passed, 0 failed' "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  elif grep -qx "FAIL $name" "$log"; then
    echo "FAIL $name"
    failed=$((failed + 1))
  elif grep -qx "PASS $name" "$log" && [ "$asserts" -ne 0 ]; then
    echo "FAIL $name (its checks pass, $asserts assertion failures)"
    failed=$((failed + 1))
  else
    echo "FAIL $name (no result, exit $status, last line '$(tail -n 1 "$log")')"
    failed=$((failed + 1))
  fi
done

# The bench must catch a COMMIT and a payload dword that differ from the
# frames sent.
echo "running frames_apart against a wrong expected COMMIT and payload dword"
timeout 300 "$build/obj/tb_assembly" +test=frames_apart +break_expected +verilator+error+limit+1000 \
  > "$build/fault.log" 2>&1
if grep -qx 'FAIL frames_apart' "$build/fault.log" \
    && grep -q 'COMMIT request 1 .* needs start' "$build/fault.log" \
    && grep -q 'payload dwords .* never written' "$build/fault.log"; then
  echo "PASS bench_detects_wrong_commit"
  passed=$((passed + 1))
else
  tail -5 "$build/fault.log"
  echo "FAIL bench_detects_wrong_commit"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

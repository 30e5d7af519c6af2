#!/usr/bin/env bash
# Transport unit test runner

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${TRANSPORT_BUILD:-$root/build/transport}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
passed=0
failed=0

# check the tools and the kit models
for tool in verilator make; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "${models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "FAIL kit model $model not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# build the bench
mkdir -p "$build"
echo "building the transport testbench in $build"
sources=(
  "$root/rtl/ssp_pkg.sv"
  "$root/rtl/ssp_clock_gate.sv"
  "$root/rtl/ssp_sram_64x64.sv"
  "$root/rtl/ssp_tag_wait_queue.sv"
  "$root/rtl/ssp_tag_order.sv"
  "$root/rtl/ssp_page_allocator.sv"
  "$root/rtl/ssp_resequencer.sv"
  "$root/rtl/ssp_tag_engine.sv"
  "$root/rtl/ssp_frame_assembly.sv"
  "$root/rtl/ssp_frame_build.sv"
  "$root/rtl/ssp_frame_response_table.sv"
  "$root/rtl/ssp_transport.sv"
  "$root/tests/unit/transport/tb_transport.sv"
  "${models[@]}"
)
if ! timeout 600 verilator --binary --timing --assert -j 2 --threads 1 -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module tb_transport --Mdir "$build/obj" -o tb_transport \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL testbench build"
  echo "0 passed, 1 failed"
  exit 1
fi

# run the tests
echo "running the transport tests"
timeout 300 "$build/obj/tb_transport" | tee "$build/run.log"
if ! grep -Eq '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log"; then
  echo "FAIL testbench ended without a summary"
  failed=$((failed + 1))
fi
passed=$((passed + $(grep -c '^PASS ' "$build/run.log")))
failed=$((failed + $(grep -c '^FAIL ' "$build/run.log")))

# The bench must catch a DATA record whose payload is wrong.
echo "running the bench against a wrong expected payload"
timeout 300 "$build/obj/tb_transport" +break_data > "$build/fault.log"
if grep -q '^FAIL write$' "$build/fault.log"; then
  echo "PASS bench_detects_bad_payload"
  passed=$((passed + 1))
else
  echo "FAIL bench_detects_bad_payload"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

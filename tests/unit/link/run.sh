#!/usr/bin/env bash
# Link unit test runner

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LINK_BUILD:-$root/build/link}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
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
for model in "$kit/sg13g2_stdcell.v" "$kit/sg13g2_udp.v"; do
  if [ ! -f "$model" ]; then
    echo "FAIL kit model $model not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# build the bench
mkdir -p "$build"
echo "building the link testbench in $build"
sources=(
  "$root/rtl/ssp_pkg.sv"
  "$root/rtl/ssp_sync.sv"
  "$root/rtl/ssp_reset_sync.sv"
  "$root/rtl/ssp_clock_gate.sv"
  "$root/rtl/ssp_scrambler.sv"
  "$root/rtl/ssp_crc32.sv"
  "$root/rtl/ssp_rx_front.sv"
  "$root/rtl/ssp_elastic_buffer.sv"
  "$root/rtl/ssp_rx_framer.sv"
  "$root/rtl/ssp_connection.sv"
  "$root/rtl/ssp_tx_framer.sv"
  "$root/rtl/ssp_link.sv"
  "$root/tests/unit/link/tb_link.sv"
  "$kit/sg13g2_stdcell.v"
  "$kit/sg13g2_udp.v"
)
if ! timeout 600 verilator --binary --timing -j 2 --threads 1 -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module tb_link --Mdir "$build/obj" -o tb_link \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL testbench build"
  echo "0 passed, 1 failed"
  exit 1
fi

# run the tests
echo "running the link tests"
timeout 300 "$build/obj/tb_link" | tee "$build/run.log"
if ! grep -Eq '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log"; then
  echo "FAIL testbench ended without a summary"
  failed=$((failed + 1))
fi
passed=$((passed + $(grep -c '^PASS ' "$build/run.log")))
failed=$((failed + $(grep -c '^FAIL ' "$build/run.log")))

# The link must also work with a lane level that arrives ahead of the pointers.
echo "running the link tests with the lane level one flop behind the catch flop"
timeout 300 "$build/obj/tb_link" +fast_lane_level > "$build/fast.log"
if grep -Eq '^[0-9]+ passed, 0 failed$' "$build/fast.log"; then
  echo "PASS fast_lane_level"
  passed=$((passed + 1))
else
  grep '^FAIL ' "$build/fast.log"
  echo "FAIL fast_lane_level"
  failed=$((failed + 1))
fi

# The bench must catch a bad CRC that it expects to be good.
echo "running the bench against a frame with a damaged CRC"
timeout 300 "$build/obj/tb_link" +bad_crc > "$build/fault.log"
if grep -q '^FAIL rx_frame$' "$build/fault.log"; then
  echo "PASS bench_detects_bad_crc"
  passed=$((passed + 1))
else
  echo "FAIL bench_detects_bad_crc"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

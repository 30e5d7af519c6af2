#!/usr/bin/env bash
# Data buffer testbench build
# Usage: build.sh RTL_FOLDER BUILD_FOLDER

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:?usage: build.sh RTL_FOLDER BUILD_FOLDER}
build=${2:?usage: build.sh RTL_FOLDER BUILD_FOLDER}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
jobs=${BUFFER_JOBS:-2}

# check the tools and the kit models
for tool in verilator make; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "${models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "FAIL kit model $model not found"
    exit 1
  fi
done

# build the bench
sources=(
  "$rtl/ssp_pkg.sv"
  "$rtl/ssp_clock_gate.sv"
  "$rtl/ssp_sram_256x64.sv"
  "$rtl/ssp_bank_arbiter.sv"
  "$rtl/ssp_buffer_queue.sv"
  "$rtl/ssp_data_buffer.sv"
  "$root/tests/unit/buffer/buffer_tb.sv"
  "${models[@]}"
)
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "FAIL source $source not found"
    exit 1
  fi
done
# leave the pointer rule check out for an arbiter without urgent inputs
defines=(-DFUNCTIONAL)
if ! grep -q "urgent" "$rtl/ssp_bank_arbiter.sv"; then
  echo "the arbiter in $rtl has no urgent inputs: plain rotation, no pointer rule check"
  defines+=(-DPLAIN_ARBITER)
fi
mkdir -p "$build"
echo "building the data buffer testbench from $rtl in $build"
if ! timeout 600 verilator --binary --timing --assert -j "$jobs" --threads 1 "${defines[@]}" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module buffer_tb --Mdir "$build/obj" -o buffer_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL testbench build, see $build/build.log"
  exit 1
fi

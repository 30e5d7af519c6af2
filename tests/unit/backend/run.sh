#!/bin/bash
# Backend side unit tests

set -u
cd "$(dirname "$0")/../../.."
root=$PWD
build=${BUILD_DIR:-$root/build/backend/unit}
library=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

models=(
  "$library/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$library/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
wrappers=(rtl/ssp_pkg.sv rtl/ssp_sync.sv rtl/ssp_reset_sync.sv rtl/ssp_clock_gate.sv rtl/ssp_sram_256x64.sv)
passed=0
failed=0

# build one testbench
build_bench() {
  local top=$1
  shift
  echo "building $top"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --timescale 1ns/1ps -j 2 --Mdir "$build/$top" --top-module "$top" \
      "${wrappers[@]}" "$@" "${models[@]}" > "$build/$top.build.log" 2>&1; then
    echo "  build failed, see $build/$top.build.log"
    return 1
  fi
}

# run a bench, expecting a pass or a caught fault
run_bench() {
  local top=$1
  local expect=$2
  local name=$3
  local pattern=$4
  shift 4
  local seed=$((RANDOM * 32768 + RANDOM))
  local log="$build/$name.log"
  echo "running $name (seed $seed)"
  timeout 120 "$build/$top/V$top" +verilator+seed+$seed "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(resend|records|responses|idle edges|late clear|stopped idle|registers|throughput):" "$log" | sed 's/^/  /'
  local verdict
  verdict=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$log" | tail -1)
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && [ "$verdict" = "1 passed, 0 failed" ]; then
      passed=$((passed + 1))
      echo "  pass"
    else
      failed=$((failed + 1))
      echo "FAIL $name (exit $status, '$verdict'), see $log"
    fi
  else
    if [ "$verdict" = "0 passed, 1 failed" ] && grep -q "^FAIL.*$pattern" "$log"; then
      passed=$((passed + 1))
      echo "  fault caught: $(grep -m1 "^FAIL.*$pattern" "$log")"
    else
      failed=$((failed + 1))
      echo "FAIL $name: injected fault not caught (exit $status), see $log"
    fi
  fi
}

if build_bench backend_tb rtl/ssp_resets.sv rtl/ssp_bank_arbiter.sv rtl/ssp_buffer_queue.sv \
    rtl/ssp_data_buffer.sv rtl/ssp_async_fifo.sv rtl/ssp_backend_port.sv rtl/ssp_target_port.sv \
    tests/unit/backend/backend_tb.sv; then
  run_bench backend_tb pass records_1 -
  run_bench backend_tb pass records_2 -
  run_bench backend_tb pass records_3 -
  run_bench backend_tb pass idle_clear_late - +late_clear
  run_bench backend_tb pass response_end_stopped_idle - +response_end_stop
  run_bench backend_tb pass throughput_lanes_half_rate - +throughput +lane_gap=1
  run_bench backend_tb pass throughput_lanes_random - +throughput
  run_bench backend_tb fault fault_early_done 'before the backend accepted' +fault=early_done
  run_bench backend_tb fault fault_corrupt 'beat 2:' +fault=corrupt
  run_bench backend_tb fault fault_short_idle 'rewound after' +fault=short_idle
  run_bench backend_tb fault fault_service 'refused 2 cycles' +fault=service +throughput +lane_gap=1
else
  failed=$((failed + 11))
fi

if build_bench registers_tb rtl/ssp_core_registers.sv rtl/ssp_register_file.sv \
    tests/unit/backend/registers_tb.sv; then
  run_bench registers_tb pass registers -
  run_bench registers_tb fault fault_register_read 'ID: read' +fault=register_read
else
  failed=$((failed + 2))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

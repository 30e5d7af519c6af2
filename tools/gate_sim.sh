#!/bin/bash
# Gate-level scan shift and reset checks in Poppy

set -u

if [ $# -ne 3 ]; then
  echo "usage: $0 scan-shift|reset-x NETLIST OUT_DIR" >&2
  exit 2
fi
check=$1
netlist=$2
out=$3
threads=${GATE_THREADS:-4}
python=${PYTHON:-python3}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

case $check in
  scan-shift) top=scan_shift_tb; bench=tests/gate/scan_shift_tb.sv; verdict="SCAN SHIFT PASS" ;;
  reset-x) top=reset_x_tb; bench=tests/gate/reset_x_tb.sv; verdict="RESET X PASS" ;;
  *) echo "$check: no such check" >&2; exit 2 ;;
esac

if [ ! -s "$netlist" ]; then
  echo "$check: FAIL, netlist $netlist is missing or empty"
  exit 1
fi
if ! command -v poppy > /dev/null; then
  echo "$check: FAIL, poppy is not on PATH"
  exit 1
fi
mkdir -p "$out"
rm -f "$out"/*.log "$out"/chains.plusargs

# list the kit's cell and SRAM models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=$out/models.f
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
} > "$models"
while read -r file; do
  case $file in +*) continue ;; esac
  if [ ! -s "$file" ]; then
    echo "$check: FAIL, model $file is missing"
    exit 1
  fi
done < "$models"

# run one bench and judge its exit and last line
run() {
  local name=$1 expected=$2
  shift 2
  local log=$out/$name.log
  local start=$SECONDS
  timeout 900 poppy sim -f "$models" "$@" --timescale 1ns/1ps -nospecify \
    --threads "$threads" --build-threads "$threads" 2>&1 | tee "$log" | grep --line-buffered -v "warning: "
  local status=${PIPESTATUS[0]}
  local last
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "$expected" ]; then
    echo "$check: $name passed in $((SECONDS - start)) s"
    return 0
  fi
  if [ $status -eq 124 ]; then
    echo "$check: $name timed out after 900 s, see $log"
  else
    echo "$check: $name FAILED (exit $status, last line '$last') in $((SECONDS - start)) s, see $log"
  fi
  return 1
}

# The flops get no Q delay. Icarus Verilog loses bits behind a zero-delay
# clock tree with the kit's models, and this bench fails there. It must pass
# in poppy before either check is trusted.
echo "$check: clock race bench"
run clock_race "CLOCK RACE PASS: capture order held behind 20 buffers" tests/gate/clock_race_tb.sv --top clock_race_tb \
  || exit 1

start=$SECONDS
echo "$check: $netlist"
case $check in
  scan-shift)
    # trace the chains, then shift
    "$python" tests/gate/scan_chains.py "$netlist" --plusargs "$out/chains.plusargs" --order "$out/chains.txt" \
      | tee "$out/trace.log"
    if [ "${PIPESTATUS[0]}" -ne 0 ] || [ ! -s "$out/chains.plusargs" ]; then
      echo "$check: FAIL, the chains do not trace"
      exit 1
    fi
    # shellcheck disable=SC2046
    run scan_shift "$verdict" "$netlist" "$bench" --top "$top" $(cat "$out/chains.plusargs") || exit 1
    ;;
  reset-x)
    run reset_x "$verdict" "$netlist" "$bench" --top "$top" || exit 1
    ;;
esac
echo "$check: PASS in $((SECONDS - start)) s"

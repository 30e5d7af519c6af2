#!/usr/bin/env bash
# Data buffer unit test runner

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUFFER_BUILD:-$root/build/tests/buffer}
jobs=${BUFFER_JOBS:-2}
passed=0
failed=0

# check the sweep's tools, then build the bench
if ! command -v xargs > /dev/null; then
  echo "FAIL xargs not found"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! bash "$root/tests/unit/buffer/build.sh" "${BUFFER_RTL:-$root/rtl}" "$build"; then
  echo "0 passed, 1 failed"
  exit 1
fi

# run the tests
# The seed is fixed so that every run repeats exactly. BUFFER_SEED picks
# another, and BUFFER_SEED=random a fresh one.
seed=${BUFFER_SEED:-1}
if [ "$seed" = random ]; then
  seed=$((RANDOM * 32768 + RANDOM))
fi
echo "running the data buffer tests (seed $seed)"
timeout 300 "$build/obj/buffer_tb" +verilator+seed+$seed | tee "$build/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
  echo "FAIL testbench exited with status $status"
  failed=$((failed + 1))
fi
if ! grep -Eq '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log"; then
  echo "FAIL testbench ended without a summary"
  failed=$((failed + 1))
fi
passed=$((passed + $(grep -c '^PASS ' "$build/run.log")))
failed=$((failed + $(grep -c '^FAIL ' "$build/run.log")))

# Each fault run gives the bench one wrong expectation or bad input, and one
# test must fail on it with the given error.
expect_fault() {
  local fault=$1
  local test=$2
  local pattern=$3
  shift 3
  local log="$build/fault_$fault.log"
  echo "running the bench with fault $fault"
  timeout 300 "$build/obj/buffer_tb" +verilator+seed+$seed +fault="$fault" "$@" > "$log" 2>&1
  if grep -q "^FAIL $test\$" "$log" && grep -q "error.*$pattern" "$log"; then
    echo "PASS bench_detects_$fault"
    grep -m1 "error.*$pattern" "$log"
    passed=$((passed + 1))
  else
    echo "FAIL bench_detects_$fault, see $log"
    failed=$((failed + 1))
  fi
}

expect_fault word fill_readback 'word 1234 taken .* returned'
expect_fault service one_bank_saturated 'waited more than 4 cycles'
expect_fault write_latency_min fill_readback 'write latency 4, below 5'
expect_fault write_latency_max one_bank_saturated 'write latency 12, above 11'
expect_fault read_latency_min fill_readback 'read latency 7, below 8'
expect_fault read_latency_max one_bank_saturated 'read latency 15, above 14'
expect_fault order random_all_banks 'data read of word .* returned'
expect_fault write_record random_all_banks 'matches no writer'
expect_fault pair_skew reader_pair 'cycles with both readers returning from one pair'
expect_fault reader_rate page_read_rate 'below 2 in 3'
expect_fault phase_reader_rate page_read_phase 'in phase .* below 2 in 3'
expect_fault pointer_rule one_bank_saturated 'bank 5 arbiter granted .* where the pointer rule grants'
expect_fault urgent_limit fill_readback 'urgent flags .* where the refusal counts give'

# A reset one cycle short leaves a stale word, which the design's own
# assertions may also see, so they are let run on for this fault alone.
expect_fault short_reset reset_traffic 'read latency [0-6], below 7' +verilator+error+limit+100000

# page read sweep
# The phase in which the data reader meets both lanes in page_read_rate is
# set by the traffic of the tests before it, so each seed runs the bench up
# to that test. Seeds run in parallel, BUFFER_JOBS at a time.
sweep="$build/sweep"
rm -rf "$sweep"
mkdir -p "$sweep"
echo "running page_read_rate on seeds 100 to 400, $jobs at a time"
seq 100 400 | xargs -P "$jobs" -I {} sh -c \
  'timeout 300 "$1" +verilator+seed+{} +last_test=page_read_rate > "$2/seed_{}.log" 2>&1; echo $? > "$2/seed_{}.status"' \
  sh "$build/obj/buffer_tb" "$sweep"

# check every seed's run and its word count
sweep_failed=0
words_low=
words_high=
for seed in $(seq 100 400); do
  log="$sweep/seed_$seed.log"
  status=$(cat "$sweep/seed_$seed.status" 2> /dev/null)
  words=$(sed -n 's/^  data reader took \([0-9]*\) words in 3000 cycles, .*/\1/p' "$log" 2> /dev/null)
  problem=
  if [ "$status" != 0 ]; then
    problem="exited with status ${status:-none}"
  elif ! grep -q '^[0-9]* passed, 0 failed$' "$log"; then
    problem="$(grep -m1 '^FAIL ' "$log" || echo 'no summary line')"
  elif ! grep -q '^PASS page_read_rate$' "$log"; then
    problem="page_read_rate did not run"
  elif [ -z "$words" ]; then
    problem="no word count"
  fi
  if [ -n "$words" ]; then
    if [ -z "$words_low" ] || [ "$words" -lt "$words_low" ]; then words_low=$words; fi
    if [ -z "$words_high" ] || [ "$words" -gt "$words_high" ]; then words_high=$words; fi
  fi
  if [ -n "$problem" ] || [ "$words" -lt 2000 ]; then
    echo "  seed $seed: data reader took ${words:-no} words in 3000 cycles${problem:+, $problem}, see $log"
    sweep_failed=$((sweep_failed + 1))
  fi
done
if [ "$sweep_failed" -eq 0 ]; then
  echo "PASS page_read_sweep: data reader took $words_low to $words_high words in 3000 cycles on seeds 100 to 400"
  passed=$((passed + 1))
else
  echo "FAIL page_read_sweep: $sweep_failed of 301 seeds failed, data reader $words_low to $words_high words in 3000 cycles"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Response read valid flag proofs

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${FORMAL_BUILD:-$root/build/formal/response_valid}
passed=0
failed=0

# check the tools
for tool in sby yosys yices-smt2 yosys-abc; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Each proof must end PASS and each control FAIL with a counterexample. An
# error, a time-out or an unknown result counts as a failure either way.
run_task() {
  local task=$1
  local expected=$2
  local log="$build/$task.log"
  echo "running $task, expecting $expected"
  (cd "$here" && timeout 600 sby -f -d "$build/$task" response_valid.sby "$task") > "$log" 2>&1
  local status
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -1)
  if [ "$status" = "$expected" ]; then
    echo "PASS $task: $status"
    grep -m1 "failed assertion" "$log" | sed 's/^.*summary: */  /'
    passed=$((passed + 1))
  else
    echo "FAIL $task: ${status:-no result} where $expected was expected, see $log"
    failed=$((failed + 1))
  fi
}

# Take the build folder as an absolute path, since sby runs from this folder.
mkdir -p "$build"
build=$(cd "$build" && pwd)
run_task flag_rule PASS
run_task flag_functional PASS
run_task flag_any_reset FAIL
run_task flag_two_stages FAIL
run_task loads PASS
run_task loads_raw_flag FAIL

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

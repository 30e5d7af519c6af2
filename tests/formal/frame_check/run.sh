#!/usr/bin/env bash
# Frame assembly proofs

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${FORMAL_BUILD:-$root/build/formal/frame_check}
passed=0
failed=0

# check the tools
for tool in sby yosys yices-smt2 yosys-abc git; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Take release 1.1's frame assembly from its commit for the control, so
# that no copy of it is kept beside the RTL.
mkdir -p "$build/sources"
export FRAME_CHECK_RELEASE_1_1="$build/sources/ssp_frame_assembly_1_1.sv"
if ! git -C "$root" show 483e5c4:rtl/ssp_frame_assembly.sv > "$FRAME_CHECK_RELEASE_1_1"; then
  echo "FAIL release 1.1's frame assembly could not be read from commit 483e5c4"
  echo "0 passed, 1 failed"
  exit 1
fi

# Make the control that lets a check out while its frame's commit waits,
# from the RTL at run time, and stop if either edit no longer applies.
export FRAME_CHECK_HAZARD="$build/sources/ssp_frame_assembly_hazard.sv"
sed -e 's/assign check_held = check_open;/assign check_held = check_open \&\& !decided;/' \
  -e 's/assign commit_want = decided \&\& frame_commits;/assign commit_want = decided \&\& frame_commits \&\& !(check_want \&\& !check_held);/' \
  "$root/rtl/ssp_frame_assembly.sv" > "$FRAME_CHECK_HAZARD"
if [ "$(diff "$root/rtl/ssp_frame_assembly.sv" "$FRAME_CHECK_HAZARD" | grep -c '^>')" -ne 2 ]; then
  echo "FAIL the check hazard control could not be made from rtl/ssp_frame_assembly.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

# Each proof must end PASS and each control FAIL with a counterexample. An
# error, a time-out or an unknown result counts as a failure either way.
run_task() {
  local task=$1
  local expected=$2
  local log="$build/$task.log"
  echo "running $task, expecting $expected"
  (cd "$here" && timeout 900 sby -f -d "$build/$task" frame_check.sby "$task") > "$log" 2>&1
  local status
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -1)
  local seconds
  seconds=$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' "$log" | tail -1)
  if [ "$status" = "$expected" ]; then
    echo "PASS $task: $status in ${seconds:-?} s"
    passed=$((passed + 1))
  else
    echo "FAIL $task: ${status:-no result} where $expected was expected, see $log"
    failed=$((failed + 1))
  fi
  grep -E "failed assertion|reached cover" "$log" | sed 's/^.*summary: */  /'

  # list the failures that the log's summary leaves out
  if [ -f "$build/$task/FAIL" ]; then
    grep "failed assertion" "$build/$task/FAIL" | tail -n +7 | sed 's/^ */  /'
  fi
}

# The controls that keep going after each failure must see every named
# assertion fail.
run_each() {
  local task=$1
  shift
  run_task "$task" FAIL
  local name
  for name in "$@"; do
    if ! grep -Eq "Assert failed in .*u_ghost\.$name( |$)" "$build/$task.log"; then
      echo "FAIL $task: $name was not seen to fail"
      failed=$((failed + 1))
    fi
  done
}

run_task lane_a PASS
run_task lane_a_release_1_1 FAIL
run_task port_wait PASS
run_task frame_check PASS
run_task frame_check_real PASS
run_task frame_room PASS
run_task frame_actions PASS
run_task release_1_1 FAIL
run_each release_1_1_each own_result commit_once commit_kept one_check check_header check_after_commit commit_owed_first resolve_due
run_each release_1_1_actions commit_own alloc_kept
run_each check_before_commit check_after_commit

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

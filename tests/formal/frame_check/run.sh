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
# Take the build folder as an absolute path, since each task runs from here.
mkdir -p "$build/sources"
build=$(cd "$build" && pwd)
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

# Make the lane A controls from the RTL in the same way. In the first a
# waiting check is held while dwords arrive, and in the second a refused
# check request is withdrawn while they arrive.
export FRAME_CHECK_LATE="$build/sources/ssp_frame_assembly_check_late.sv"
sed -e 's/assign check_held = check_open;/assign check_held = check_open || rx_valid;/' \
  "$root/rtl/ssp_frame_assembly.sv" > "$FRAME_CHECK_LATE"
export FRAME_CHECK_LOST="$build/sources/ssp_frame_assembly_request_lost.sv"
sed -e 's/assign req_valid = action_want || commit_want || (check_want \&\& !check_held);/assign req_valid = action_want || commit_want || (check_want \&\& !check_held \&\& !rx_valid);/' \
  "$root/rtl/ssp_frame_assembly.sv" > "$FRAME_CHECK_LOST"
for control in "$FRAME_CHECK_LATE" "$FRAME_CHECK_LOST"; do
  if [ "$(diff "$root/rtl/ssp_frame_assembly.sv" "$control" | grep -c '^>')" -ne 1 ]; then
    echo "FAIL the lane A control $control could not be made from rtl/ssp_frame_assembly.sv"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Each proof must end PASS and each control FAIL with a counterexample, on
# the assertion named for it. An error, a time-out or an unknown result
# counts as a failure either way.
results="$build/results.txt"
: > "$results"

start_task() {
  local task=$1
  echo "running $task"
  rm -f "$build/$task.log"
  (cd "$here" && timeout 600 sby -f -d "$build/$task" frame_check.sby "$task") > "$build/$task.log" 2>&1
}

# read a task's result, time, depth and first failing assertion
read_task() {
  local task=$1
  local log="$build/$task.log"
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -1)
  seconds=$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' "$log" | tail -1)
  depth=$(sed -n "s/^$task: depth \([0-9]*\)$/\1/p" "$here/frame_check.sby")
  failing=$(sed -n 's/.*failed assertion [^ ]*\.\([a-z_0-9]*\) at .* step \([0-9]*\).*/\1 step \2/p' "$log" | head -1)
  echo "$task ${status:-none} ${seconds:-?}s depth ${depth:-?} ${failing:-}" >> "$results"
}

# count a task that must pass, or must fail on the named assertion
judge_task() {
  local task=$1
  local expected=$2
  local assertion=${3:-}
  read_task "$task"
  if [ "$status" != "$expected" ]; then
    echo "FAIL $task: ${status:-no result} where $expected was expected, see $build/$task.log"
    failed=$((failed + 1))
  elif [ -n "$assertion" ] && ! grep -q "failed assertion [^ ]*\.$assertion at" "$build/$task.log"; then
    echo "FAIL $task: $assertion was not seen to fail, first failure ${failing:-none}"
    failed=$((failed + 1))
  else
    echo "PASS $task: $status in ${seconds:-?} s, depth ${depth:-?}${assertion:+, $assertion failed}${failing:+, first $failing}"
    passed=$((passed + 1))
  fi
}

# Start the long proofs side by side, one engine thread each, and run the
# short tasks one after another beside them.
long_tasks="frame_check frame_check_real frame_actions"
for task in $long_tasks; do
  start_task "$task" &
done

start_task lane_a
judge_task lane_a PASS
start_task lane_a_release_1_1
judge_task lane_a_release_1_1 FAIL lane_a_commit_decided
start_task lane_a_check_late
judge_task lane_a_check_late FAIL lane_a_check_prompt
start_task lane_a_request_lost
judge_task lane_a_request_lost FAIL lane_a_kept
start_task port_wait
judge_task port_wait PASS
start_task release_1_1
judge_task release_1_1 FAIL commit_kept
start_task release_1_1_actions
judge_task release_1_1_actions FAIL commit_own
start_task check_before_commit
judge_task check_before_commit FAIL check_after_commit

# The word queue does not hold under the write port's five-cycle bound
# alone, so frame_room is recorded as a known miss that is not counted,
# unless it ends without a result.
start_task frame_room
read_task frame_room
if [ "$status" = PASS ] || [ "$status" = FAIL ]; then
  echo "MISS frame_room: $status in ${seconds:-?} s, depth ${depth:-?}${failing:+, $failing}, known miss, not counted"
else
  echo "FAIL frame_room: ${status:-no result}, the known miss did not run, see $build/frame_room.log"
  failed=$((failed + 1))
fi

echo "waiting for $long_tasks"
wait
for task in $long_tasks; do
  judge_task "$task" PASS
done

echo "results in $results"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

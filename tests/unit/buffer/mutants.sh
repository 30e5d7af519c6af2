#!/usr/bin/env bash
# Bank arbiter mutants on the data buffer bench

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUFFER_MUTANTS_BUILD:-$root/build/tests/buffer_mutants}
seed=${BUFFER_SEED:-1}
banks=8
passed=0
failed=0

# Copy the RTL and, for a bank number, hold the arbiter's condition
# meet && reader_refused at 1 on that bank alone, so its pointer follows the
# winner in every cycle. Each edit must match exactly once.
make_copy() {
  local bank=$1
  local folder=$2
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$root/rtl" "$folder/rtl" || return 1
  if [ "$bank" = none ]; then
    return 0
  fi
  local arbiter="$folder/rtl/ssp_bank_arbiter.sv"
  local buffer="$folder/rtl/ssp_data_buffer.sv"
  if [ "$(grep -c '^  parameter int READER = 3$' "$arbiter")" != 1 ] \
      || [ "$(grep -c 'end else if (meet && reader_refused) begin' "$arbiter")" != 1 ] \
      || [ "$(grep -c '^      \.READER(DATA_READER)$' "$buffer")" != 1 ]; then
    echo "  the arbiter or its instance no longer has the lines that the mutant edits"
    return 1
  fi
  sed -i -e 's/^  parameter int READER = 3$/  parameter int READER = 3,\n  parameter bit POINTER_MUTANT = 1'"'"'b0/' \
    -e 's/end else if (meet && reader_refused) begin/end else if ((meet \&\& reader_refused) || POINTER_MUTANT) begin/' \
    "$arbiter"
  sed -i "s/^      \\.READER(DATA_READER)\$/      .READER(DATA_READER),\\n      .POINTER_MUTANT(bank == $bank)/" "$buffer"
  if ! grep -q '|| POINTER_MUTANT) begin' "$arbiter" || ! grep -q "\.POINTER_MUTANT(bank == $bank)" "$buffer"; then
    echo "  the mutant edit did not apply"
    return 1
  fi
}

# build one copy and run the bench on it once
run_copy() {
  local name=$1
  local bank=$2
  local folder="$build/$name"
  echo "$name: copying rtl to $folder"
  if ! make_copy "$bank" "$folder"; then
    return 1
  fi
  bash "$root/tests/unit/buffer/build.sh" "$folder/rtl" "$folder" 2>&1 | sed "s/^/$name: /"
  if [ "${PIPESTATUS[0]}" -ne 0 ]; then
    return 1
  fi
  echo "$name: running the bench (seed $seed)"
  timeout 300 "$folder/obj/buffer_tb" +verilator+seed+$seed > "$folder/run.log" 2>&1
  echo $? > "$folder/status"
  echo "$name: $(grep -h '^PASS \|^FAIL ' "$folder/run.log" | tr '\n' ' ')"
}

mkdir -p "$build"

# unmodified RTL
if run_copy unmodified none && [ "$(cat "$build/unmodified/status")" = 0 ] \
    && grep -q '^[0-9]* passed, 0 failed$' "$build/unmodified/run.log" \
    && ! grep -q 'error at cycle' "$build/unmodified/run.log"; then
  echo "PASS unmodified: $(grep '^[0-9]* passed, ' "$build/unmodified/run.log")"
  passed=$((passed + 1))
else
  echo "FAIL unmodified: the bench does not pass on the copy of rtl, see $build/unmodified"
  failed=$((failed + 1))
fi

# one mutant a bank
# A mutant is caught when a test fails on the pointer rule at its own bank
# and the rule holds at every other bank.
for bank in $(seq 0 $((banks - 1))); do
  name=bank_$bank
  log="$build/$name/run.log"
  if ! run_copy "$name" "$bank"; then
    echo "FAIL $name: the mutant copy was not built, see $build/$name"
    failed=$((failed + 1))
    continue
  fi
  first=$(grep -m1 "error at cycle [0-9]*: bank $bank arbiter granted .* where the pointer rule grants" "$log")
  others=$(grep "error at cycle [0-9]*: bank [0-9] arbiter" "$log" | grep -v ": bank $bank arbiter" | head -1)
  if ! grep -Eq '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
    echo "FAIL $name: the run ended without a summary (status $(cat "$build/$name/status")), see $log"
    failed=$((failed + 1))
  elif [ -z "$first" ]; then
    echo "FAIL $name: no test failed on the pointer rule of bank $bank, see $log"
    failed=$((failed + 1))
  elif [ -n "$others" ]; then
    echo "FAIL $name: the pointer rule also failed on another bank, see $log"
    echo "$others"
    failed=$((failed + 1))
  else
    test=$(awk -v line="$first" '$0 == line { found = 1 } found && /^FAIL / { print $2; exit }' "$log")
    echo "PASS $name: caught in ${test:-no named test}"
    echo "$first"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

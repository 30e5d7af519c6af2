#!/bin/bash
# Release 1.1 tests on the release 1.0 RTL

# Every test that the patch eco/tests.patch adds or changes must fail on the
# 1.0 RTL. The patch is applied to a copy of the sources without the RTL
# patch, each bench runs there, and each name in eco/fail_on_1v0.txt must
# fail. A test that passes, or a bench that fails to build, fails the check.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${ECO_TESTS_DIR:-build/eco/tests_1v0}
expected=${ECO_TESTS_EXPECTED:-eco/fail_on_1v0.txt}

test -s eco/tests.patch || { echo "FAIL eco/tests.patch is missing or empty"; exit 1; }
test -s "$expected" || { echo "FAIL $expected is missing or empty"; exit 1; }

# copy the release sources and apply the test patch alone
echo "tests on 1.0: copying the release sources to $build/src"
rm -rf "$build" && mkdir -p "$build/src"
cp -r rtl tb model tests tools design.json "$build/src/"
patch -d "$build/src" -p1 --no-backup-if-mismatch --forward --batch --silent < eco/tests.patch \
  || { echo "FAIL eco/tests.patch does not apply to the release sources"; exit 1; }
cd "$build/src"
mkdir -p build

# run each bench and collect the names that fail
failures=../failures.txt
: > "$failures"

echo "tests on 1.0: link unit bench"
LINK_BUILD=build/link bash tests/unit/link/run.sh > ../unit_link.log 2>&1
grep -E '^[0-9]+ passed, [0-9]+ failed$' ../unit_link.log || { echo "FAIL link unit bench gave no summary"; exit 1; }
sed -n 's/^FAIL \([a-z0-9_]*\).*/link \1/p' ../unit_link.log >> "$failures"

echo "tests on 1.0: data buffer unit bench"
bash tests/unit/buffer/run.sh > ../unit_buffer.log 2>&1
grep -E '^[0-9]+ passed, [0-9]+ failed$' ../unit_buffer.log || { echo "FAIL data buffer unit bench gave no summary"; exit 1; }
sed -n 's/^FAIL \([a-z0-9_]*\).*/buffer \1/p' ../unit_buffer.log >> "$failures"

for run in $(sed -n 's/^bench //p' "$root/$expected"); do
  echo "tests on 1.0: bench run $run"
  bash tools/poppy_bench.sh "+test=$run" > "../bench_$run.log" 2>&1
  log=build/bench/poppy/test=$run.log
  # count only a run that was built and failed its own checks
  if ! grep -q "BENCH FAIL" "$log" 2>/dev/null; then
    echo "FAIL bench run $run did not fail a check of its own on the 1.0 RTL:"
    tail -5 "../bench_$run.log" "$log" 2>/dev/null | sed "s/^/  $run: /"
    continue
  fi
  if grep -q "^run +test=$run: FAIL" "../bench_$run.log"; then
    echo "bench $run" >> "$failures"
    grep -m 3 "BENCH FAIL" "$log" | sed "s/^/  $run: /"
  fi
done

# every expected name must have failed
missing=0
while read -r kind name; do
  [ -z "$kind" ] && continue
  [ "${kind:0:1}" = "#" ] && continue
  if ! grep -qx "$kind $name" "$failures"; then
    echo "FAIL $kind test $name passes on the 1.0 RTL"
    missing=$((missing + 1))
  fi
done < "$root/$expected"
total=$(grep -cv '^#\|^$' "$root/$expected")
if [ "$missing" -ne 0 ]; then
  echo "FAIL tests on 1.0: $missing of $total tests pass on the release 1.0 RTL"
  exit 1
fi
echo "PASS tests on 1.0: all $total new or changed tests fail on the release 1.0 RTL"

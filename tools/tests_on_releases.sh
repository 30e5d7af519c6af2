#!/bin/bash
# Tests on the releases' RTL

# Each line of the list names a release, its commit, a bench and a test of
# that bench: link, buffer, transport, assembly or backend for a unit
# bench, and bench for a run of the system bench in Poppy. The commit's
# rtl/ is taken with git archive into a folder of its own, beside the
# current benches, model and tools, and every listed test must fail there.
# A test that passes, a bench that does not build or gives no summary, a
# run that does not fail a check of its own and a commit that cannot be
# read all fail the check.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
list=${1:-tests/fail_on_release.txt}
build=${TESTS_ON_RELEASES_DIR:-build/releases}
case "$list" in /*) ;; *) list=$root/$list ;; esac
case "$build" in /*) ;; *) build=$root/$build ;; esac

test -s "$list" || { echo "FAIL $list is missing or empty"; exit 1; }
entries=$(grep -v '^#' "$list" | grep -cv '^\s*$')
if grep -v '^#' "$list" | grep -v '^\s*$' | grep -qvE '^[0-9.]+ [0-9a-f]{7,40} [a-z_]+ [a-z0-9_]+$'; then
  grep -v '^#' "$list" | grep -v '^\s*$' | grep -vE '^[0-9.]+ [0-9a-f]{7,40} [a-z_]+ [a-z0-9_]+$' | sed 's/^/FAIL unreadable line: /'
  exit 1
fi
missing=0

for release in $(grep -v '^#' "$list" | awk 'NF { print $1 }' | sort -u); do
  commits=$(grep -v '^#' "$list" | awk -v r="$release" '$1 == r { print $2 }' | sort -u)
  if [ "$(echo "$commits" | wc -l)" -ne 1 ]; then
    echo "FAIL release $release is listed with more than one commit: $(echo $commits)"
    exit 1
  fi
  commit=$commits
  folder=$build/$release
  failures=$folder/failures.txt

  # the release's RTL beside the current benches
  echo "tests on release $release: rtl/ of commit $commit into $folder/src"
  rm -rf "$folder" && mkdir -p "$folder/src/build"
  if ! git archive "$commit" rtl | tar -x -C "$folder/src"; then
    echo "FAIL release $release: rtl/ of commit $commit cannot be read"
    exit 1
  fi
  cp -r tb model tests tools design.json "$folder/src/"
  echo "tests on release $release: $(ls "$folder/src/rtl" | wc -l) RTL files, $(cd "$folder/src" && for file in rtl/*; do
    cmp -s "$file" "$root/$file" || echo "$file"; done | wc -l) differ from the checkout's"
  : > "$failures"

  # unit benches named for this release, each once
  for bench in $(grep -v '^#' "$list" | awk -v r="$release" '$1 == r && $3 != "bench" { print $3 }' | sort -u); do
    runner=tests/unit/$bench/run.sh
    log=$folder/unit_$bench.log
    if [ ! -f "$folder/src/$runner" ]; then
      echo "FAIL release $release: no unit bench $bench"
      missing=$((missing + 1))
      continue
    fi
    echo "tests on release $release: $bench unit bench"
    upper=$(echo "$bench" | tr a-z A-Z)
    (cd "$folder/src" && env "${upper}_BUILD=$folder/src/build/$bench" bash "$runner") > "$log" 2>&1
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -z "$summary" ]; then
      echo "FAIL release $release: $bench unit bench gave no summary, last lines:"
      tail -5 "$log" | sed 's/^/  /'
      missing=$((missing + 1))
      continue
    fi
    echo "  $summary"
    sed -n "s/^FAIL \([a-z0-9_]*\).*/$bench \1/p" "$log" >> "$failures"
  done

  # system bench runs named for this release
  for run in $(grep -v '^#' "$list" | awk -v r="$release" '$1 == r && $3 == "bench" { print $4 }' | sort -u); do
    echo "tests on release $release: bench run $run"
    (cd "$folder/src" && bash tools/poppy_bench.sh "+test=$run") > "$folder/bench_$run.log" 2>&1
    log=$folder/src/build/bench/poppy/test=$run.log
    # count only a run that was built and failed its own checks
    if ! grep -q "BENCH FAIL" "$log" 2>/dev/null; then
      echo "FAIL release $release: bench run $run did not fail a check of its own:"
      tail -5 "$folder/bench_$run.log" "$log" 2>/dev/null | sed "s/^/  $run: /"
      continue
    fi
    if grep -q "^run +test=$run: FAIL" "$folder/bench_$run.log"; then
      echo "bench $run" >> "$failures"
      grep -m 3 "BENCH FAIL\|^\[.*\] FAIL\|error: " "$log" | sed "s/^/  $run: /"
    fi
  done

  # every listed test of the release must have failed
  while read -r name commit_named bench test; do
    [ -z "$name" ] && continue
    [ "${name:0:1}" = "#" ] && continue
    [ "$name" = "$release" ] || continue
    if grep -qx "$bench $test" "$failures"; then
      echo "  fails as it must: $bench $test"
    else
      echo "FAIL $bench test $test passes on release $release"
      missing=$((missing + 1))
    fi
  done < "$list"
done

if [ "$missing" -ne 0 ]; then
  echo "FAIL tests on releases: $missing of $entries listed tests did not fail, or their bench gave no result"
  exit 1
fi
echo "PASS tests on releases: all $entries listed tests fail on their release's RTL"

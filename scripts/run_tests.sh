#!/bin/bash
# Project test suite, as CI runs it

set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${TEST_JOBS:-8}
log_dir=build/tests
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()

# run one step, keep its log, count the result
step() {
  local name=$1
  shift
  echo "test: $name"
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "test: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "test: $name FAILED in $((SECONDS - start)) s; last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log"
  fi
}

# unit benches
step unit_link env LINK_BUILD=build/tests/link bash tests/unit/link/run.sh
step unit_transport bash tests/unit/transport/run.sh
step unit_assembly bash tests/unit/assembly/run.sh
step unit_backend bash tests/unit/backend/run.sh
step unit_buffer bash tests/unit/buffer/run.sh

# sign-off's function checks: lock, design, bench, coverage and mutants
step signoff_function signoff run signoff/paterna_ssp.toml --only lock,design,bench,coverage,mutants \
  -j "$jobs" --out build/signoff/ci_function

# the proofs, each with its controls
step formal make formal

# the data buffer bench on the eight bank arbiter mutants, each of which must fail
step buffer_mutants make buffer-mutants

# tests that must fail on the RTL of the releases they fix
step tests_on_releases make tests-on-releases

# the flow through placement, its checks, equivalence and the early sign-off checks
step flow make ci-flow

# scan shift through every chain and reset from X, on the placed netlist
step gate make scan-shift reset-x GATE_NETLIST=build/flow/5_place.v

grep -h "^SIGNOFF\|^PASS \|^FAIL " "$log_dir/signoff_function.log" || true
echo "failed: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

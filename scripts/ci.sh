#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration steps with a pass and fail count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "==== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "---- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "---- $name: FAIL"
  fi
}

# A sign-off run passes here on PARTIAL (checks left out by --only) and fails
# on FAIL or ERROR; any other last line means the run did not finish.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  tail -n 1 "$log" | grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)"
}

# Release 1.2 runs on a patched copy of the sources
eco_env() {
  SQM_RTL="$(ls build/eco_src/rtl/*.sv | xargs)" SQM_BENCH=build/eco_src/tb/sqm_tb.sv \
    SQM_ASSERT_BUILD=build/ci-reset-assert SQM_FOUR_STATE_BUILD=build/ci-four-state "$@"
}

mkdir -p build

# Reference model, released and patched
step model_selftest python3 model/sqm_model.py --selftest
step cases_reproduce python3 model/gen_cases.py --check
step eco_sources make eco-src
step eco_model_selftest python3 build/eco_src/model/sqm_model.py --selftest
step eco_cases_reproduce python3 build/eco_src/model/gen_cases.py --check

# Four-state reset simulation and reset runs with the RTL assertions, on
# the patched RTL and bench
step four_state eco_env scripts/four_state.sh
step reset_assert eco_env scripts/reset_assert.sh

# Function of release 1.1, then of release 1.2 with coverage and mutants
step signoff_base signoff_step build/ci-base.log signoff/sqm150.toml --only lock,design,bench -j 8 --out build/signoff-ci-base
step signoff_eco signoff_step build/ci-eco.log signoff/sqm150_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci-eco

# Flow of release 1.1 through global placement, floorplan check and early sign-off
step flow_ci_place make ci-place

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

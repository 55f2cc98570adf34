#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration steps with a pass and fail count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SQM_CI_JOBS:-4}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
steps=()

# Each step keeps its output in its own log, so that the three lanes below
# can run side by side and still be reported one step after another
step() {
  local name=$1
  shift
  local begin=$SECONDS
  local status=pass
  "$@" > "$logs/$name.log" 2>&1 || status=FAIL
  awk -v status=$status -v seconds=$((SECONDS - begin)) 'BEGIN { printf "%s %.1f\n", status, seconds / 60 }' \
    > "$logs/$name.status"
  echo "[$((SECONDS / 60)) min] $name: $status"
}

# A sign-off run passes here on PARTIAL (checks left out by --only) and fails
# on FAIL or ERROR; any other last line means the run did not finish.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  cat "$log"
  tail -n 1 "$log" | grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)"
}

# ============================================================================
# Patched copy
# ============================================================================

steps+=(eco_source)
step eco_source make eco-src

# ============================================================================
# Lanes
# ============================================================================

# Flow of the base through global placement and the spare step, floorplan
# and spare checks with their planted faults, and early sign-off
steps+=(flow_ci_place)
step flow_ci_place make ci-place &
flow_lane=$!

# Four-state reset simulation, the reset runs with the RTL assertions, and
# every bench run in lockstep with the folded RTL, then the lockstep run on
# a copy with a gate that misses one load cycle, all on the patched copy.
# The base RTL is frozen, so its runs would repeat release 1.4.
steps+=(four_state_eco reset_assert_eco lockstep lockstep_fault)
{
  step four_state_eco make BUILD=build/sqm_eco four-state
  step reset_assert_eco make BUILD=build/sqm_eco GRADES=150 reset-assert
  step lockstep make lockstep
  step lockstep_fault make lockstep-fault
} &
simulation_lane=$!

# Reference model, which the ECO leaves as it is, then function, coverage
# and mutants on the patched copy
steps+=(model_selftest cases_reproduce)
step model_selftest python3 model/sqm_model.py --selftest
step cases_reproduce python3 model/gen_cases.py --check

steps+=(signoff_eco)
step signoff_eco signoff_step "$logs/signoff_eco.run" signoff/sqm150_eco.toml \
  --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff-ci-eco

wait "$flow_lane" "$simulation_lane"

# ============================================================================
# Report
# ============================================================================

passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  echo
  echo "==== $name"
  cat "$logs/$name.log" 2>/dev/null
  read -r status minutes < "$logs/$name.status" 2>/dev/null || status=FAIL minutes=-
  echo "---- $name: $status ($minutes min)"
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$((SECONDS / 60)) min"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

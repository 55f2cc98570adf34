#!/usr/bin/env bash
# ============================================================================
# lockstep.sh : bench runs on the RTL and the folded reference
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${SQM_LOCKSTEP_RTL:-rtl}
work=${SQM_LOCKSTEP_BUILD:-build/lockstep}
registers=${SQM_LOCKSTEP_REGISTERS:-tests/lockstep/register_groups.txt}
jobs=${SQM_LOCKSTEP_JOBS:-4}
run_limit=${SQM_LOCKSTEP_RUN_SECONDS:-300}
reference=tests/lockstep/sqm_ref.sv
reference_commit=a3e61cf
reference_change=tests/lockstep/ref_packet_release.patch
failed=0
started=$SECONDS

result() {
  printf "%-4s  %-22s %s\n" "$1" "$2" "$3"
  [ "$1" = PASS ] || failed=$((failed + 1))
}

finish() {
  echo "lockstep: $1 in $((SECONDS - started)) s"
  [ "$failed" -eq 0 ] && exit 0
  exit 1
}

# ============================================================================
# Sources
# ============================================================================

sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit=(
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
own=(
  tests/lockstep/sqm_lockstep_cells.sv
  "$reference"
  tests/lockstep/sqm_lockstep.sv
  tests/lockstep/sqm_gate_activity.sv
)
bench=tb/sqm_tb.sv

missing=()
for file in "$bench" "${own[@]}" "$reference_change" "${kit[@]}" "$registers" "$rtl_dir/sqm.sv" design150.json; do
  [ -f "$file" ] || missing+=("$file")
done
for tool in verilator python3 timeout make; do
  command -v "$tool" > /dev/null || missing+=("$tool")
done
if [ "${#missing[@]}" -gt 0 ]; then
  result FAIL "sources and tools" "missing: ${missing[*]}"
  finish FAIL
fi

# Each run of the bench as sign-off makes it, with the first clock's period
mapfile -t runs < <(python3 -c "
import json
bench = json.load(open('design150.json'))['bench']
for plusargs in bench['plusargs']:
    print(plusargs)
")
period=$(python3 -c "import json; print(json.load(open('design150.json'))['clocks'][0]['period_ns'])")
if [ -n "${SQM_LOCKSTEP_TESTS:-}" ]; then
  read -r -a wanted <<< "$SQM_LOCKSTEP_TESTS"
  selected=()
  for plusargs in "${runs[@]}"; do
    for test in "${wanted[@]}"; do
      [ "$plusargs" = "+$test" ] && selected+=("$plusargs")
    done
  done
  runs=("${selected[@]}")
fi
if [ "${#runs[@]}" -eq 0 ]; then
  result FAIL "runs" "no bench run selected"
  finish FAIL
fi

rm -rf "$work"
mkdir -p "$work/design" "$work/runs"

# The committed reference must be exactly what its script writes
if ! scripts/lockstep_reference.sh "$reference_commit" "$work/sqm_ref.sv" "$reference_change" \
       > "$work/reference.log" 2>&1; then
  result FAIL "reference" "$(tail -1 "$work/reference.log")"
  finish FAIL
fi
if ! cmp -s "$work/sqm_ref.sv" "$reference"; then
  result FAIL "reference" "$reference differs from scripts/lockstep_reference.sh $reference_commit"
  finish FAIL
fi
result PASS "reference" "$reference is the folded RTL of $reference_commit with $(basename "$reference_change")"

# The design's top becomes sqm_dut, so that the wrapper can take the name sqm
cp "$rtl_dir"/*.sv "$work/design/"
sed -i -E "s/^module sqm( |$|#|\()/module sqm_dut\1/" "$work/design/sqm.sv"
if [ "$(grep -c "^module sqm_dut\b" "$work/design/sqm.sv")" -ne 1 ]; then
  result FAIL "design copy" "no module sqm to rename in $rtl_dir/sqm.sv"
  finish FAIL
fi
design=("$work"/design/*.sv)

# ============================================================================
# Register monitor
# ============================================================================

verilator --json-only --json-only-output "$work/design.json" --Mdir "$work/json" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module sqm_dut "${design[@]}" tests/lockstep/sqm_lockstep_cells.sv "${kit[@]}" > "$work/json.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || ! python3 scripts/lockstep_activity.py monitor "$registers" "$work/design.json" \
       "$work/sqm_register_activity.sv" > "$work/monitor.log" 2>&1; then
  tail -5 "$work/json.log" "$work/monitor.log"
  result FAIL "register monitor" "see $work/monitor.log"
  finish FAIL
fi
result PASS "register monitor" "$(sed 's/, written to.*//; s/register monitor: //' "$work/monitor.log")"

# ============================================================================
# Build
# ============================================================================

# Verilator puts the bench's long run task into one coroutine of about 20 MB
# of C++, which takes GCC over 15 minutes at -O1. The file that holds it is
# moved to the classes built without optimization, and the rest is built at
# -O1, since the runs spend little time in that task.
build_start=$SECONDS
if ! verilator --cc --main --exe --timing --timescale 1ns/1ps \
       -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
       -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
       --top-module sqm_tb --Mdir "$work/obj" --prefix Vbench -o bench \
       "${kit[@]}" "${own[@]}" "$work/sqm_register_activity.sv" "${design[@]}" "$bench" \
       > "$work/build.log" 2>&1; then
  grep -m5 "%Error" "$work/build.log"
  result FAIL "build" "see $work/build.log"
  finish FAIL
fi

for file in $(find "$work/obj" -name "Vbench___024root__*.cpp" -size +5M); do
  class=$(basename "$file" .cpp)
  sed -i "/^  $class \\\\$/d" "$work/obj/Vbench_classes.mk"
  echo "VM_CLASSES_SLOW += $class" >> "$work/obj/Vbench_classes.mk"
done
if ! make -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$work/build.log" 2>&1; then
  grep -m5 "error" "$work/build.log"
  result FAIL "build" "see $work/build.log"
  finish FAIL
fi
result PASS "build" "$work/obj/bench in $((SECONDS - build_start)) s"

# ============================================================================
# Runs
# ============================================================================

run_one() {
  local plusargs=$1
  local name
  name=$(echo "${plusargs#+}" | tr ' ' ',' | tr -d '+')
  local log=$work/runs/$name.log
  local extra=()
  [ "$name" = test=workload ] && extra+=(+lockstep_activity)
  local begin=$SECONDS
  # shellcheck disable=SC2086
  timeout "$run_limit" "$work/obj/bench" +verilator+seed+1 $plusargs "${extra[@]}" +period_ns="$period" \
    > "$log" 2>&1
  echo "$? $((SECONDS - begin))" > "$work/runs/$name.status"
}

for plusargs in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$plusargs" &
done
wait

workload_passed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "${plusargs#+}" | tr ' ' ',' | tr -d '+')
  log=$work/runs/$name.log
  read -r status seconds < "$work/runs/$name.status"
  passes=$(grep -c "^BENCH PASS$" "$log")
  summary=$(grep -m1 "^LOCKSTEP compared" "$log")
  mismatch=$(grep -m1 "^LOCKSTEP MISMATCH" "$log")
  if [ -n "$mismatch" ]; then
    result FAIL "$name" "${mismatch#LOCKSTEP }"
  elif [ "$status" -eq 124 ]; then
    result FAIL "$name" "stopped by the ${run_limit} s wall-clock limit"
  elif [ "$status" -ne 0 ] || [ "$passes" -ne 1 ] || grep -q "^BENCH FAIL\|%Error\|%Fatal" "$log"; then
    result FAIL "$name" "exit $status, BENCH PASS lines: $passes, see $log"
  elif ! echo "$summary" | grep -qE "core_clk=[1-9][0-9]* host_clk=[1-9][0-9]* fe_clk=[1-9][0-9]* .* 0 mismatches"; then
    result FAIL "$name" "no comparison on every clock: ${summary:-no lockstep summary}"
  else
    edges=$(echo "$summary" | grep -oE "[a-z]+_clk=[0-9]+" | awk -F= '{ total += $2 } END { print total }')
    result PASS "$name" "BENCH PASS, $edges clock edges compared, ${seconds} s"
    [ "$name" = test=workload ] && workload_passed=1
  fi
done

# ============================================================================
# Activity
# ============================================================================

# Only a workload run that passed in lockstep has counted to its end
if [ "$workload_passed" -eq 1 ]; then
  if python3 scripts/lockstep_activity.py table "$work/runs/test=workload.log" "$work/activity.tsv" \
       > "$work/activity.log" 2>&1; then
    result PASS "activity" "$(sed 's/^activity: //' "$work/activity.log")"
  else
    result FAIL "activity" "$(tail -1 "$work/activity.log")"
  fi
fi

if [ "$failed" -eq 0 ]; then
  finish "PASS (${#runs[@]} of ${#runs[@]} runs in lockstep)"
fi
finish "FAIL ($failed)"

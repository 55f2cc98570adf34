#!/usr/bin/env bash
# ============================================================================
# four_state.sh : four-state reset simulation in Icarus
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

work=${SQM_FOUR_STATE_BUILD:-build/four_state}
mkdir -p "$work"

failed=0

result() {
  printf "%-4s  %-36s %s\n" "$1" "$2" "$3"
  [ "$1" = PASS ] || failed=$((failed + 1))
}

finish() {
  if [ "$failed" -eq 0 ]; then
    echo "four-state: PASS"
    exit 0
  fi
  echo "four-state: FAIL ($failed)"
  exit 1
}

# ============================================================================
# Sources
# ============================================================================

# SQM_RTL, as exported by make, can point the run at another copy of the RTL
if [ -n "${SQM_RTL:-}" ]; then
  read -r -a rtl <<< "$SQM_RTL"
else
  rtl=(rtl/*.sv)
fi

sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench=tests/four_state/sqm_four_state_tb.sv

# The kit cell library is compiled whole, because Icarus elaborates only
# the two cells that the RTL uses (sg13g2_slgcp_1 and sg13g2_mux2_2).
kit=(
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
)

missing=()
for file in "$bench" "${rtl[@]}" "${kit[@]}"; do
  [ -f "$file" ] || missing+=("$file")
done
if [ "${#rtl[@]}" -eq 0 ] || [ "${#missing[@]}" -gt 0 ]; then
  result FAIL "sources present" "missing: ${missing[*]:-no RTL}"
  finish
fi
result PASS "sources present" "${#rtl[@]} RTL files, ${#kit[@]} kit files"

# ============================================================================
# Compile
# ============================================================================

# The kit cells carry specify blocks with ifnone edge paths. Icarus ignores
# specify blocks without -gspecify and reports each such path as "sorry", so
# those lines are dropped from the summary and nothing else is.
# SQM_ID_VALUE, as exported by make, gives the ID that the RTL copy reads
defines=(-DFUNCTIONAL)
if [ -n "${SQM_ID_VALUE:-}" ]; then
  defines+=("-DSQM_ID_VALUE=${SQM_ID_VALUE}")
fi
iverilog -g2012 "${defines[@]}" -s sqm_four_state_tb -o "$work/sqm_four_state.vvp" \
  "$bench" "${rtl[@]}" "${kit[@]}" > "$work/compile.log" 2>&1
status=$?
notes=$(grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | grep -c . || true)
if [ "$status" -ne 0 ]; then
  grep -v "sorry: ifnone" "$work/compile.log" | grep -iE "error|syntax" | head -5
  result FAIL "compile" "iverilog exit $status, see $work/compile.log"
  finish
fi
result PASS "compile" "$notes other messages in $work/compile.log"

# ============================================================================
# Simulate
# ============================================================================

# The bench stops itself after about 46 us of simulated time. The wall-clock
# limit catches a zero-delay loop, which the bench's own watchdog cannot.
timeout 120 vvp -n "$work/sqm_four_state.vvp" > "$work/sim.log" 2>&1
status=$?
if [ "$status" -eq 124 ]; then
  result FAIL "simulation" "stopped by the 120 s wall-clock limit"
  finish
fi
if [ "$status" -ne 0 ] || ! grep -q "^DONE" "$work/sim.log"; then
  tail -5 "$work/sim.log"
  result FAIL "simulation" "vvp exit $status without a result, see $work/sim.log"
  finish
fi
errors=$(grep -ciE "^(error|fatal)|vvp error" "$work/sim.log" || true)
if [ "$errors" -ne 0 ]; then
  result FAIL "simulation" "$errors simulator errors in $work/sim.log"
else
  result PASS "simulation" "ended at $(awk '/^DONE/ { print $2, $3 }' "$work/sim.log" | tr -d ,)"
fi

# ============================================================================
# Checks
# ============================================================================

checks=$(grep -cE "^(PASS|FAIL)  " "$work/sim.log" || true)
if [ "$checks" -ne 8 ]; then
  result FAIL "bench checks" "$checks of 8 reported"
fi
grep -E "^(PASS|FAIL)  " "$work/sim.log"
bench_failed=$(grep -c "^FAIL  " "$work/sim.log" || true)
failed=$((failed + bench_failed))
grep "^NOTE" "$work/sim.log"

finish

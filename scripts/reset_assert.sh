#!/usr/bin/env bash
# ============================================================================
# reset_assert.sh : reset runs with the RTL's assertions enabled
# ============================================================================

# The testbench's reset runs assert fe_rst_n and host_rst_n between core_clk
# edges. The RTL asserts that the core-side clears change only on a core_clk
# edge, and Verilator checks assertions only when built with --assert, which
# the sign-off bench does not use. So the reset runs are built again here.

set -u

work=${SQM_ASSERT_BUILD:-build/reset_assert}
mkdir -p "$work"
failures=0

result() {
  printf "%-5s %-34s %s\n" "$1" "$2" "$3"
  if [ "$1" = FAIL ]; then
    failures=$((failures + 1))
  fi
}

finish() {
  if [ "$failures" -eq 0 ]; then
    echo "reset-assert: PASS"
    exit 0
  fi
  echo "reset-assert: FAIL ($failures)"
  exit 1
}

# ============================================================================
# Sources
# ============================================================================

if [ -n "${SQM_RTL:-}" ]; then
  read -r -a rtl <<< "$SQM_RTL"
else
  rtl=(rtl/*.sv)
fi
bench=${SQM_BENCH:-tb/sqm_tb.sv}

sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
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
if ! command -v verilator > /dev/null; then
  missing+=(verilator)
fi
if [ "${#missing[@]}" -gt 0 ]; then
  result FAIL "sources and tools" "missing: ${missing[*]}"
  finish
fi

# ============================================================================
# Build
# ============================================================================

# The bench compiles to one function of about 19 MB, which takes 14 minutes
# at the default optimization. The runs are short, so it is built at -O0.
if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
       -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
       -DFUNCTIONAL -DUNIT_DELAY= --top-module sqm_tb --Mdir "$work/obj" -o sqm_tb \
       "$bench" "${rtl[@]}" "${kit[@]}" > "$work/build.log" 2>&1; then
  result FAIL "build with --assert" "see $work/build.log"
  finish
fi
result PASS "build with --assert" "$work/obj/sqm_tb"

# ============================================================================
# Reset runs
# ============================================================================

grade=${SQM_GRADE:-150}
grade_sdc=constraints/sqm_grade_$grade.sdc
period=$(awk '$2 == "::core_clk_period" {print $3}' "$grade_sdc" 2>/dev/null)
if [ -z "$period" ]; then
  result FAIL "core_clk period" "none in $grade_sdc"
  finish
fi

for test in fe_reset host_reset_in host_reset_out core_reset; do
  log=$work/${test}_$grade.log
  timeout 300 "$work/obj/sqm_tb" +test=$test +period_ns=$period > "$log" 2>&1
  status=$?
  fired=$(grep -c "core-side clear changed" "$log" || true)
  passed=$(grep -c "^BENCH PASS$" "$log" || true)
  if [ "$fired" -gt 0 ]; then
    result FAIL "$test" "assertion fired $fired times, first: $(grep -m1 "core-side clear changed" "$log")"
  elif [ "$status" -ne 0 ] || [ "$passed" -ne 1 ] || grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    result FAIL "$test" "exit $status, BENCH PASS lines: $passed"
  else
    result PASS "$test" "no clear between core_clk edges at $period ns"
  fi
done

finish

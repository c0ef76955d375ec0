#!/usr/bin/env bash
# Restarts and clock offsets during adaptation
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "adapt_extra: FAIL $*"
  exit 1
}

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
fi
seeds=${ADAPT_EXTRA_SEEDS:-1 2}
build=${BUILD_ROOT:-build}/adapt_extra

# Check the tools and the kit
command -v verilator > /dev/null || fail "verilator is not on PATH"
command -v python3 > /dev/null || fail "python3 is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -d "$sram_models" ] || fail "no SRAM models in $sram_models"

# Build the bench on the RTL that design.json lists
rm -rf "$build"
mkdir -p "$build" || fail "cannot create $build"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "cannot read the RTL files from design.json"
macros=()
for macro in RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
             RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
  [ -f "$sram_models/$macro.v" ] || fail "no model $sram_models/$macro.v"
  macros+=("$sram_models/$macro.v")
done
echo "adapt_extra: building the bench in $build"
# shellcheck disable=SC2086
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL \
  --top-module gourami_dpd_tb -Mdir "$build/obj" -o bench \
  tb/kit_cells.sv tb/gourami_dpd_tb.sv $rtl "${macros[@]}" > "$build/build.log" 2>&1 ||
  { tail -5 "$build/build.log"; fail "the bench did not build, see $build/build.log"; }

# Run one test and print its verdict and figure
run() {
  local name=$1
  shift
  local log=$build/$name.log
  local start
  local tenths
  local last
  local figure
  start=$(date +%s%N)
  "$build/obj/bench" "$@" +period_ns=8.138 > "$log" 2>&1
  tenths=$((($(date +%s%N) - start) / 100000000))
  last=$(grep -v '^- ' "$log" | tail -1)
  figure=$(grep -E '^[a-z0-9]+ summary:|largest deviation' "$log" | tail -1 | sed -E 's/^ *[0-9.]+ ns //')
  printf '%-20s %-5s %3d.%d s  %s\n' "$name" "$([ "$last" = "BENCH PASS" ] && echo pass || echo FAIL)" \
    $((tenths / 10)) $((tenths % 10)) "$figure"
  [ "$last" = "BENCH PASS" ]
}

# Each bad input must fail with the messages that its check gives
run_bad() {
  local name=$1
  local expected=$2
  shift 2
  if run "$name" "$@"; then
    echo "adapt_extra: $name passed, but its check must reject the bad input"
    return 1
  fi
  local message
  while IFS= read -r message; do
    grep -q "ERROR .*$message" "$build/$name.log" ||
      { echo "adapt_extra: $name failed without the message '$message'"; return 1; }
  done <<< "$expected"
  grep -m 2 ' ERROR ' "$build/$name.log" | sed -E 's/^ *[0-9.]+ ns ERROR /  /'
}

failures=0
if [ "$bad" -eq 1 ]; then
  run_bad restartpass_late "where none is due" +test=restartpass +seed=1 +bad=late || failures=$((failures + 1))
  run_bad restartpass_commit "over the swap that block 13 missed: quarter 0 implies a link gain
differs from the last block before the restart" +test=restartpass +seed=1 +bad=commit || failures=$((failures + 1))
  run_bad restartpass_link "after the cut, swap at block 9: quarter [0-3] implies a link gain
did not move from" +test=restartpass +seed=1 +bad=link || failures=$((failures + 1))
  run_bad restartpass_cut "not the identity" +test=restartpass +seed=1 +bad=cut || failures=$((failures + 1))
  for test in obsppm20 obsppm50; do
    run_bad "${test}_offset" "did not move from" +test=$test +seed=1 +bad=offset || failures=$((failures + 1))
  done
  [ "$failures" -eq 0 ] || fail "$failures bad inputs were not rejected as they must be"
  echo "adapt_extra: every bad input was rejected, as it must be"
  exit 0
fi

for test in restartpass obsppm20 obsppm50; do
  for seed in $seeds; do
    run "$test.$seed" +test=$test +seed="$seed" || failures=$((failures + 1))
  done
done
[ "$failures" -eq 0 ] || fail "$failures runs, see $build"
echo "adapt_extra: pass"

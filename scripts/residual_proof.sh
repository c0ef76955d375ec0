#!/usr/bin/env bash
# Residual rewrite proof
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "residual_proof: FAIL $*"
  exit 1
}

# Pick the variant
bad=0
case "${1:-}" in
  "") ;;
  --bad)
    bad=1
    echo "residual_proof: bad variant, the negation's high clamp is 16'sh8002"
    ;;
  *) fail "unknown option $1 (use --bad or nothing)" ;;
esac
command -v yosys > /dev/null || fail "yosys is not on PATH"

# Take the update pass's saturation functions from the RTL
source=rtl/averager_update.sv
functions=$(awk '/^  function automatic logic signed \[15:0\] (saturate16|negate_saturated|offset_saturated)\(/ { inside = 1 }
  inside { print }
  inside && /^  endfunction/ { inside = 0 }' "$source")
for name in saturate16 negate_saturated offset_saturated; do
  grep -q "function automatic logic signed \[15:0\] $name(" <<< "$functions" || fail "$source has no function $name"
done
if [ $bad -eq 1 ]; then
  grep -q "16'sh8001;" <<< "$functions" || fail "the bad variant found no 16'sh8001 to change"
  functions=${functions//16\'sh8001;/16\'sh8002;}
fi

# Compare the residuals with their former form, saturate16 of an offset or negation of saturate16
build=${BUILD_ROOT:-build}/residual_proof
mkdir -p "$build"
cat > "$build/miter.sv" <<VERILOG
module residual_miter (
  input  logic signed [40:0] pair_re,
  input  logic signed [40:0] pair_im,
  output logic               equal
);
$functions

  logic signed [15:0] loop_re;
  logic signed [15:0] loop_im;

  assign loop_re = saturate16(pair_re >>> 13);
  assign loop_im = saturate16(pair_im >>> 13);
  assign equal = (offset_saturated(pair_re >>> 13) == saturate16(41'sd8192 - 41'(loop_re)))
              && (negate_saturated(pair_im >>> 13) == saturate16(-41'(loop_im)));
endmodule
VERILOG

# Prove equal for every pair of sums
log=$build/yosys.log
yosys -l "$log" -q -p "read_slang $build/miter.sv; hierarchy -top residual_miter; proc; flatten; opt; sat -prove equal 1 -verify" > /dev/null 2>&1
status=$?
if [ $status -eq 0 ] && grep -q 'SAT proof finished - no model found: SUCCESS' "$log"; then
  echo "residual_proof: PASS, the rewritten residuals equal the former ones for all 2^82 input pairs"
  exit 0
fi
grep -q 'model found: FAIL' "$log" && fail "a counterexample exists, see $log"
fail "yosys ended with status $status and no proof, see $log"

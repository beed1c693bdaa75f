#!/bin/bash
# ============================================================================
# four_state.sh : Icarus run of the top RTL for unknown control outputs
# ============================================================================

# Usage: scripts/four_state.sh WORK_DIR [RTL_DIR]
# Exit status 1 on an unknown output, a missing file or an unread line.

work=${1:?usage: four_state.sh WORK_DIR [RTL_DIR]}
rtl=${2:-rtl}
bench=tb/pbr_xcheck_tb.sv

fail() {
  echo "FAIL  four-state pbr_top: $1"
  exit 1
}

for file in "$rtl/pbr_pkg.sv" "$rtl/pbr_top.sv" "$bench"; do
  [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Icarus notes each constant select in an always_comb that it cannot split;
# those notes only widen the sensitivity and are dropped from the log.
sources=("$rtl/pbr_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/pbr_pkg\.sv$') sim/*.v "$bench")
start=$(date +%s)
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s pbr_xcheck_tb "${sources[@]}" > "$work/iverilog.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/iverilog.log" | head -n 20
  fail "iverilog cannot elaborate $rtl, see $work/iverilog.log"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1 || fail "vvp stopped with status $?, see $work/xcheck.log"
seconds=$(( $(date +%s) - start ))

verdict=""
while IFS= read -r line; do
  case "$line" in
    "XCHECK unknown "*) echo "      ${line#XCHECK }" ;;
    "XCHECK PASS "*|"XCHECK FAIL "*) verdict=${line#XCHECK } ;;
    *'$finish called at'*) ;;
    *) fail "cannot parse simulation line: $line" ;;
  esac
done < "$work/xcheck.log"

case "$verdict" in
  "PASS "*) echo "PASS  four-state pbr_top: ${verdict#PASS }, ${seconds} s" ;;
  "FAIL "*) fail "${verdict#FAIL }" ;;
  *) fail "the bench gave no verdict, see $work/xcheck.log" ;;
esac

#!/usr/bin/env bash
# ============================================================================
# run_excerpts.sh : report excerpts of one make signoff run, for runs/reports
# ============================================================================
# Usage: scripts/run_excerpts.sh CLONE RUN
#   CLONE  the checkout that the run built in (its build/ holds the logs)
#   RUN    the run's name, such as R33
# Writes runs/reports/make_signoff_RUN.txt (step times, and the verdict,
# failing-item and own-check summary lines of every sign-off run and own
# check), runs/reports/release_runs_RUN.txt (every --release run found) and
# the layer XOR output of each level's rev B. A log that is missing is named
# in the output and makes the script fail.
set -euo pipefail
clone=$1
run=$2
lower=$(echo "$run" | tr 'A-Z' 'a-z')
here=$(cd "$(dirname "$0")/.." && pwd)
reports=$here/runs/reports
build=$clone/build
status=0

# tool: row reasons are cut after 160 characters
shorten() { sed -E 's/(tool: .{160}).*/\1 .../'; }
need() { [ -f "$1" ] || { echo "== missing: ${1#$clone/}"; status=1; return 1; }; }

summary='^(PASS|FAIL|OPEN|N/A )  |^SIGNOFF|^figures:|^      (flat|pbr_)'
routine='^PASS  (chain|reach|plain channel)|^PASS  [a-z]+ +[0-9]+ of [0-9]+ items'

{
  echo "make signoff SIGNOFF_ARGS=--record, run $run: step times, and the verdict,"
  echo "failing-item and own-check summary lines of every sign-off run and own check"
  echo "(tool: row reasons shortened). Written by scripts/run_excerpts.sh from the"
  echo "logs of the run's checkout."
  echo
  echo "== step times (build/signoff_time.txt, and build/rest_time.txt where steps ran after the target)"
  for file in build/signoff_time.txt signoff.rc build/pbr_top.make.rc build/rest_time.txt; do
    if [ -f "$clone/$file" ]; then
      sed "s|^|$file: |" "$clone/$file"
    fi
  done
  for file in partitions.signoff.log pbr_top.signoff.log revb_slice.signoff.log revb_top.signoff.log; do
    echo
    echo "== $file"
    need "$build/$file" || continue
    grep -E "$summary" "$build/$file" | grep -vE "$routine" | shorten
  done
  echo
  echo "== rev B ECO: detailed route, splice and comparison"
  for level in pbr_slice pbr_top; do
    for file in "$build"/revb/$level/logs/13_2_revb_droute_*.log; do
      need "$file" || continue
      echo "${file#$build/}: $(grep -c 'does not have access point' "$file" || true) pins without access point;" \
        "$(grep 'Number of violations' "$file" | tail -1 || true)"
      grep 'route again:' "$file" || true
    done
    for file in "$build"/revb/$level/logs/13_3_revb_splice.log "$build"/revb/$level/logs/13_4_revb_compare.log; do
      need "$file" || continue
      grep -E '^(PASS|FAIL)  |^wires|^kept|^branches|^M1  |^pins|^access' "$file" | sed "s|^|${level}: |"
    done
  done
} > "$reports/make_signoff_$lower.txt"

{
  echo "signoff run --release on run $run's layouts: checks and verdicts (tool: row"
  echo "reasons shortened). Written by scripts/run_excerpts.sh from the logs of the"
  echo "run's checkout."
  for name in pbr_slice pbr_rebind pbr_slice_revb pbr_top pbr_top_revb; do
    echo
    echo "== signoff run --release, $name"
    need "$build/release_$name.log" || continue
    grep -E '^(PASS|FAIL|OPEN|N/A )  |^SIGNOFF' "$build/release_$name.log" | shorten
  done
} > "$reports/release_runs_$lower.txt"

for pair in slice:pbr_slice top:pbr_top rebind:pbr_rebind; do
  short=${pair%%:*}
  level=${pair#*:}
  file=$build/revb/$level/reports/layer_xor.txt
  need "$file" || continue
  { echo "layer-xor output of $run (make revb-checks, written by flow/xor.mk to build/revb/$level/reports/layer_xor.txt)"
    cat "$file"; } > "$reports/revb_layer_xor_${short}_$lower.txt"
done
exit $status

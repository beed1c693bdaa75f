#!/bin/sh
# ============================================================================
# run.sh : run one flow step with a log and a wall time
# ============================================================================

# Usage: flow/run.sh LOG_NAME command...
# The log goes to $BUILD_DIR/logs/LOG_NAME.log and the time to times.txt.
name=$1
shift
mkdir -p "$BUILD_DIR/logs" "$BUILD_DIR/reports"
log="$BUILD_DIR/logs/$name.log"

start=$(date +%s)
"$@" >"$log" 2>&1
status=$?
end=$(date +%s)

printf '%-24s %6d s  exit %d\n' "$name" $((end - start)) $status >>"$BUILD_DIR/times.txt"
if [ $status -ne 0 ]; then
  tail -n 30 "$log"
  echo "step $name failed, see $log"
fi
exit $status

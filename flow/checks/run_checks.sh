#!/usr/bin/env bash
set -euo pipefail
odb=$1
out=$2
mkdir -p "$out"
rm -f "$out"/*.rpt

export STAGE_ODB=$odb CHECK_DIR=$out
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export SCAN_CONTROLS_FREE=1
status=0
"$OPENROAD_EXE" -exit -no_init "$(dirname "$0")/placed.tcl" > "$out/checks.log" 2>&1 || status=$?

findings=0
grep "CHECK FAIL" "$out/checks.log" || true
if [ "$status" -ne 0 ]; then
  echo "CHECK FAIL: the check session ended with status $status"
  findings=1
fi
# An SDC name that matches nothing is only a warning of the timer
if grep -n -i -E "not found|no (port|pin|net|cell|instance|clock)s? (named|match)|matches nothing" "$out/checks.log"; then
  echo "CHECK FAIL: names in the constraints that match nothing"
  findings=1
fi
if ! grep -q "CHECK PASS" "$out/checks.log"; then
  findings=1
fi
if [ "$findings" -ne 0 ]; then
  echo "placed checks: FAIL (log: $out/checks.log)"
  exit 1
fi
echo "placed checks: PASS"

#!/bin/sh
# Usage: tools/poppy/xcheck.sh [--seed N] [--skip-reset core|axi] [--out DIR] [--design FILE]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=1
plusargs=""
out="$root/build/xcheck"
design=design.json
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    --skip-reset) plusargs="+skip_reset=$2"; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    *) echo "xcheck: unknown option $1" >&2; exit 2 ;;
  esac
done

command -v poppy >/dev/null || { echo "XCHECK FAIL: poppy not found"; exit 1; }
mkdir -p "$out"

# FILE LIST
# The RTL in the design's own order, then the stand-ins and the bench
python3 - "$root" "$design" > "$out/files.f" <<'PY'
import json, sys
root = sys.argv[1]
design = json.load(open(f"{root}/{sys.argv[2]}"))
for name in design["files"]:
    print(f"{root}/{name}")
print(f"{root}/tools/poppy/xcheck_models.sv")
print(f"{root}/tools/poppy/xcheck_tb.sv")
PY

# RUN
status=0
poppy sim -f "$out/files.f" --top xcheck_tb --seed "$seed" $plusargs > "$out/xcheck.log" 2>&1 || status=$?
cat "$out/xcheck.log"
if [ "$status" -ne 0 ]; then
  echo "XCHECK FAIL: the simulator exited with $status"
  exit 1
fi
if ! grep -q "^XCHECK PASS" "$out/xcheck.log"; then
  echo "XCHECK FAIL: no pass line in $out/xcheck.log"
  exit 1
fi

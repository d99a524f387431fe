#!/usr/bin/env bash
set -euo pipefail
work=$(realpath -m "$1")
netlist=$(realpath "$2")
here=$(cd "$(dirname "$0")" && pwd)
stages=$(realpath "$STAGES_DIR")
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

lib_args=()
for lib in $SYNTH_CELL_LIBS $SYNTH_MACRO_LIBS; do
  lib_args+=(--lib "$lib")
done

# Reference from the RTL, without the scan outputs that layout rewires
gatesyn ref --top grasse_prs -G "NUM_ENTRIES=$NUM_ENTRIES" "${lib_args[@]}" \
  --remove-port scan_out --findings in/ref.findings -o in/ref.v $SYNTH_RTL_FILES > ref.log 2>&1 \
  || { tail -20 ref.log; exit 1; }

# The same port taken off a copy of the netlist
python3 - "$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(";")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end])
body = re.sub(r"\boutput\s+(\[15:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text[header_end:], count=1)
open(sys.argv[2], "w").write(header + body)
PY

cp -r "$stages" in/stages
libs=$(printf "'%s', " $SYNTH_CELL_LIBS $SYNTH_MACRO_LIBS)
sed -e "s|@LIBERTY@|[${libs%, }]|" -e "s|@BUDGET@|${EQUIV_BUDGET_S:-1200}|" -e "s|@THREADS@|${THREADS:-4}|" \
  "$here/job.yaml.in" > job.yaml

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "equivalence: PASS" ;;
  1) echo "equivalence: FAIL, the netlist differs from the RTL (run.log)"; exit 1 ;;
  2) echo "equivalence: FAIL, no answer within the budget (run.log)"; exit 1 ;;
  *) echo "equivalence: FAIL, eqcheck ended with $status (run.log)"; exit 1 ;;
esac

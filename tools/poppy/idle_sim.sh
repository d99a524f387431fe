#!/usr/bin/env bash
# Usage: tools/poppy/idle_sim.sh --work DIR --files LIST.f [--top MODULE] [--main HARNESS.cpp] [--trace] [--threads N]
#        [--reuse] [--log FILE] [+plusarg ...]
set -euo pipefail

work=
files=
main=
trace=0
threads=4
top=grasse_prs_tb
reuse=0
log=
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --work) work=$2; shift 2 ;;
    --files) files=$2; shift 2 ;;
    --main) main=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --reuse) reuse=1; shift ;;
    --log) log=$2; shift 2 ;;
    --trace) trace=1; shift ;;
    --threads) threads=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "idle_sim: unknown option $1" >&2; exit 2 ;;
  esac
done
[ -n "$work" ] && [ -n "$files" ] || { echo "idle_sim: --work and --files are needed" >&2; exit 2; }
[ -s "$files" ] || { echo "idle_sim: no file list $files" >&2; exit 1; }
[ -z "$main" ] || [ -s "$main" ] || { echo "idle_sim: no harness $main" >&2; exit 1; }
command -v poppy >/dev/null || { echo "idle_sim: poppy not found" >&2; exit 1; }

# BUILD
# Every register and memory of a netlist starts at a random value, and the
# bench's reset brings the design to a known state. An X that a model assigns
# takes 0, not a new random value at each evaluation, which would count as
# switching in the dump.
options=(--timing --timescale 1ns/1ps --top-module "$top"
         -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-MODDUP -Wno-TIMESCALEMOD
         -Wno-ZERODLY --x-initial unique --x-assign 0 --Mdir "$work/obj" -j "$threads"
         --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1")
if [ -n "$main" ]; then
  options+=(--cc --exe --build -o sim "$main")
else
  options+=(--binary -o sim)
fi
[ "$trace" = 1 ] && options+=(--trace --trace-underscore)

# --reuse runs the model that the last build in DIR left, with new plusargs.
mkdir -p "$work"
if [ "$reuse" = 1 ]; then
  [ -x "$work/obj/sim" ] || { echo "idle_sim: no model to reuse in $work/obj" >&2; exit 1; }
else
  rm -rf "$work/obj"
  start=$(date +%s)
  poppy verilate "${options[@]}" -f "$files" > "$work/build.log" 2>&1 \
    || { tail -30 "$work/build.log"; echo "idle_sim: build failed, see $work/build.log"; exit 1; }
  echo "idle_sim: built in $(( $(date +%s) - start )) s"
fi

# RUN
# From the project's root, where the bench finds its case files
log=${log:-$work/run.log}
start=$(date +%s)
status=0
"$work/obj/sim" +verilator+rand+reset+2 +verilator+seed+1 "${plusargs[@]}" > "$log" 2>&1 || status=$?
echo "idle_sim: ran in $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ]; then
  tail -20 "$log"
  echo "idle_sim: the simulation exited with $status, see $log"
  exit 1
fi
